=========================================================
R17 Scan enable and input hold of the 1.2 GHz grade
=========================================================

The grade's first full pass (S09) missed setup in function mode at SS by
7.1 ps on ``scan_en`` into the scan enables of ``clk`` flops, and its
``ring_clk`` branch met by 1.8 ps. The input hold round gave
``scan_in[16]`` an RVT BUFx2 that cost 34.8 ps of shift setup, twice the
port check's bound. This record takes both to their causes. Every run
below was made in the build folder of the working tree at eight threads
unless it says four, from the RTL frozen at 34babc0.

1 Worst enables by distance
---------------------------

``flow/enable_slack.py`` reads sign-off's setup ends of ``scan_en`` in
function mode at SS and bins them by Manhattan distance from the pin. On
S09 it gave the table below (ps).

.. list-table::
   :header-rows: 1
   :widths: 20 14 16 16

   * - Distance from the pin (um)
     - Ends
     - Worst
     - Median
   * - 0 to 50
     - 624
     - +4.1
     - +37.2
   * - 100 to 150
     - 4,192
     - +7.7
     - +60.4
   * - 200 to 250
     - 5,857
     - +3.2
     - +27.7
   * - 250 to 300
     - 3,518
     - -5.9
     - +17.6
   * - 300 to 350
     - 3,572
     - -7.1
     - +11.0
   * - 400 to 500
     - 550
     - -2.5
     - +9.5

The enables beside the pin arrived 250 ps after it and those 450 um away
after 300 ps, so most of the delay did not depend on distance. The worst
path ran from the root at the pin through seven inverters that repair
had put on the root's edge to a level 3 cell 174 um east and 153 um
north, then back 45 um west through three more inverters to the level 2,
1 and 0 cells (sign-off's report). The tree was built from the leaves
up, each cell at the centre of its group, so each level above the leaves
could turn the path back by up to the group's radius, and repair then
buffered those long edges with chains of INVx8.

2 Tree from the pin down
------------------------

The ``clk`` and gate branches are now built from the pin down
(``scan_tree_spread`` in ``flow/clock_tree.tcl``). The leaves stay as
before, groups of up to 24 flops with a BUFx12f at their centre, held
from repair. Above them each cell stands at the point of its group's
box nearest to its driver, so the path from the pin to any leaf runs no
farther than the Manhattan distance between them. Repair may buffer and
size the cells above the leaves. The ``ring_clk`` branch, whose root
drove 17 leaves and took 44 ps, now has two roots on the pin's net, each
amid half of the ring flops (``scan_ring_roots``).

Four other forms were tried. Two held the whole tree, with a buffer
every 60 um on long edges, at four-way and at eight-way branching (45 um).
Repair could not touch them, and the flow's estimate before routing put
30 to 65 ps on each of their cells, so they read -180.6 and -245.0 ps at
the clock tree stage and were dropped there. The others are given below:
the worst setup of ``scan_en`` paths by the flow's timer after global
route and at the router's ECO stage, and the flops that the ECO stage
moved to LVT at its margin of 10 ps (ps). Runs at four threads differ
from those at eight from the clock tree on.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Form
     - Global route
     - ECO stage
     - LVT flops
   * - S09, from the leaves up, leaves held
     - -30.4
     - -1.6
     - 8,140
   * - From the pin, leaves held, a buffer every 60 um (four threads)
     - -28.6
     - +8.5
     - 4,546
   * - From the pin, leaves held (four threads)
     - -21.7
     - +6.8
     - 2,329
   * - From the pin, leaves held, two ring roots
     - -17.0
     - +11.2
     - 299

The buffers every 60 um added nothing that repair did not, and were taken
out of the script. The estimate at the clock tree stage read -86 to
-175 ps for the forms that were kept and is not a guide for this tree.

3 Flops to LVT and the timers
-----------------------------

On one layout, S09's, the three timers read the ``scan_en`` paths as
follows: the flow's ECO stage -1.6 ps, the class script
(``make g12-class-paths``) -4.9 ps and sign-off -7.1 ps. On the new tree's
final layout, the port timing of sign-off's kind (``eco/port_timing.tcl``,
one mode and corner a session) read the worst enable at +4.9 ps where the
flow's ECO stage had read +17.0 ps on the same flop (class 0, heap stage
7, ``swap_entry[26]``), an RVT flop with 55.8 ps of enable setup. The
input arrives 11.4 ps later in the port timing: the driving cell's
delay into the pin's net of four roots (23.7 ps) and the reference
register's arrival are counted differently by the two timers.

The router's ECO stage moves a flop to LVT when one of its inputs is
within a margin of its setup. The margin became 20 ps, and a scan enable
is judged 12 ps harder (``eco_enable_lvt_margin`` 32 ps), by the gap
measured above. The results are given below (ps, flow's ECO stage and
port timing of the final layout, function mode at SS).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Margins
     - ECO stage, worst
     - ``scan_en``, port timing
     - ``ring_clk`` branch, port timing
     - LVT flops
   * - 10 ps
     - +11.2
     - not run
     - not run
     - 299
   * - 20 ps
     - +15.4
     - +4.9
     - +11.9
     - 2,709
   * - 20 ps, enables 32 ps
     - +15.4 (ingress)
     - +9.6
     - +12.4
     - 8,652

An LVT scan flop leaks 2.56 nW at TT against 0.27 nW at RVT (Liberty), so
the 8,652 moves cost about 20 uW against 4.84 mW of leakage at TT in S09.
S10 read 4.810 mW of leakage at TT for the block, against 4.836 mW in S09.

4 Input hold
------------

The input hold round inserts a hold buffer of RVT BUFx2 in front of each
end short of 21 ps at FF, one per 12 ps of shortfall. That buffer adds
16.7 ps at FF and 31.6 ps at SS into 2.9 fF (Liberty), so a shortfall of
a few ps cost twice the port check's bound of setup. A level may now name
faster cells for small shortfalls (``hold_light_cells``), and the grade
gives a shortfall of up to 9 ps one SLVT BUFx2 (12.5 ps at FF, 20.8 ps
at SS). On the new tree's layout the round repaired 61 input ends with 58
buffers, 54 of them SLVT, and resized 3. Every interface then lost at
most 0.4 ps of setup against its start (``scan_in[16]``: 4,702.9 to
4,702.5 ps in shift mode), and the worst input hold at FF was 20.6 ps
(``crd_return[5]``).

The port check named a negative setup as an end not reached. It now
names it as a negative setup (``tests/cases/eco_ports_negative``, seen
failing on both cases). A port listed as untimed still may show a
negative slack that counts from no end (``ring_in_data[62]``, -2,555 ps).

5 Not run or not met
--------------------

* The layout of the last row of section 3 is the layout of S10 (same
  final DEF), which signed it off with +9.6 ps on ``scan_en``.
* The class script was run on S09's layout only.
* The tree held whole was judged at the clock tree stage only.
* The root of the ``clk`` branch was sized down to BUFx6f by repair; holding
  it was not tried.
