====================================================================
R14 Grade at 1.2 GHz: trial of 2.0 at 833 ps and fixes at the causes
====================================================================

The grade ``dispatcher_s64_g12`` is release 2.0 closed with ``clk`` at
833 ps (specification, section 19). Release 2.0's RTL and floorplan were
first run at the grade's constraints through placement, global route,
detailed route and the router's ECO stage (trial A). Its worst paths were
read by path class, each class got a remedy at its cause, and the result
was run again (the kept layout). All runs used eight threads and the
flow's own timer at SS with scan flops, clock gates, 5% OCV and the
uncertainty of the constraints. Paths through a macro rest on the
typical-only SRAM models and are estimates.

Trial A is commit a8bb835 (``make g12-eco``, rebuilt from an empty clone
with the same ``10_eco.def``, MD5 3ee23af4c8f3230d0220d259a48bc55d). The
kept layout is commit 67b5258. Path classes are those of
``flow/class_paths.tcl`` (``make g12-class-paths``), read with the class
script of commit 001f129 on every layout.

1 Trial
-------

The trial met neither the placement gate of 5% of the period (42 ps) nor
setup after routing. The stages compare as follows (ps, overflow in
tracks).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Trial A WNS
     - Trial A TNS
     - Kept WNS
     - Kept TNS
   * - Placement
     - -73.2
     - -144,311
     - +37.5
     - 0
   * - Clock trees, after repair
     - -137.2
     - -1,014,660
     - -91.4
     - -822,494
   * - Global route, after repair
     - -99.0
     - -307,900
     - -37.3
     - -143,083
   * - Detailed route
     - -63.4
     - -139,691
     - -24.6
     - -24,448
   * - Router's ECO stage
     - -63.4
     - -139,691
     - +4.2
     - 0
   * - Global route overflow, before and after repair
     - 193, 201
     -
     - 75, 35
     -

Hold after the router's ECO stage was +6.7 ps in trial A and +9.7 ps in
the kept layout. Cell area rose from 20,476 to 22,402 um2 and utilization
from 65.6 to 68.3%. Synthesis gave 120,237 cells against 2.0's 110,299.

2 Path classes
--------------

The table gives each class's worst path, placed and after the router's
ECO stage: release 2.0 at 909 ps (its layout rebuilt from commit a8bb835,
with the 1.1 GHz constraints), trial A at 833 ps, the remedy, and the kept
layout at 833 ps. A placed figure of ``scan_en`` counts through the
buffers that synthesis built, which the clock tree stage takes down.

