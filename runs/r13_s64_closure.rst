==========================================================================
R13 Derivative closure: placement repair, input hold, store and ring pins
==========================================================================

The derivative's layout of R12 and S07 left five items open: placed timing
before the clock trees, the input hold of ``ring_rst_n``, the overflow of
the store's row read, the overflow column at the ring box and the
remaining overflow. Each was taken at its cause on the frozen outline. All
layout runs used eight threads and the flow's own timer at SS with scan
flops, clock gates, 5% OCV and the uncertainty of the constraints. Paths
through a macro rest on the typical-only SRAM models and are estimates.

The kept layout is that of commit 184bd77, built by ``make s64-layout``
and checked by ``make s64-checks`` and ``make s64-table-paths`` in a clean
working tree. Trial layouts were built the same way from the states named
in each section.

1 Placement repair before legalization
--------------------------------------

The kept layout of R12 placed at -121.7 ps on a heap level 7 to level 6
write path. Its last two cells were x1 inverters, ``rebuffer9070`` and
``rebuffer9073``, 71 and 107.5 ps. Placement repair had sized them for
short wires, on the global placement before legalization.

The global placer puts cells in the heap and link channels, which have no
standard-cell rows (specification, section 12.2). In the R12 layout 315
cells lay there after global placement. The heap channel runs from x 274.7
to 289.8 um, and the rows start at x 298.24 um. Legalization then moved
them about 24 um to the nearest rows, for example ``_179817_`` from x
275.25 to 298.35 um, and the wires that repair had sized for became 24 um
longer. Placement blockages over the areas without rows were tried first
(14 blockages). The placer did not honour them, 235 cells still lay off
the rows, and placed slack was -115.6 ps.

The derivative's placement stage now legalizes before placement repair
(``legalize_before_repair`` in ``flow/settings_s64.tcl``, 0 for 1.0 and
1.1), so that repair sizes for the wires that the layout keeps. Placed
timing is compared below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Placed figure
     - R12 kept layout
     - Legalized first
   * - WNS, group ``clk`` (ps)
     - -121.7
     - -32.1
   * - TNS (ps)
     - -55,240
     - -61,333
   * - ``scan_en`` to the ring flops (ps)
     - +191.2
     - +188.5

The worst placed path is now ``scan_en`` to the scan enable of a heap
stage's count register, within 45 ps (5% of the period). ``scan_en`` to
the ring flops lost 2.7 ps. The total negative slack rose by 11%, spread
over 5,064 ends that repair does not reach.

The table's steps at placement and on the routed layout
(``make s64-table-paths``) are listed below, against R12's trial
placement. The one-cycle loop (arrival, compare, hit reduction, free
count) met at placement with at least 1.6 ps. Two steps that are not part
of the loop, a slot's own due compare and the close limit broadcast,
placed 9 and 18 ps worse than on the trial placement. Both met by more
than 100 ps once routed and repaired.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Step
     - R12 trial, placed (ps)
     - Kept, placed (ps)
     - Kept, routed (ps)
   * - ``arrival_to_slots``
     - 77.8
     - 36.6
     - 235.4
   * - ``arrival_to_counts``
     - 6.4
     - 28.5
     - 147.2
   * - ``arrival_to_append``
     - 3.6
     - 1.6
     - 216.6
   * - ``slots_to_slots``
     - -14.2
     - -23.6
     - 102.5
   * - ``slots_to_counts``
     - 6.8
     - 38.8
     - 167.3
   * - ``counts_to_slots``
     - 100.1
     - 98.1
     - 184.3
   * - ``config_to_slots``
     - -6.8
     - -24.8
     - 132.9
   * - ``slots_to_arbiter``
     - 108.2
     - 82.6
     - 241.0
   * - ``arbiter_to_slots``
     - 257.9
     - 165.4
     - 343.2

The routed figures are those of the router's ECO stage, with propagated
clocks and extracted wires. The routed step of ``make s64-table-paths``
did not run in R12: it estimated global-route parasitics on a DEF without
a global route. It now extracts the routed wires (commit 184bd77).

2 Input hold of ``ring_rst_n``
------------------------------

``make signoff-s64`` stopped in S07 at the port check, because the input
hold rounds cost ``ring_rst_n`` 25.0 ps of shift-mode setup at SS against
the bound of 18.2 ps. On the S07 layout the port was already behind three
hold buffers of the flow (``BUFx2_ASAP7_75t_R``) and held 18.2 ps at FF,
2.8 ps short of the round's 21 ps. Its first flop is the ring reset
synchronizer's first stage, clocked 7.8 ps later than the reference
register of the port budget. Round 1 added a fourth ``BUFx2_ASAP7_75t_R``
for 11.7 ps, four times the shortfall.

