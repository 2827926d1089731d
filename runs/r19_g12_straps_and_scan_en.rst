==================================================
R19 Drop straps and the scan_en tree of the grade
==================================================

Run record "R16 Drop margin of the 1.2 GHz grade", section 7, left one
question open: the grade's M6 straps over the two level 7 heap macros
bring the sign-off's ``VDD`` drop from 1.898% to 1.71%, but the one full
attempt that carried them (commit 12436cc) read -5.4 ps at the router's
ECO stage on ``scan_en``, where the layout without them (S10) read
+15.4 ps, and whether the straps or the router's spread caused it was
not settled. This record answers it with seven layouts of the grade and
two more ECO stages, all at eight threads on the grade's synthesized
netlist of S10, each in a build folder of its own.

The trial options are in commit c074767 (off by default; with them off
the grade's ``10_eco.def`` was byte for byte S10's, MD5
644ae620211999456893dd2a56f48ec3) and were taken out again in 2d614c2,
so the flow of main is that of S10. Slack figures are the flow's own
timer at SS on its extraction (function mode, ps), as the ECO stage
reports them; sign-off read 3.7 to 5.8 ps less on these paths (run record
"R17 Scan enable and input hold of the 1.2 GHz grade", section 3). Paths
through a macro rest on the typical-only SRAM models and are estimates.

1 Layouts
---------

Every layout shares S10's floorplan, placement and clock tree except
where the grid differs (the straps change ``2_pdn.def`` and so the MD5 of
every later DEF, while the cells' places stay those of S10, as R16 found)
or where a tree option acts from the clock tree stage on (x6, x7). The
columns give the worst ``clk`` group setup after the repair on global
routes, before the ECO stage's repair, and after it, the ECO stage's total
negative slack, the flops that the stage moved to LVT, and the global
route's overflow after repair.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 10 10 12 9 9

   * - Run
     - Grid and tree
     - Global route
     - ECO, before
     - ECO, after
     - TNS
     - LVT flops
     - Overflow
   * - S10
     - No straps; tree of S10
     - -17.0
     - -14.9
     - +15.4
     - 0
     - 8,652
     - 55
   * - x1
     - Straps; tree of S10
     - -56.0
     - -75.2
     - -5.4
     - -398.6
     - 13,641
     - 64
   * - x2
     - Straps; whole tree held at the ECO stage
     - -56.0
     - -75.2
     - -5.8
     - -651.0
     - 13,641
     - 64
   * - x3
     - Straps; whole tree held from global route on
     - -70.9
     - -46.9
     - -23.9
     - -20,210.5
     - 18,436
     - 67
   * - x4
     - Straps; tree above the leaves routed on M5 to M7
     - -42.2
     - -28.4
     - -2.9
     - -30.2
     - 14,400
     - 80
   * - x5
     - No straps; tree above the leaves routed on M5 to M7
     - -43.3
     - -25.6
     - -7.5
     - -1,043.2
     - 15,849
     - 62
   * - x6
     - Straps; as x4, with a repeater every 80 um on the spread tree's
       long edges, the tree held through the clock tree stage's repair
     - -55.1
     - -30.9
     - -5.9
     - -1,857.0
     - 13,115
     - 99
   * - x7
     - As x6, a repeater every 50 um
     - -104.7
     - -115.9
     - -65.1
     - -126,166.7
     - 13,379
     - 95

x1 repeats the attempt at 12436cc to the digit. Its worst end before the
ECO stage's repair is a descriptor store path (``sel_capture[3]`` to
``row_q[0][227]``), which the stage mends; after it, the worst end of
every layout is a scan enable, ``carried_entry[22]`` of class 0 heap
stage 7 in x1 to x5 and class 1 heap ends in x6 and x7. Hold at FF stayed
between +5.1 and +9.6 ps in all.

Two further ECO stages were run on x4's routed design with the routed
repair's extra rounds (``-more_rounds``, and with ``-all_gains`` as well).
Both ended at -2.9 ps and -30.2 ps of TNS, as x4. In the first, the
fourth round was undone for too little gain, and new ways for eight late
nets that went round were undone for the same reason.

2 Cause
-------

The end ``carried_entry[22]`` lies at (246, 225) um, 403 um from the pin
of ``scan_en`` at (66, 2) um by Manhattan distance. With the port budget of
the specification's scan and reset class (half the period after the
reference register's clock) the tree has about 292 ps from the pin to the
enable's setup there.

The flow's timer on its own extraction, run again on both final layouts
for this one end, reads:

* S10: +27.0 ps. The root (BUFx6f), eleven repair cells (ten inverters
  and a buffer), with no node of the planned tree left on the path, and
  the leaf: 264 ps from the pin to the enable.
  Its first inverter, ``rebuffer5704``, was put in by the repair on global
  routes.
* x4: -2.9 ps. The root, twelve repair inverters and buffers of about
  15 ps each, lightly loaded (8 to 12 fF), node 334 of the planned tree,
  two inverters and the leaf: 295 ps from the pin to the enable. The chain is the one
  that the clock tree stage's repair built before routing (the same cell
  names in x1, x4 and x5), which the later repairs kept.

The clock tree stage's estimate before routing prices these long edges
high, so its repair strings an inverter every 25 to 30 um. In S10 the
repair on global routes rebuilt the start of that chain and dropped the
planned node from the path; in every other layout it kept the chain, and
no later stage shortens it (x8, x9). x5 shows the same miss without the
straps, on a routing of the trunk that differs from S10's. So the straps
do not cost this path directly: the margin of S10 on the far scan enables
came from the repair on global routes, and any change of routing (the
straps, a layer range, repeaters) draws again. Holding the tree from
repair (x2, x3) keeps the over-buffered chain and is worse. Repeaters
placed by the tree builder (x6, x7) were buffered anew by the repair on
global routes and raised the overflow.

3 Outcome
---------

The grade keeps S10's grid and tree. The ``VDD`` drop stays at 1.898%
(S10), within the limit of 1.9%, and the aim of 1.85% is not met: the only
grid change that reaches it (M6 straps, 1.71% in R16) moved the far scan
enables 3 to 65 ps short at the flow's ECO stage in six layouts, which
sign-off would read about 5 ps worse. What would lift that limit is a
tree whose far branches do not depend on the repair's draw: fewer stages
between the pin and the north-east heap flops, with the trunk's edges
buffered for routed wires rather than for the estimate before routing.
That was not built.

4 Not run
---------

* Sign-off, the drop and the own checks were not run on x1 to x7; their
  drop with the straps is R16's figure for that grid.
* The far flops' scan flop cell (SDFHx4 at LVT, 8 ps less enable setup
  than SDFHx1 at LVT) and a higher branching of the spread tree were not
  tried.
