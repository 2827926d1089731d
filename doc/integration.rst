=================================================
Batch Coalescing Dispatcher: Integration
=================================================

1 Design
========

The dispatcher is a hard block of the storage accelerator, closed flat on
ASAP7 with 34 SRAM macros of the kit. Descriptors from the
submission-queue fetch unit enter at its west edge, and batches leave for
the eight engines at its east edge. The register ring, which runs on a
separate clock, enters at the south edge together with the clocks, the
resets and the scan ports. The specification describes the function, and
the interface specification gives the ports and protocols. These notes give
what the chip needs to place, feed, clock and time the block.

These notes describe release 1.1. It is the routed layout of release 1.0
with an ECO that put hold buffers in front of the input ends and split
the nets of more than 63 loads (run record "R11 Input hold and fanout ECO
on the 1.0 layout"). Ports, pins, outline, clock tree and the place of
every cell of 1.0 are unchanged. Section 11 gives what differs for the
derivative ``dispatcher_s64`` at 64 open-batch slots.

Figures are named by the run that produced them. Sign-off figures of 1.1
come from the whole sign-off of the ECO from an empty checkout (run record
"S06 Sign-off of record of the ECO"), and those that the ECO cannot move,
such as the clock tree's, from the sign-off of 1.0 (run record "S05
Sign-off of record with the port transition limit"). Figures marked
"current build" were read from the views, reports and final netlist of
the layout that S06 signed off.

The outline is a 4:3 rectangle, fixed at RTL freeze (specification,
section 12.1). Its main figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - Die (outline)
     - 303.21 x 227.34 um, 68,932 um2
   * - Core
     - 298.89 x 223.02 um, 66,658 um2, lower left corner at (2.16, 2.16)
   * - Margin between core and outline
     - 2.16 um on each side
   * - Utilization of cells and macros
     - 62.1% at the start, 65.5% routed (S06)
   * - Synthesized cells
     - 82,305 (S05)
   * - SRAM macros of the kit
     - 16 ``fakeram_256x128``, 4 ``fakeram7_256x34``, 1
       ``fakeram_256x64``, 1 ``fakeram7_256x32``, 12
       ``fakeregfile_64x64``
   * - Supply
     - 0.7 V at TT, 0.63 V at SS, 0.77 V at FF
   * - Orientation
     - R0, origin at the lower left corner of the outline

The block was placed, routed and signed off in R0 only. A rotation by 90
degrees would turn the M9 supply straps and the side pins against the
preferred direction of their layers. Mirrored placements were not checked.
With the kit's track offsets in the parent, the origin must sit at a
multiple of 0.048 um in x and y, so that the M4 and M5 pins stay on
tracks.

2 Pins
======

The signal pins lie on the outline, 24 nm wide and 84 nm deep, at least
10 um from the corners. The pins are placed by edge as listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 24 8 8 30 20

   * - Edge
     - Interface
     - Pins
     - Layer
     - Span (um)
     - Spacing
   * - West
     - Ingress
     - 259
     - M4
     - y 10.38 to 216.92
     - 0.80 um
   * - East
     - Issue and credit
     - 296
     - M4
     - y 10.33 to 216.97
     - 0.70 um
   * - South
     - Ring, clocks, resets, scan
     - 171
     - M5
     - x 10.08 to 291.95
     - by group

On the west and east edges the data buses run from bit 0 at the south end,
and the control pins sit between their two halves. ``sq_valid``,
``sq_ready`` and ``sq_last`` lie at y 112.86 to 114.49, and the issue
control, deadline and ``crd_return`` pins at y 100.00 to 127.31.

The south edge holds four groups, listed below from west to east.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Group
     - Ports
     - x (um)
   * - Ring
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_ready``,
       ``ring_in_data[63:0]``, ``ring_out_valid``, ``ring_out_ready``,
       ``ring_out_data[63:0]``, ``scan_in[16]``, ``scan_out[16]``
     - 10.08 to 37.84
   * - Scan enable
     - ``scan_en``
     - 45.42
   * - Scan chains of ``clk``
     - ``scan_in[15:0]``, ``scan_out[15:0]``, in chain order
     - 70.76 to 291.95
   * - Clock and reset
     - ``rst_n``, ``clk``
     - 172.76, 180.78

``ring_clk`` and ``ring_rst_n`` are the westmost pins of the ring group, at
x 10.09 and 10.33. ``clk`` enters at the mouth of the channel of store
pair 2, in the middle of the south macro row, where its tree starts. The
chain pins of ``clk`` are spread over the other channel mouths and the
east strip, and ``rst_n`` and ``clk`` stand between the pins of chains 6
and 7.

3 Keep-outs
===========

Inside the block, signals are routed on M1 to M7 only, and M8 and M9 carry
the supply mesh and nothing else. The abstract obstructs all layers from
M1 to M9 over the whole outline, the threshold-voltage layers included.
The parent therefore routes no signal and no supply across the block. It
reaches the signal pins from outside the outline on M4 and M5, and the
supply from the bump layer above M9 (section 4).

The margin of 2.16 um between core and outline holds no cells or rows and
is the block's halo. The parent needs no halo of its own around the block
and can place cells up to the outline. No DRC of the block inside a parent
was run.

4 Power
=======

4.1 Supply pins
---------------

The supply pins are the M9 straps of the block's mesh. Followpin rails on
M1 and M2 reach a mesh of horizontal M8 and vertical M9 straps through M5
straps, and each macro has M5 straps of its own (specification, section
13). The M9 straps are listed below, in block coordinates (current build).

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 12 34 24

   * - Net
     - Layer
     - Straps
     - Width
     - Centre lines, x (um)
     - Span, y (um)
   * - ``VDD``
     - M9
     - 55
     - 1.6 um
     - 6.21 to 297.81, pitch 5.4
     - 2.15 to 225.19
   * - ``VSS``
     - M9
     - 56
     - 1.6 um
     - 3.51 to 300.51, pitch 5.4
     - 2.15 to 225.71

4.2 Bumps and feed points
-------------------------

The static drop of section 4.3 assumes bump pads of about 16 um, 27 for
``VDD`` and 28 for ``VSS``. Pads of the two rails alternate 25 um apart
along five rows 50 um apart, and each row is shifted by 25 um from the one
below, so each rail keeps a 50 um pitch along a row. A ``VDD`` and a
``VSS`` pad stand over each heap column pair at the east end, where the
power density is highest. The pad centres are listed below, in block
coordinates.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Rows, y (um)
     - ``VDD`` pads, x (um)
     - ``VSS`` pads, x (um)
   * - 13.67, 113.67, 213.67
     - 54.63 to 254.63, pitch 50 (5 a row)
     - 29.63 to 279.63, pitch 50 (6 a row)
   * - 63.67, 163.67
     - 29.63 to 279.63, pitch 50 (6 a row)
     - 54.63 to 254.63, pitch 50 (5 a row)

Sign-off takes as ideal sources four points on each M9 strap of the rail
under a pad, 2 um and 6 um either side of the pad centre in y. That gives
280 points for ``VDD`` and 296 for ``VSS``. ``make power-sources``
generates them from the routed layout into
``signoff/power_sources.toml``, which is committed because sign-off reads
it. The parent must land its bumps on these places, or the drop below no
longer holds.

4.3 Static drop
---------------

The specification allows a static drop of 2% on each rail, 14 mV at 0.7 V,
and in a hierarchy the drops of the levels add. The block's drop was
computed with ideal supplies at the feed points, so the parent's share is
what is left of 2%. Both are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 22 38 28

   * - Rail
     - Block (S06, estimate)
     - Worst point
     - Left for the parent
   * - ``VDD``
     - 1.72%, 12.1 mV
     - Cell in the south-east corner, (290.60, 4.05)
     - 0.28%, 1.9 mV
   * - ``VSS``
     - 1.53%, 10.7 mV
     - Cell beside the heap column at the east end, (285.04, 172.26)
     - 0.47%, 3.3 mV

The parent's share must cover the bumps, the vias onto the M9 straps and
any part of the chip's supply network that counts against the same
limit. The share on ``VDD`` is small, so the bump positions of section 4.2
matter. The drop was computed at 263.2 mW at TT on the sustained workload
(S06), about 376 mA on each rail, of which 215.2 mW is in the macros. Both
figures are estimates (section 9).

5 Clocks
========

The block has two clocks, asynchronous to each other, both at the south
edge. Neither is divided or forwarded, and the only crossings are the two
ring FIFOs inside the block (specification, section 3.1). The clock pins
are listed below, with their capacitance from the Liberty views (current
build).

.. list-table::
   :header-rows: 1
   :widths: 14 24 12 25 25

   * - Clock
     - Functional frequency
     - Pin x (um)
     - Capacitance, SS and FF
     - Driver assumed
   * - ``clk``
     - 1.1 GHz (909 ps)
     - 180.78
     - 15.89 fF, 16.35 fF
     - ``BUFx8_ASAP7_75t_R``
   * - ``ring_clk``
     - 200 MHz (5 ns)
     - 10.09
     - 7.43 fF, 7.89 fF
     - ``BUFx8_ASAP7_75t_R``

The port budgets of section 6 count from the mean clock arrival at the
block's registers, not from the clock pin. The parent's tree must bring
its port registers' clock to that arrival, or count the difference into
its side of each budget. The table below gives the insertion latency
that the Liberty views carry (current build, rising edge, 10 ps input
transition) and the mean arrival that sign-off measured (S05). The views
count from the clock pin. Sign-off counts from the clock source through
the assumed driver. No typical view is built.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Clock
     - Corner
     - Views, shortest (ps)
     - Views, longest (ps)
     - Mean arrival (ps)
   * - ``clk``
     - SS
     - 205.9
     - 278.2
     - 244.7
   * - ``clk``
     - TT
     - none
     - none
     - 182.9
   * - ``clk``
     - FF
     - 127.4
     - 167.7
     - 149.2
   * - ``ring_clk``
     - SS
     - 79.1
     - 87.2
     - 94.0
   * - ``ring_clk``
     - TT
     - none
     - none
     - 69.6
   * - ``ring_clk``
     - FF
     - 49.8
     - 55.0
     - 55.9

The port registers lie within 13.3 ps of the mean at each corner, and the
skew between registers is 23.1 ps (S05 and S06). The macros' clock pins are not
among the sinks that the views count. The latest of them, on a heap macro,
has a latency of 310.9 ps at the slow corner (current build, clock report
of the ECO stage).

6 Port budgets
==============

A port's budget is the external delay that the parent may take, counted
from the mean clock arrival of section 5. The block meets its timing at
the corners of the specification with these budgets (S06). They are listed
below for functional mode, with one row for scan shift mode.

.. list-table::
   :header-rows: 1
   :widths: 40 14 23 23

   * - Ports (inputs, then outputs)
     - Clock
     - Input delay, max
     - Output delay, max
   * - ``sq_valid``, ``sq_data``, ``sq_last``, then ``sq_ready``
     - ``clk``
     - 590 ps
     - 590 ps
   * - ``crd_return``
     - ``clk``
     - 410 ps
     -
   * - ``iss_valid``, ``iss_engine``, ``iss_data``, ``iss_beat``,
       ``iss_batch_end``, ``iss_class``, ``iss_deadline``
     - ``clk``
     -
     - 410 ps
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_ready``, then
       ``ring_in_ready``, ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - 2.5 ns
     - 2.5 ns
   * - ``rst_n``, ``scan_en``, ``scan_in[15:0]``, then ``scan_out[15:0]``
     - ``clk``
     - 454.5 ps
     - 454.5 ps
   * - ``ring_rst_n``, ``scan_in[16]``, then ``scan_out[16]``
     - ``ring_clk``
     - 2.5 ns
     - 2.5 ns
   * - All ports, scan shift mode
     - both at 10 ns
     - 5 ns
     - 5 ns

The minimum delay is 0 on all ports. Inputs other than the clocks are
taken as driven by a ``BUFx4_ASAP7_75t_R``, and outputs as loaded with
5 fF. A parent with a weaker driver or a larger load must take the
difference from its side of the budget. Every output leaves the block
with a transition of at most 150 ps at SS (82 ps worst in S05, met in S06).

The block's slack against these budgets is listed below by interface
(S06, setup at SS and hold at FF in function mode, in ps). Every input
port keeps at least 21.2 ps of hold at FF in both modes beyond the minimum
delay of 0 (release 1.0 had 3.3 ps on ``sq_data[138]``). A parent may
spend up to 15 ps of that on early data or on its clock's skew to the
block, and keeps the rest as margin.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Setup
     - Hold
   * - Ingress inputs, ``sq_ready``
     - +49.3, +170.0
     - +21.4, +45.1
   * - ``crd_return``, issue outputs
     - +255.8, +84.8
     - +23.8, +53.8
   * - Ring inputs, ring outputs
     - +1,852.8, +2,131.5
     - +21.5, +48.3
   * - Reset and scan inputs, ``scan_out``
     - +27.0, +140.8
     - +21.2, +60.9

``scan_en`` also reaches the ``ring_clk`` scan flops. That path is bounded
by a maximum delay of one ``clk`` period (909 ps) and is not timed against
``ring_clk``, so ``scan_en`` must be stable around the ``ring_clk`` edges
at which the ``ring_clk`` chain shifts or captures.

7 Resets
========

7.1 Reset pins
--------------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring domain, both
active low. Each pin is asynchronous and enters a synchronizer in its
own domain (specification, section 3.2). The synchronizer has three
flops, so both assertion and release take effect three edges of its clock
after the pin changes. The clock must run while its reset is low, and a
pulse must last at least two cycles of its clock. The port flops are
cleared on the fourth edge, and after power-up the outputs are unknown
until then. The two resets can be asserted and released in any order.

After ``rst_n`` is released, the block runs an initialization sweep of 256
``clk`` cycles. ``sq_ready``, ``iss_valid``, ``ring_in_ready`` and
``ring_out_valid`` stay low until it ends, and ``crd_return`` is ignored
(interface specification, section 6).

7.2 Rules for the neighbours
----------------------------

In normal operation each engine's input queue must hold at least eight
descriptors and at least its credit limit, which is 16 after reset
(interface specification, section 4.2).

After ``rst_n`` the block holds nothing. Descriptors, batches and credit
counts are dropped, and the ring registers return to their reset values.
The neighbours must follow it as listed below.

- Each engine's input queue is emptied, because the credit counts
  restart at 0.
- No engine returns a credit for a descriptor received before the reset.
  Returns are ignored only until the sweep ends, and a later one would be
  taken from the new count.
- The fetch unit restarts its stream at a descriptor boundary. A beat held
  on the ingress port across the release is taken in the first cycle that
  ``sq_ready`` rises, and a held beat with ``sq_last`` high is dropped.
- The ring's sender reloads the configuration.

The engines and the fetch unit share ``rst_n`` with the block, which meets
the first three rules.

After ``ring_rst_n`` alone, the frames in flight on the ring are lost and
get no response, so the sender must not wait for them. A write among them
may or may not have taken effect, and software reads back or rewrites what
it was loading. ``ring_in_ready`` and ``ring_out_valid`` stay low until
both domains are out of reset. Dispatching goes on with the configuration
held, and the ingress, issue and credit ports are not affected.

8 Scan
======

The layout flow swaps the flops for scan flops after the floorplan and
stitches them by location after global placement. The RTL carries the scan
ports only, with ``scan_out`` tied low, so a chip simulation on RTL sees no
chains. In shift mode both clocks run at 100 MHz from the tester and
``scan_en`` is held at 1. ``scan_en`` also drives the test enable of the
clock gates, so all flops shift. Capture uses the functional clocks and is
not a separate timing mode (specification, section 3.4).

There are 17 chains, 16 on ``clk`` and one on ``ring_clk``, so no chain
crosses a clock. Their lengths, counted in the stitch report and the final
netlist, are listed below (current build).

.. list-table::
   :header-rows: 1
   :widths: 30 14 20 36

   * - Chains
     - Clock
     - Flops each
     - ``scan_out`` after a full shift
   * - 0, 2, 4, 6, 8, 10, 12, 14
     - ``clk``
     - 1,228
     - the pattern as shifted in
   * - 1, 3, 5, 7, 9, 11, 13, 15
     - ``clk``
     - 1,229
     - the pattern inverted
   * - 16
     - ``ring_clk``
     - 417
     - the pattern inverted

The 20,073 scan flops have an inverting output only (QN), and each flop's
serial input takes the previous flop's QN. A bit shifted in is therefore
held true in the first flop of a chain, inverted in the second, and so on
alternately, and a chain of odd length returns its pattern inverted. The
inverters that timing repair put into the chains come in pairs within each
link, so they change no polarity. The longest chain takes 1,229 shifts,
12.3 us at 100 MHz. A scan shift simulation of the routed netlist passed
a pattern through all 17 chains of the final netlist of S06.

In functional mode ``scan_en`` must be held at 0, and the ``scan_in``
pins must be driven. Each chain ends on a flop that the synchronous reset
clears or that only such flops feed, so ``scan_out`` is known from the end
of reset on (specification, section 11).

9 Estimates
===========

The kit's SRAM macros have a Liberty view at the typical corner only, with
read data 218 ps after the clock and 50 ps setup and hold. That view serves
the slow and fast corners too, derated by 10% either way. The following
figures rest on it and are estimates:

- every path that starts or ends at a macro, among them the worst
  register path of the block, +29.0 ps from a class 3 level-7 heap macro's
  read data into the level-6 read address at SS (S05, not read again in
  S06)
- the power and the static drop of section 4.3

The port arcs of the block's Liberty views start or end at port flops and
never at a macro, so the budgets of section 6 do not rest on the macro
views. When the chip has SRAM views beyond the typical corner, the
block's timing and drop must be run again with them.

10 Hand-off views
=================

``make eco1-final eco1-views`` builds the hand-off views of release 1.1
from a checkout. It rebuilds the 1.0 layout, runs the ECO on its routed
database, fills and merges the GDS, then writes each timing model and each
constraint file in a session of its own. The views land in
``build/dispatcher_eco1/views/`` and, like all layout results, are built
and not committed. ``make final views`` still builds those of 1.0 into
``build/dispatcher/views/``. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - File
     - Content
   * - GDS
     - ``dispatcher.gds``
     - Merged layout. The kit has no layout for the SRAM macros, so they
       stay empty cells under their kit names, to be filled by the chip's
       merge.
   * - LEF
     - ``dispatcher.lef``
     - Abstract with the outline, 726 signal pins on M4 and M5, ``VDD``
       and ``VSS`` on M9, and obstructions of M1 to M9 over the outline
   * - Liberty
     - ``dispatcher_slow.lib``, ``dispatcher_fast.lib``
     - SS at 0.63 V and 100 C, FF at 0.77 V and 0 C, written without
       driving cells
   * - Netlist
     - ``dispatcher.v``
     - Final netlist with the scan chains. It still holds the tap and fill
       cells, which have no Liberty view (section 11.6).
   * - Physical netlist
     - ``dispatcher_physical.v``
     - All cells with their supply pins, for layout checks
   * - SPEF
     - ``dispatcher.spef``
     - Parasitics of the routed layout. The kit has one set of extraction
       rules, so one SPEF serves both corners.
   * - SDC
     - ``dispatcher_func.sdc``, ``dispatcher_shift.sdc``
     - Constraints of each mode as read on the final layout after the clock
       tree. The port budgets stand against a reference register at the
       mean arrival, and the files source nothing. The fanout limit of 63
       loads that the ECO's sign-off adds stands in ``eco/fanout.sdc``.

The feed points of section 4.2 stand in ``signoff/power_sources.toml``.

``make eco1-views`` also times each Liberty model alone in a wrapper that
stands for the parent. The wrapper counts the budgets of section 6 from
the mean register arrival of the layout at the same corner, and takes
setup from the slow model and hold from the fast one. The differences from
the slack of the same ports in function mode, timed as sign-off times them
on the ECO's layout (``eco/check_ports.py`` tables of S06, model minus
layout, positive where the model is more optimistic), are listed below in
ps.