.. list-table::
   :header-rows: 1
   :widths: 21 14 14 33 14

   * - Class
     - 2.0, 909 ps
     - Trial A
     - Remedy
     - Kept
   * - Table loop, arrival to append
     - +1.6 / +21.5
     - -47.0 / -30.5
     - key compare a cycle ahead (section 4)
     - +267.8 / +250.9
   * - Table loop, arrival to counts
     - +28.5 / +38.1
     - -47.5 / -50.3
     - the same
     - +325.6 / +282.7
   * - Table loop, slots to append
     - +6.8 / +22.5
     - -37.6 / -23.7
     - the same
     - +62.7 / +19.4
   * - Table loop, slots to counts
     - +38.8 / +33.8
     - -20.1 / -23.2
     - the same, two sums formed ahead of the match
     - +105.4 / +70.2
   * - A slot's due compare
     - -23.6 / +16.0
     - -67.9 / -53.9
     - close limit held in each slot, tree compare (section 4)
     - +53.3 / +18.7
   * - Close limit broadcast
     - -24.8 / +15.5
     - -59.0 / -52.8
     - the broadcast moves to the slots' limit registers
     - +77.9 / +8.4
   * - Close grant (heap count to arbiter)
     - +10.7 / +29.7
     - -40.8 / -18.2
     - none of its own, gained with the heap's
     - +70.6 / +16.1
   * - Heap compare, macro read data
     - +28.5 / +26.4
     - -44.9 / -13.7
     - compare tree, pair compare, forwarding from registers (section 5)
     - +81.8 / +24.1
   * - Heap compare, flop levels
     - +4.6 / +16.1
     - -73.3 / -41.7
     - the same, read address by the insert read
     - +74.0 / +39.5
   * - Store row read to issue
     - +123.8 / +96.2
     - +86.1 / +82.5
     - none
     - +117.7 / +75.9
   * - Head buffers to issue
     - -11.3 / +17.0
     - -68.5 / -54.7
     - decodes registered in the head buffers (section 5)
     - +70.5 / +11.6
   * - Head buffers to time base
     - +5.0 / +23.5
     - -35.8 / -12.2
     - hold test without a carry chain (section 5)
     - +92.8 / +44.1
   * - ``scan_en`` to the ring flops
     - +188.3 / +15.5
     - +174.6 / -63.4
     - own root at the pin, leaves, SDFHx4 LVT flops (section 3)
     - n/a / +3.6
   * - ``scan_en`` to ``clk`` flops and gates
     - -32.6 / +15.7
     - -38.9 / -43.4
     - planned tree, gates' own branch, SLVT clock tree (section 3)
     - n/a / -0.6
   * - Ingress inputs
     - +109.5 / +51.8
     - +55.7 / +17.7
     - none
     - +105.6 / +6.9
   * - Ingress output
     - +72.1 / +59.7
     - +66.7 / +38.0
     - none
     - +86.2 / +53.2
   * - Credit inputs
     - +233.9 / +251.3
     - +377.0 / +180.6
     - none
     - +149.6 / +108.4
   * - Issue outputs
     - +58.6 / +28.6
     - +46.8 / +36.3
     - none
     - +83.5 / +27.8
   * - Scan and reset inputs
     - +253.0 / +171.9
     - +157.4 / +118.1
     - none
     - +276.7 / +133.3

The class script reads -0.6 ps for ``scan_en`` into a heap stage flop of
the kept layout, where the router's ECO stage read +4.2 ps for the whole
design. Its extraction is a fresh one handed to the timer, and the two
differ by a few ps on the enable's wires. Sign-off judges the path (S09).

The plan expected the placed due compare at about -100 ps and the loop
steps at -74 and -48 ps. The trial read -67.9, -47.0 and -47.5 ps. Its
``scan_en`` into the ring flops read -63.4 ps against about -26 ps
expected, and ``scan_en`` into ``clk`` flops, which the plan did not
list, failed at 6,413 enables by up to 43.4 ps.

3 Clock tree and scan enable
----------------------------

