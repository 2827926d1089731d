====================================
R06 First full pass to GDS with make
====================================

The RTL of commit b10b989 (81,820 cells, 20,073 registers, 16 open
slots) was built by ``make final views`` from
synthesis to the merged GDS, with the settings of R03 to R05. The stages
ran in about four minutes from floorplan to finishing on eight threads, and
the GDS merge in two and a half.

Three defects of the flow itself showed on the way and were mended first:

- The core came out 0.54 um shorter than with the trial netlist, and
  ``place_macro``, which puts the M4 pins on their tracks, lifted the north
  row 12 nm past the core's top edge. The route check counted 10 illegal
  macros. The north row now hangs one M4 pitch below the top.
- Moving only the top heap macro down broke the 80 nm gap to the one below
  (two M4 spacing markers), which is why the whole row moves.
- Four macro clock pins (25 fF each) on one leaf of the register tree
  gave 17 flop clock pins a slew of 373 ps at SS against 320. Each macro now
  has a leaf buffer of its own, beside its pins, driven from the net above
  the nearest flop leaf.

Sign-off's slack and electrical checks on the layout with those fixes
passed every slack item (setup +2.8 ps, hold +10.9 ps) and failed one
electrical item::

   fail port_buffers: 2 ports meet logic with no buffer or pad between: ring_in_valid, ring_out_ready

Both inputs feed gates of the ring port's handshake. The detailed placement
stage now puts a buffer behind every input that meets logic rather than a
flop or a clock gate, and marks it dont-touch, which every later stage
sets again, since DEF does not keep it. Without that mark the placement
repair had taken both buffers out again and the item still failed.
``scan_en`` is left out there, because the clock tree stage rebuilds its
tree from the pin. The results of the pass with those buffers follow.
Slacks are in ps, on the timer's own extraction once routed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Setup TNS
     - Hold WNS
     - Overflow
     - Markers
     - Cell area (um2)
   * - Placement, ideal clocks
     - -149.5
     - -888
     -
     -
     -
     - 14,284
   * - Clock tree and repair
     - -44.5
     - -93,509
     - +10.0
     -
     -
     - 15,352
   * - Global route and repair
     - +7.5
     - 0
     - +10.1
     - 123
     -
     -
   * - Detailed route
     - +12.1
     - 0
     - +8.5
     -
     - 0
     - 15,537
   * - ECO (nothing left to mend)
     - +12.1
     - 0
     - +8.5 (FF)
     -
     - 0
     - 15,537

After the tree the worst ends were scan enables of the heap flops at the
east end, behind long repeater chains on the placement's wire estimate.
On global routes they met. After the ECO the worst setup end is a heap
level-1 flop to the heap root (+12.1 ps at SS), and the worst hold end a
ring port flop (+8.5 ps at FF).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 298.89 x 223.02 um, 66,658 um2
   * - Utilization after the ECO (cells and macros)
     - 65.1 %
   * - ``clk`` tree, SS
     - 257 to 273 ps insertion, 16 ps skew at the flops
   * - ``ring_clk`` tree, SS
     - 97 to 100 ps insertion, 2.6 ps skew
   * - Wire length
     - 1,084,384 um
   * - Hold at SS and FF
     - +36.4 and +8.5 ps
   * - Fillers and taps
     - every row filled, taps kept

The macros get their clock from leaf buffers of their own beside their
pins. Repair moved those branches for the heap paths that start at a
macro, so the latest macro clock pin sees 313 ps at SS, 40 ps after the
latest flop. No macro is on a port path, so the port-register skew limit
does not bind them.

Sign-off's slack and electrical checks on this layout, with their own
extraction, both modes and all three corners, then passed::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   figures: period_ns=0.909 setup_slack_ns=0.016921 hold_slack_ns=0.008925

Their paths through the macros rest on the macros' typical views, so they
are estimates. Not run here: the other sign-off checks, DRC and LVS on the
GDS among them, and static IR drop with the bump feed points. The global
route still overflows by one track on about 120 gcell edges over the macro
rows (R03).