.. list-table::
   :header-rows: 1
   :widths: 34 12 27 27

   * - Ports
     - Count
     - Setup, median and range
     - Hold, median and range
   * - Ingress inputs
     - 258
     - +18.5 (+15.0 to +29.8)
     - +13.0 (+2.7 to +16.2)
   * - ``crd_return``
     - 8
     - +19.5 (+15.1 to +20.9)
     - +12.0 (+10.2 to +13.2)
   * - Issue outputs
     - 288
     - +3.3 (-3.9 to +20.1)
     - +1.9 (-3.8 to +6.5)
   * - ``sq_ready``
     - 1
     - -1.8
     - -1.0
   * - Ring inputs
     - 65
     - +9.4 (-8.5 to +10.0)
     - +4.8 (+4.5 to +5.5)
   * - Ring outputs
     - 66
     - +2.8 (+0.3 to +7.2)
     - +2.2 (+1.2 to +4.2)
   * - Reset and scan inputs
     - 20
     - +19.1 (+8.5 to +31.0)
     - +12.7 (+5.0 to +19.9)
   * - ``scan_out``
     - 17
     - +2.1 (-1.4 to +10.7)
     - +1.7 (-2.5 to +4.6)

The outputs agree within a few ps. The inputs read better in the wrapper.
The paths read in run record R10 show the cause. Sign-off launches the
parent's data from the reference register's late arrival for setup and its
early arrival for hold, with 5% OCV on that clock path. A parent that
derates its own clock tree in the same way sees that margin go. Where it
does not, it should keep 32 ps of setup and 20 ps of hold on the block's
inputs against the models. With the minimum delay of 0, the 1.1 models
show at least 26.2 ps of hold at every input, so that rule leaves the
parent at least 6 ps of its own.
``ring_in_data[62]`` has no arc, because that bit drives no logic. Run
record R10 gives the comparison before the port transition limit. The
same comparison on the 1.0 layout against S05 differed from this one by
less than 1 ps in every median.