Both ``scan_en`` classes start half a period after the mean ``clk``
arrival at the registers (the specification's scan and reset budget). The
trial's tree reached the registers after 290 to 314 ps at SS, against 256
to 277 ps in 2.0. It built 674 leaf buffers where 2.0 built 1,074, since
the fanout limit of 63 let its leaves take up to 63 flops. The enable
tree, which the tree stage rebuilds from two roots, was chained by repair
(up to 16 cells from the pin to a heap flop in the east) and reached the
ring flops through four cells.

The fixes are settings of the grade (``flow/settings_g12.tcl``), each
with a default that leaves 1.x and 2.0 as they were:

- Leaf buffers take at most 24 flops (1,154 leaves in the kept layout),
  and the tree is built of SLVT buffers: 238 to 254 ps.
- The ring branch keeps its root on the pin's own net, ahead of the
  ``clk`` branch and of any buffer at the pin, with 17 leaves of at most
  26 flops, held from repair. The ring flops take SDFHx4 LVT, whose
  enable setup on a falling edge at SS is 33 ps against 45 ps at SDFHx1
  LVT and 61 ps at SDFHx1 RVT. Six leaves of up to 105 flops on RVT
  flops read -70.7 ps (84 ps of setup behind slow edges), and inverters
  at root and leaves -48.2 ps (113 fF on the root).
- The ``clk`` branch gets leaf buffers for groups of 24 nearby flops,
  split in halves across the longer side, and four-way groups above
  them, which repair may buffer. Eight-way groups held from repair read
  -199.8 ps after the tree stage, since their upper levels drove 100 um
  wires unbuffered.
- The clock gates get a branch of their own. A gate is clocked about
  80 ps ahead of the mean, and one beside the pin still met every level
  of the ``clk`` branch (242 ps, 22.9 ps short).
- Placement repair leaves ``scan_en`` out, since its paths there run
  through buffers that the tree stage takes down. With them in, placed
  figures of unchanged logic swung by 30 ps between runs.

4 Open-batch table
------------------

Two changes enter by the grade's own file list (``rtl/g12/``), each proved
equal to its synthesized netlist and each passing the locked testbench at
64 slots. Neither changes behaviour in any cycle.

- Each slot holds a flag, ``key_equal``, loaded with the compare of the
  next cycle's key and arrival key. The key changes only at a load and
  the arrival key only at an accept, so the flag is exact in every cycle.
  The loop then starts at flops, and the free count selects between two
  sums formed ahead of the match.
- Each slot holds its own close limit, loaded every cycle with the next
  value of ``class_time`` plus the margin of its class (of the arrival's
  class while the slot is not open). A slot's key changes only while it
  is not open, so the register equals 2.0's close limit of its class in
  every cycle in which the slot is open. The due flag is then the sign of
  a difference of two local registers, built as a tree compare. The same
  compare serves the tail deadline, and the limit's sum is carry-select.

A lockstep run of 2.0's table and the grade's on random traffic, with
back-to-back accepts, changes of configuration, jumps of ``class_time``
and resets, compared every port and the internal match, free count and
due flag over 2.4 million cycles with no difference, and caught both of
two faults planted in it. It ran in a build folder and is not committed.
The groups of 16 slots of the plan were not built, since the loop no
longer starts at the arrival key.

5 Heap, head buffers, issue and time base
-----------------------------------------

Eight changes enter by the grade's file list. Nothing changes at a port
in any cycle. Inside, the subtree count of a heap stage is written a cycle
after its operation (operations reach a stage at least two cycles apart,
which a new assertion checks), and some registers load in every cycle
where their valid flag or the read qualifies them.

- Heap stage: the 24-bit compare built as a tree of bit-pair compares,
  the inserted entry compared with both nodes of the pair before the
  pick, both children's counts formed ahead of the compare. The next
  stage registers both candidate entries and the compare bit.
- Heap levels: the read address picked by the insert read, and the
  forwarding flags of the macro levels formed from registered copies of
  the read and write requests.
- Head buffers: the front entry's ready flag and one-hot algorithm and
  size registered ahead of the shift, and the close compare made before
  the pop shift. The issue unit picks by AND-OR and decides with a chain
  over the classes. The engines of each algorithm are registered beside
  the configuration in the ring unit.
- Time base: the hold test is bit 23 low and bit 22 or bits 21 to 1 all
  ones, with no carry chain.

6 Flops to LVT in the router's ECO stage
----------------------------------------

The router's ECO stage of the grade moves every RVT flop whose data, scan
data or enable pin is within 10 ps of setup at SS to its LVT twin, which
has the same layout, before its repair rounds (``eco_flop_lvt_margin``).
On the kept layout 7,131 flops moved, TNS went from -24,448 to -212 ps,
and the rounds then reached +4.2 ps.

7 Correction to R13
-------------------

The routed step of ``make s64-table-paths`` (commit 184bd77) extracted
the wires without handing them to the timer, so R13's routed table figures
counted no wire delay. R13 gave +147.2 ps for ``arrival_to_counts``,
+102.5 for a slot's due compare and +132.9 for the close limit broadcast.
With the wires (commit a8bb835) 2.0's layout reads +38.1, +16.0 and +15.5
ps. The plan's estimates for the grade had taken the earlier figures.

8 Not run or not met
--------------------

* Layouts of one state repeat to the byte at eight threads, but small
  changes move paths by 10 to 40 ps through placement and repair, so a
  class figure of one run is not a budget.
* The ingress inputs keep 6.9 ps before the input hold rounds, which may
  take only a resize there.
* The drop of the kept layout was estimated only (R15); sign-off measures
  it in S09.
* The lockstep run of the table is not part of the project's tests.

The lockstep run of the table was later committed with one for the whole
block as ``make g12-dropin`` (specification, section 19.7).