The rounds now resize a lone hold buffer when a larger one covers a small
shortfall: an end whose net has one hold buffer as its driver, short by no
more than a trim cell's extra delay, gets that buffer replaced
(``hold_trim_cells`` in ``flow/settings_s64.tcl``: ``BUFx5_ASAP7_75t_R``
for up to 2.1 ps and ``BUFx4_ASAP7_75t_R`` for up to 4.5 ps, empty for
1.1). The extra delays were measured by port timing on the S07 extraction,
resizing the last flow buffer of ``ring_rst_n``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Last buffer of ``ring_rst_n``
     - Hold, func FF (ps)
     - Setup, shift SS (ps)
   * - ``BUFx2_ASAP7_75t_R`` (flow)
     - 18.2
     - 4711.8
   * - ``BUFx5_ASAP7_75t_R``
     - 20.3
     - 4709.1
   * - ``BUFx4_ASAP7_75t_R``
     - 22.7
     - 4703.1
   * - ``BUFx2_ASAP7_75t_R`` added (S07 round 1)
     - 29.4
     - 4686.8

On the kept layout the flow left ``ring_rst_n`` behind two hold buffers at
10.0 ps, 11.0 ps short, beyond the trim cells. Round 1 added one
``BUFx2_ASAP7_75t_R`` (``eco1_hold67``), which gave 21.3 ps and cost 7.7
ps of setup. The round resized 65 hold buffers and added 148 for 205
input ends, and round 2 added one. The port check of ``make s64-checks``
passed::

   hold shift FF, worst port slack by interface (ps):
     Reset and scan in      10.0 ring_rst_n             21.3 ring_rst_n
   setup shift SS, worst port slack by interface (ps):
     Reset and scan in    4710.7 scan_in[16]          4703.0 ring_rst_n
   PASS: input hold at FF at least 15.0 ps in both modes, setup by
   interface within 18.2 ps of the start (0 failures)

The trim was not tried on the S07 layout in a full run, so how it would
have changed that layout's 25.0 ps was not measured.

3 Store row read merged bank by bank
------------------------------------

The store unit with the row read merged bank by bank was built as the
derivative's own unit (commit 08d78f7). Ports, register stages and the
issue latency are those of 1.0. In each row the westmost bank's selected
capture starts a bus, and each bank further east merges its own capture
into it (OR2, OA21, OA21, OAI21, then the row register). The nets between
the hops are kept, since synthesis otherwise rebuilt the tree (110,333
cells without them, 110,934 with). The bench passed 12 of 12 runs, the
equivalence check proved its synthesized netlist equal to its RTL, and
``signoff run --only lock,design,bench`` passed, with 2.0 cycles per
descriptor.

It was judged at global route on the frozen outline against the same flow
with the 1.0 store (legalization before repair, ring pins as in R12).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Global route
     - 1.0 store
     - Merged bank by bank
   * - Placed WNS (ps)
     - -32.1
     - -55.1
   * - Overflow before repair
     - 110
     - 55
   * - Overflow after repair
     - 89
     - 64
   * - WNS after repair (ps)
     - -22.0
     - -31.9
   * - TNS after repair (ps)
     - -5,267
     - -10,171

It removed 55 of the tracks before repair and 25 after, but lost 9.9 ps
of worst slack and doubled the total negative slack at global route, so
it was not adopted (commit dde6af3). The derivative keeps the store of
1.0, and its store tracks stay as a note of the global route (section 5).
With the ring pins of section 4 as well, it gave 22 and 36 tracks, but
-45.8 ps and -45,508 ps at global route, with 96 store ends failing on
``scan_en`` to the row and read registers.

4 Ring pins
-----------

The column of overflow at x 29.4 um, the west edge of the ring box, holds
the ring unit's nets from its pins west of the box. The pins were spread
along the south edge from x 10 um, and the box starts at x 26 um. The
pins' west end became a setting (``ring_pin_from``, commit c1b31ed), and a
layout with the pins from the box's west edge (28.16 um) was built to the
router's ECO stage.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Pins from 10 um (kept)
     - Pins from 28.16 um
   * - Placed WNS (ps)
     - -32.1
     - -93.9
   * - Overflow before and after repair
     - 110, 89
     - 69, 49
   * - Global route WNS, ``scan_en`` and ``clk`` (ps)
     - -22.0, -17.1
     - -36.2, -41.9
   * - Router's ECO stage, ``scan_en`` and ``clk`` (ps)
     - +15.5, +12.1
     - -2.0, +0.7