Sign-off judges the flat layout and not the views, and its check of a
parent against its blocks did not apply to this one-level design. No
parent has been placed, routed or timed with its own clock tree against
the views.

11 Derivative at 64 slots
=========================

11.1 Design
-----------

``dispatcher_s64`` is the dispatcher at the 64 open-batch slots of the
plan (specification, section 18). Only the open-batch table grows. Ports,
protocols, macros, clocks, modes, port budgets and pin edges are those of
release 1.1, so sections 3 and 5 to 9 hold for the derivative except where
this section differs. Its layout runs the stages of 1.0 on its own outline,
followed by the input hold rounds of release 1.1, whose final database
(``build/dispatcher_s64/port_hold/final``) gives the views.

The figures of this section come from the layout of the derivative's
sign-off of record (run record "S08 Sign-off of record of the 64-slot
derivative, empty checkout", commit 3b4900d), and from the views that
``make s64-views`` wrote from it. A trial layout built at commit dde6af3
had the same final DEF, byte for byte, and gave the same views. Figures
that rest on the typical-only SRAM models are marked as estimates
(section 9).

The differences from release 1.1 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.1
     - Derivative (S08)
   * - Open-batch slots
     - 16
     - 64
   * - Synthesized cells, registers
     - 82,305, 20,073
     - 110,333, 24,971
   * - Die
     - 303.21 x 227.34 um
     - 318.33 x 238.68 um
   * - Utilization of cells and macros, routed
     - 65.5%
     - 65.1%
   * - Flops in each ``clk`` scan chain
     - 1,228 or 1,229
     - 1,534 or 1,535
   * - Fanout limit of 63 loads
     - in ``eco/fanout.sdc`` only
     - also in both view SDC files
   * - Logic netlist
     - holds tap and fill cells
     - without tap and fill cells
   * - Views folder
     - ``build/dispatcher_eco1/views/``
     - ``build/dispatcher_s64/port_hold/views/``

The view files, the cell (``dispatcher``) and the Liberty libraries
(``dispatcher_slow``, ``dispatcher_fast``) have the same names as those of
1.1. A parent that reads the views of both levels must rename one set.
The ``ring_clk`` chain keeps 417 flops, and the longest chain takes 1,535
shifts, 15.4 us at 100 MHz (stitch report of S08).

11.2 Outline and pins
---------------------

The outline is a 4:3 rectangle, frozen with the derivative's RTL
(specification, section 18.1). Its figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - Die (outline)
     - 318.33 x 238.68 um, 75,979 um2
   * - Core
     - 314.01 x 234.36 um, 73,591 um2, lower left corner at (2.16, 2.16)
   * - Utilization of cells and macros
     - 62.0% at the start, 65.1% routed (S08)
   * - Orientation and origin
     - as in section 1

The signal pins are those of 1.1 in number, layer and size, at least
10 um from the corners. They are listed by edge below, as read from the
final DEF of S08.

.. list-table::
   :header-rows: 1
   :widths: 10 24 8 8 30 20

   * - Edge
     - Interface
     - Pins
     - Layer
     - Span (um)
     - Spacing
   * - West
     - Ingress
     - 259
     - M4
     - y 10.43 to 228.25
     - 0.82 or 0.86 um
   * - East
     - Issue and credit
     - 296
     - M4
     - y 10.38 to 228.30
     - 0.72 or 0.77 um
   * - South
     - Ring, clocks, resets, scan
     - 171
     - M5
     - x 10.14 to 307.07
     - by group

The data buses run from bit 0 at the south end, and the control pins sit
between their two halves. ``sq_valid``, ``sq_ready`` and ``sq_last`` lie
at y 118.48 to 120.20, and the issue control, deadline and ``crd_return``
pins at y 104.94 to 133.74. The south edge holds the four groups of 1.1,
listed below from west to east.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Group
     - Ports
     - x (um)
   * - Ring
     - ``ring_clk``, ``ring_rst_n``, ring port, ``scan_in[16]``,
       ``scan_out[16]``, in the order of section 2
     - 10.14 to 52.86
   * - Scan enable
     - ``scan_en``
     - 60.54
   * - Scan chains of ``clk``
     - ``scan_in[15:0]``, ``scan_out[15:0]``, in chain order
     - 85.88 to 307.07
   * - Clock and reset
     - ``rst_n``, ``clk``
     - 187.88, 195.90

``ring_clk`` and ``ring_rst_n`` are the westmost pins, at x 10.14 and
10.48, and ``rst_n`` and ``clk`` stand between the pins of chains 6 and 7.

11.3 Power feeds
----------------

The supply pins are the M9 straps of the mesh, as in section 4.1. They are
listed below (S08).

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 12 34 24

   * - Net
     - Layer
     - Straps
     - Width
     - Centre lines, x (um)
     - Span, y (um)
   * - ``VDD``
     - M9
     - 58
     - 1.6 um
     - 6.21 to 314.01, pitch 5.4
     - 2.15 to 236.53
   * - ``VSS``
     - M9
     - 58
     - 1.6 um
     - 3.51 to 311.31, pitch 5.4
     - 2.15 to 236.53

The bump plan is that of section 4.2 on the larger die: 30 ``VDD`` and 30
``VSS`` pads of about 16 um, alternating 25 um apart along five rows 50 um
apart, each row shifted by 25 um from the one below, with a pad of each
rail over each heap column pair at the east end. The pad centres are
listed below, in block coordinates.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Rows, y (um)
     - ``VDD`` pads, x (um)
     - ``VSS`` pads, x (um)
   * - 19.34, 119.34, 219.34
     - 19.75 to 269.75, pitch 50 (6 a row)
     - 44.75 to 294.75, pitch 50 (6 a row)
   * - 69.34, 169.34
     - 44.75 to 294.75, pitch 50 (6 a row)
     - 19.75 to 269.75, pitch 50 (6 a row)

Sign-off takes four points on each M9 strap of the rail under a pad, 2 um
and 6 um either side of the pad centre in y, which gives 312 points for
``VDD`` and 328 for ``VSS``. ``make s64-layout`` generates them with
``flow/power_sources.py`` from the final DEF of the port hold database into
``signoff/power_sources_s64.toml``, which is committed because sign-off
reads it. The script places the pads from the die and the heap macros
and stops if a pad has no strap of its rail beneath it. On the layout
of S08 it wrote the committed file unchanged.

The static drop of S08 is 1.94% on ``VDD`` (13.5 mV, at the macro clock
buffer of the class 1 level 7 heap macro) and 1.33% on ``VSS``, both
estimates. That leaves the parent 0.06% (about 0.4 mV) on ``VDD``, so the
bumps must land on the places above.

11.4 Clocks
-----------

The clocks and modes are those of section 5: ``clk`` at 1.1 GHz (909 ps)
and ``ring_clk`` at 200 MHz (5 ns), asynchronous to each other, and scan
shift with both clocks at 100 MHz from the tester. The clock pins are
listed below with their capacitance in the Liberty views (S08).

.. list-table::
   :header-rows: 1
   :widths: 14 24 12 25 25

   * - Clock
     - Functional frequency
     - Pin x (um)
     - Capacitance, SS and FF
     - Driver assumed
   * - ``clk``
     - 1.1 GHz (909 ps)
     - 195.90
     - 16.80 fF, 17.26 fF
     - ``BUFx8_ASAP7_75t_R``
   * - ``ring_clk``
     - 200 MHz (5 ns)
     - 10.14
     - 6.60 fF, 7.06 fF
     - ``BUFx8_ASAP7_75t_R``

The table below gives the insertion latency that the Liberty views carry
(rising edge, 10 ps input transition) and the mean register arrival that
``make s64-views`` reads from the layout with no driving cell on the clock,
as the views are written. Sign-off's mean register arrival of ``clk``,
which counts through the assumed driver, was 250.1 ps at SS and 152.6 ps
at FF in S08.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Clock
     - Corner
     - Views, shortest (ps)
     - Views, longest (ps)
     - Mean arrival (ps)
   * - ``clk``
     - SS
     - 212.1
     - 283.8
     - 224.0
   * - ``clk``
     - FF
     - 129.4
     - 168.4
     - 140.6
   * - ``ring_clk``
     - SS
     - 62.8
     - 75.7
     - 66.0
   * - ``ring_clk``
     - FF
     - 39.2
     - 49.1
     - 41.9

11.5 Port timing of the views
-----------------------------

The port budgets of section 6 apply unchanged. ``make s64-views`` times
the slow and fast models in the wrapper of section 10 and sets each port's
slack against the same port's slack on the final layout, timed as sign-off
times it (the port tables that the port check reads, function mode). The
results are listed below by interface, setup at SS and hold at FF, in ps
(S08). The difference is model minus layout, positive where the model is
more optimistic.

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 21 14 21

   * - Ports
     - Count
     - Setup, layout worst
     - Setup difference, median and range
     - Hold, layout worst
     - Hold difference, median and range
   * - Ingress inputs
     - 258
     - +36.5
     - +18.5 (+13.8 to +37.3)
     - +21.0
     - +14.2 (+6.5 to +17.7)
   * - ``sq_ready``
     - 1
     - +74.6
     - +1.4
     - +83.7
     - +0.7
   * - Issue outputs
     - 288
     - +50.5
     - +3.2 (-2.8 to +22.8)
     - +47.8
     - +1.2 (-6.7 to +6.3)
   * - ``crd_return``
     - 8
     - +247.3
     - +19.6 (+17.0 to +22.0)
     - +27.7
     - +13.6 (+12.6 to +15.7)
   * - Ring inputs
     - 65
     - +1,703.2
     - +7.7 (-19.6 to +9.1)
     - +21.4
     - +5.3 (+4.8 to +6.9)
   * - Ring outputs
     - 66
     - +2,075.0
     - +2.4 (-1.9 to +5.0)
     - +52.9
     - +3.5 (+1.8 to +8.3)
   * - Reset and scan inputs
     - 20
     - +11.7
     - +20.4 (+6.0 to +27.0)
     - +21.0
     - +13.2 (+5.6 to +17.0)
   * - ``scan_out``
     - 17
     - +132.0
     - +4.5 (-0.3 to +16.0)
     - +83.0
     - +1.5 (-2.3 to +5.9)

The inputs read better in the wrapper than on the layout, by about the
same medians as in 1.1 and for the cause given in section 10. One input
lies outside the rule of section 10. The model of ``sq_data[12]`` reads
37.3 ps more setup than the layout (+73.8 against +36.5 ps), 5.3 ps beyond
the 32 ps that the rule keeps.

The excess comes from the parasitics that the models were written from.
The views of 1.0 to 2.0 take the router's own extraction, while sign-off
and the port tables extract with OpenROAD from the same rules. The
router's extraction puts more of each net's capacitance to ground and less
into coupling, which the timer counts as load to ground as well. On most
nets it reads more load than sign-off (1.16 times at the median on the
layout of S08), but on 481 of 139,909 nets it reads less, and on 14 of
them less than 0.85 times.

``sq_data[12]`` runs over 1.06 kohm of wire from its pin to a repair
buffer (``BUFx2``), which drives 17.7 fF of wire to a hold buffer near the
port flop. On that second net (``net12281``) the router's extraction finds
no coupling capacitance, where sign-off finds 2.53 fF. The path is listed
below at SS, timed as sign-off times it, once on each extraction.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Router's extraction (views)
     - Sign-off's extraction
   * - Load of the repair buffer
     - 14.8 fF
     - 17.7 fF
   * - Edge at the hold buffer
     - 124 ps
     - 149 ps
   * - Pin to port flop
     - 146.8 ps
     - 164.4 ps
   * - Setup slack of ``sq_data[12]``
     - +53.6 ps
     - +36.5 ps
   * - Slow model of 2.0 less this slack
     - +20.3 ps
     - +37.3 ps

The extraction thus accounts for 17.1 ps, and the remaining +20.3 ps is
about the offset that every input shares (median +18.5 ps). The next
ingress inputs by difference, ``sq_data[70]``, ``sq_data[72]`` and
``sq_data[216]`` (+24.0, +23.6 and +22.4 ps), drive pin nets that the
router's extraction reads at 0.80, 0.77 and 0.82 times sign-off's load.
``flow/spef_compare.py`` lists such nets from the two SPEF files of a
layout.

Release 2.0 is issued with these views, and they stay as built. A parent
that does not derate its clock tree keeps 38 ps of setup on the ingress
inputs against the derivative's models, which covers ``sq_data[12]``, and
32 ps on the other inputs. The hold rule of 20 ps holds, since no input
differs by more than 17.7 ps, and with the minimum delay of 0 the fast
model shows at least 26.7 ps of hold at every input
(``ring_in_data[60]``). Models of the layout of S08 written from
sign-off's extraction, as the grade's are (section 12.6), read
``sq_data[12]`` 19.4 ps better than the layout, the ingress inputs 16.2 to
20.4 ps better, and no input more than 21.0 ps better at setup or 18.7 ps
at hold. They were built to check the cause and are not issued. The most
pessimistic port is ``ring_out_ready``, whose model reads 19.6 ps less
setup than the layout, with over 1.6 ns left on both. ``ring_in_data[62]``
has no arc, as in 1.1. No port arc starts or ends at a macro, so these
figures are not estimates.

11.6 Hand-off views
-------------------

``make s64-views`` writes the views of section 10 from the port hold
database into ``build/dispatcher_s64/port_hold/views/``, each timing model
and each constraint file in a session of its own, and the reports of
section 11.5 into ``build/dispatcher_s64/port_hold/reports/``. It needs
the database that ``make s64-layout`` builds and adds no layout step of
its own. The files are listed below with their sizes on S08.

.. list-table::
   :header-rows: 1
   :widths: 32 14 54

   * - File
     - Size
     - Content, where it differs from section 10
   * - ``dispatcher.gds``
     - 245.2 MB
     -
   * - ``dispatcher.lef``
     - 118 kB
     -
   * - ``dispatcher_slow.lib``
     - 1.94 MB
     -
   * - ``dispatcher_fast.lib``
     - 1.92 MB
     -
   * - ``dispatcher.spef``
     - 211.4 MB
     -
   * - ``dispatcher.v``
     - 18.4 MB
     - Without tap and fill cells
   * - ``dispatcher_physical.v``
     - 70.5 MB
     -
   * - ``dispatcher_func.sdc``
     - 439 kB
     - With the fanout limit of 63 loads
   * - ``dispatcher_shift.sdc``
     - 439 kB
     - With the fanout limit of 63 loads
   * - ``views_compare_slow.txt``, ``views_compare_fast.txt``
     - 38 kB each
     - Port slack of each model in the wrapper
   * - ``ports_func_SS.txt``, ``ports_func_FF.txt``
     - 27 kB each
     - Port slack of the final layout in function mode, on its own
       extraction (``final.spef``, 279.8 MB)
   * - ``views_against_layout.txt``
     - 2 kB
     - The comparison of section 11.5

The fanout limit stands in each constraint file as ``set_max_fanout 63``
on the design, as the derivative's sign-off reads it in both modes. The
logic netlist leaves out the tap and fill cells by their masters' names,
since they have no Liberty view. The views of 1.0 and 1.1 are built as
they were issued, and their netlist still holds these cells.

12 Speed grade at 1.2 GHz
=========================

12.1 Design
-----------

``dispatcher_s64_g12`` is the 64-slot derivative closed with ``clk`` at
833 ps (specification, section 19). It replaces release 2.0 in the parent
without other change: outline, signal pins, bump plan, feed points,
ports, protocols, modes and function are those of 2.0, so section 11
holds for the grade except where this section differs.
``scripts/check_pins.py`` holds the grade's die, signal pins and feed
points to 2.0's (``make g12-checks``).

Units that the grade changes enter by its own file list, and none changes
what is seen at a port in any cycle. The clock tree is built of SLVT
buffers with leaves of at most 24 flops, so the insertion delay is
shorter than 2.0's, and the ``ring_clk`` flops are SDFHx4 LVT (run record
"R14 Grade at 1.2 GHz: trial of 2.0 at 833 ps and fixes at the causes").
``make g12-views`` builds the grade's hand-off views (section 12.7).

The figures of sections 12.4 to 12.8 that rest on the grade's layout come
from the sign-off of record S10 (run record "S10 Sign-off of record of the
1.2 GHz grade, empty clone", commit 3dd7331), whose layout was built
identically at commit 9252f36, and from the views that ``make g12-views``
wrote from that layout.

12.2 Port budgets at both grades
--------------------------------

The budgets keep the share of the period that the specification gives,
since the fetch unit and the engines run on the same clock at the same
grade. A parent whose wires to the fetch unit or the engines do not
shorten with the clock has less time at 1.2 GHz, so the wires and the far
unit's logic must be checked against the figures below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Budget outside the block
     - 2.0, 909 ps
     - Grade, 833 ps
     - Share
   * - Ingress inputs and ``sq_ready``
     - 590 ps
     - 542 ps
     - 65%
   * - Issue outputs and credit inputs
     - 410 ps
     - 376 ps
     - 45.1%
   * - ``rst_n``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 454.5 ps
     - 416.5 ps
     - 50%
   * - Ring port, ``ring_rst_n``, chain 16 (``ring_clk``)
     - 2,500 ps
     - 2,500 ps
     - 50%
   * - Crossings and asynchronous inputs, bound
     - 909 ps
     - 833 ps
     - one period

All budgets count from the mean ``clk`` or ``ring_clk`` arrival at the
block's registers, as in section 5.

12.3 Time base
--------------

The time base still ticks every 16 ``clk`` cycles, which is 13.33 ns at
the grade against 14.54 ns at 1.1 GHz. A deadline budget programmed in
ticks is therefore 8.3% shorter in time. A parent that keeps its budgets
in ns must multiply each budget word by 1.2/1.1 when it moves a part to
the grade.

12.4 Power and feed points
--------------------------

The grade keeps the bump plan and feed points of 2.0 (section 11.3).
``make g12-layout`` writes the feed points from the grade's final DEF into
``signoff/power_sources_g12.toml``, and ``make g12-checks`` holds them to
2.0's 312 points on ``VDD`` and 328 on ``VSS``. The bumps must land on
these places at either grade.

The block and the parent share 2% of static drop on each rail. The grade's
block limit is 1.9% on each rail, so the parent keeps at least 0.1%. The
drop of the grade is computed with the macro power of the specification
at 1.2 GHz (3.28, 2.19, 1.31 and 1.64 mW). The power and drop of both
grades are listed below. They rest on the typical-only SRAM models and are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 2.0 (S08)
     - Grade (S10)
   * - Power at TT on the sustained workload
     - 272.4 mW
     - 306.4 mW, 234.6 mW of it in the macros
   * - Current on each rail at 0.7 V
     - 389 mA
     - 438 mA
   * - Block limit of static drop
     - 2%
     - 1.9%
   * - Static drop on ``VDD``
     - 1.94% (13.5 mV)
     - 1.898% (13.29 mV)
   * - Static drop on ``VSS``
     - 1.33%
     - 1.44% (10.1 mV)
   * - Left for the parent, ``VDD`` and ``VSS``
     - 0.06% and 0.67%
     - 0.10% and 0.56%

The grade's worst ``VDD`` point lies at the rail of the class 3 level 7
heap macro, (294.0, 16.1) um, and its worst ``VSS`` point at the class 1
level 5 heap macro, (294.0, 166.4) um.

12.5 Clocks
-----------

The clock pins, modes and frequencies are those of section 11.4 but for
``clk``, which runs at 1.2 GHz (833 ps). The grade's tree is built of SLVT
buffers. Its clock pin carries about half the capacitance of 2.0's, and
its insertion delay is shorter. The table below gives the clock pin
capacitance and the insertion latency that the grade's Liberty views carry
(rising edge, 10 ps input transition), and the mean register arrival that
``make g12-views`` reads from the layout with no driving cell on the
clock. The port tables, which time the layout as sign-off does, put the
mean register arrival of ``clk`` through the assumed driver at 229.0 ps at
SS and 150.4 ps at FF.

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 20 20 20

   * - Clock
     - Corner
     - Pin capacitance
     - Views, shortest (ps)
     - Views, longest (ps)
     - Mean arrival (ps)
   * - ``clk``
     - SS
     - 8.86 fF
     - 206.0
     - 261.3
     - 215.6
   * - ``clk``
     - FF
     - 9.36 fF
     - 135.4
     - 172.6
     - 145.0
   * - ``ring_clk``
     - SS
     - 7.10 fF
     - 64.9
     - 74.5
     - 67.7
   * - ``ring_clk``
     - FF
     - 7.59 fF
     - 43.7
     - 51.2
     - 46.2

12.6 Port timing of the views
-----------------------------

The grade's budgets are those of section 12.2. ``make g12-views`` times
the slow and fast models in the wrapper of section 10 and sets each
port's slack against the same port's slack on the final layout, as
section 11.5 does for 2.0. The wrapper takes the periods, uncertainties
and budgets from the function mode's view constraints, so it times each
grade at its own clock. The grade's views are written from sign-off's
extraction (section 11.5), which the layout's port tables also read. The
results on the layout of S10 are listed below by interface, setup at SS
and hold at FF, in ps. The difference is model minus layout, positive
where the model is more optimistic.

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 21 14 21

   * - Ports
     - Count
     - Setup, layout worst
     - Setup difference, median and range
     - Hold, layout worst
     - Hold difference, median and range
   * - Ingress inputs
     - 258
     - +15.2
     - +17.0 (+11.5 to +17.2)
     - +22.8
     - +11.9 (+11.7 to +16.2)
   * - ``sq_ready``
     - 1
     - +78.7
     - +4.2
     - +71.6
     - +0.3
   * - Issue outputs
     - 288
     - +49.1
     - +8.2 (+1.7 to +13.8)
     - +49.9
     - +2.5 (-1.2 to +5.7)
   * - ``crd_return``
     - 8
     - +163.3
     - +15.7 (+6.9 to +17.3)
     - +26.0
     - +13.6 (+11.7 to +18.3)
   * - Ring inputs
     - 65
     - +1,428.9
     - +7.3 (-10.6 to +7.7)
     - +21.4
     - +4.8 (+4.3 to +5.9)
   * - Ring outputs
     - 66
     - +2,147.6
     - +2.8 (+1.7 to +7.1)
     - +30.7
     - +1.2 (+0.6 to +3.1)
   * - Reset and scan inputs
     - 20
     - +9.6
     - +14.4 (+5.8 to +17.2)
     - +24.3
     - +15.0 (+4.9 to +20.9)
   * - ``scan_out``
     - 17
     - +96.6
     - +6.7 (+3.7 to +9.0)
     - +50.0
     - +1.9 (+0.7 to +2.9)

No input reads more than 17.3 ps better at setup in the grade's models
(``crd_return[6]``), and no ingress input more than 17.2 ps, so the excess
of ``sq_data[12]`` in 2.0 does not recur. Written from the router's
extraction, as 2.0's views are, the layout of S09 gave ingress inputs up
to 22.9 ps better in the model (``sq_data[55]``), again on pin nets that
the router's extraction reads at 0.80 to 0.87 times sign-off's load, and
``crd_return`` up to 27.5 ps. That comparison was not repeated on the
layout of S10. The one model that reads more than 2 ps worse than the
layout is that of ``ring_out_ready``, by 10.6 ps of setup with over 1.4 ns
left on both.

At hold, the inputs with the longest pin nets read the largest
differences. ``scan_in[11]``, whose pin carries 28.9 fF in the fast model
against 2.4 fF at the median input, differs by 20.9 ps, and
``scan_in[7]`` (20.9 fF) and ``crd_return[2]`` (15.4 fF) by 18.3 ps. Each
of the six inputs above 15 fF differs by at least 14.1 ps. The model lumps
that wire into the pin, while sign-off drives the wire itself and finds a
slow edge at its far end. On the layout of S09 that edge was 126 ps at FF
at the first buffer of ``crd_return[5]``, whose pin then carried 26.1 fF.

No input differs by more than 17.3 ps at setup or 20.9 ps at hold. A
parent that does not derate its clock tree therefore keeps 20 ps of setup
and 22 ps of hold on every input against the grade's models, as on the
layout of S09. With the minimum delay of 0, the fast model shows at least
26.3 ps of hold at every input (``ring_in_data[56]``), so the hold rule
leaves the parent 4.3 ps of its own. The outputs read at most 13.8 ps
better at setup and 5.7 ps at hold. ``scan_en`` reads +26.4 ps of setup in
the slow model and +9.6 ps on the layout, where the layout of S09 missed
by 7.1 ps (specification, section 19.5). ``ring_in_data[62]`` has no arc,
as in 2.0. No port arc starts or ends at a macro, so these figures are not
estimates.

12.7 Hand-off views
-------------------

``make g12-views`` writes the views of section 10 from the grade's port
hold database into ``build/dispatcher_s64_g12/port_hold/views/``, with the
grade's constraints, and the reports of section 12.6 into
``build/dispatcher_s64_g12/port_hold/reports/``. It needs the database
that ``make g12-layout`` builds and adds no layout step of its own. The
files are listed below with their sizes on the layout of S10.

.. list-table::
   :header-rows: 1
   :widths: 32 14 54

   * - File
     - Size
     - Content, where it differs from section 11.6
   * - ``dispatcher.gds``
     - 253.2 MB
     -
   * - ``dispatcher.lef``
     - 118 kB
     -
   * - ``dispatcher_slow.lib``
     - 1.92 MB
     -
   * - ``dispatcher_fast.lib``
     - 1.91 MB
     -
   * - ``dispatcher.spef``
     - 294.5 MB
     - Sign-off's extraction, the file ``final.spef`` of the reports
   * - ``dispatcher.v``
     - 20.5 MB
     -
   * - ``dispatcher_physical.v``
     - 68.0 MB
     -
   * - ``dispatcher_func.sdc``
     - 474 kB
     - Budgets and bounds at 833 ps
   * - ``dispatcher_shift.sdc``
     - 474 kB
     - Bounds at 833 ps
   * - ``views_compare_slow.txt``, ``views_compare_fast.txt``
     - 38 kB each
     -
   * - ``ports_func_SS.txt``, ``ports_func_FF.txt``
     - 27 kB each
     -
   * - ``views_against_layout.txt``
     - 2 kB
     - The comparison of section 12.6

The cell and the libraries keep 2.0's names (``dispatcher``,
``dispatcher_slow``, ``dispatcher_fast``), so a parent reads the views of
one grade or the other, never both.