The column went, and 40 tracks with it, but placement changed along with
the pins: a slot's due compare placed at -93.9 ps, beyond the 45 ps of
section 1, and the router's ECO stage ended 12 to 17 ps worse. The pins
stay from 10 um, and the column stays a note of the global route. The
router closes it without a marker.

5 Overflow of the kept layout
-----------------------------

``make s64-overflow`` names each overflow after repair::

   # 87 entries, 89 tracks of overflow
   total   25  over u_descriptor_store     nets of u_descriptor_store
   total   24  over rows                   nets of u_ring_unit
   total   24  over rows                   nets of u_descriptor_store
   total    6  over margin                 nets of u_descriptor_store
   total    4  over rows                   nets of u_batch_order
   total    3  over u_batch_order          nets of u_batch_order
   total    2  over u_link_manager         nets of u_batch_order
   total    1  over u_descriptor_store     nets of u_batch_order

* 55 tracks serve the store's row read, over and between the south row's
  macros at x 150 to 233 um and along the core margin below them: the row
  read merge of R09 (section 3).
* 24 tracks lie in the column at x 28 to 29.4 um, y 4 to 33 um, at the
  ring box's west edge (section 4).
* 10 tracks of heap and issue nets over the class 3 heap macros at the
  east edge and the link macros.

All are single tracks but two. The detailed router and the router's ECO
stage left no marker.

6 Kept layout
-------------

The flow's figures at both corners are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - DRC
   * - Placement
     - -32.1
     - -61,333
     - 
     - 
   * - Global route, after repair
     - -22.0
     - -5,267
     - +10.0
     - 
   * - Detailed route
     - -14.5
     - -161
     - +7.4
     - 0
   * - Router's ECO stage
     - +12.1
     - 0
     - +7.7
     - 0

``make s64-checks`` passed on it: routed checks, floorplan and scan
targets (62.0% at the start, 65.1% placed, 17 chains), the cell list
(SLVT 8.3% of 136,353 cells), the port targets, the scan shift of every
chain, the reset check on the RTL and both netlists, and the equivalence
of the synthesized and final netlists with the RTL.

7 Releases 1.0 and 1.1 rebuilt
------------------------------

The derivative's closure changed files that 1.0 and 1.1 share:
``flow/settings.tcl``, ``flow/detail_place.tcl``, ``flow/floorplan.tcl``,
``eco/eco1.tcl`` and ``eco/settings.tcl``. Each new setting has a default
that keeps the 1.x flow as it was. Commit 184bd77 was cloned into an empty
folder and ``make final``, ``make -j 2 eco1`` and ``make eco1-final`` were
run on eight threads. The MD5 sums below equal those of S06 and R12.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - File
     - MD5
   * - ``build/dispatcher/synth/dispatcher.v``
     - 1d688e8fb8138479eed0e3d78cca6c06
   * - ``build/dispatcher/flow/9_routed.def``
     - 4d99dea88a0566d764d63f584cb639ca
   * - ``build/dispatcher/flow/10_eco.def``
     - 152d803fd83a7678057a887a0aa50d86
   * - ``build/dispatcher/final/dispatcher.def``
     - 1fb84fe008dac2d569989bd7fb313473
   * - ``build/dispatcher_eco1/flow/10_eco.def``
     - b54ce4825bbee02ea353d0cd1a295d42
   * - ``build/dispatcher_eco1/final/dispatcher.def``
     - 6195af92aa54e6b13c15dcb9a0fa33be

The whole sign-offs of 1.0 and 1.1 were not run again on the rebuilt
databases.

8 Not run or not met
--------------------

* The store with the row read merged bank by bank lost timing at global
  route and was not adopted. 55 store tracks remain.
* The ring pins from the box's west edge removed the column but lost
  placed timing. 24 tracks remain there.
* The trim of a lone hold buffer was not exercised on ``ring_rst_n`` of
  the kept layout, whose shortfall was larger than the trim cells cover.

The routed table figures of this record counted no wire delay, since the
extraction was not handed to the timer. R14, section 7, gives 2.0's
figures with the wires.