12.8 Choosing between 2.0 and the grade
---------------------------------------

The clock of the local memory decides the grade. A part with DDR5-4400
runs ``clk`` at 1.1 GHz and takes release 2.0, and a part with DDR5-4800
runs it at 1.2 GHz and takes the grade. The grade was timed only at
833 ps, and 2.0 only at 909 ps.

Die, signal pins, bump plan, feed points, ports, protocols, modes and
function are the same at both grades, so the choice is a swap of the
views with no change to the parent's floorplan, routing or bumps. The
parent must still make the changes listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - 2.0
     - Grade
   * - Views folder
     - ``build/dispatcher_s64/port_hold/views/``
     - ``build/dispatcher_s64_g12/port_hold/views/``
   * - Budgets outside the block
     - section 6
     - section 12.2, 34 to 48 ps shorter on ``clk`` ports
   * - Budget table of the time base
     - as programmed for 14.54 ns ticks
     - each word 1.2/1.1 times, for 13.33 ns ticks (section 12.3)
   * - ``clk`` pin capacitance at SS, mean arrival without driver
     - 16.80 fF, 224.0 ps
     - 8.86 fF, 215.6 ps
   * - Margins against the models, setup and hold on inputs
     - 38 ps on ingress and 32 ps on the other inputs, 20 ps
     - 20 ps, 22 ps
   * - Static drop left for the parent on ``VDD``
     - 0.06%
     - 0.10%
   * - Power at TT on the workload (estimate)
     - 272.4 mW
     - 306.4 mW

The parent's clock tree must bring its port registers to the grade's mean
arrival, since the port budgets count from it. The budgets keep their
share of the period, so the fetch unit and the engines, which change
grade with the block, meet them if their own port timing scales with the
clock. Wires of the parent that do not scale must be checked against the
grade's figures.
