============================================
S09 First full pass of the 1.2 GHz grade
============================================

The grade's first full pass ran from an empty clone of commit 34babc0 with
its own build folder, alone on the machine: ``make g12-bench g12-layout``
(17 scan chains, clock trees, routing, the input hold rounds, fill and
GDS), the own checks of ``make g12-checks``, then ``make g12-signoff-run
G12_SIGNOFF_FLAGS=--record`` at four threads. ``make signoff-g12`` stops
at the first own check that fails, and the port check failed, so the
remaining own checks and the sign-off were run by hand in the order of
the target, on the same build. Power, the drop and every path through a
macro rest on the typical-only SRAM models and are estimates.

A first attempt on commit 67b5258 ended in errors at every check that
reads the final netlist (``rtl``, ``structure``, ``crossings``,
``equiv``, ``power``, ``ir``, ``gatesim``): the planned ``scan_en`` trees
gave each net the name of its cell (``scan_en_clk_L0_0``), which the
netlist reader refuses. The nets now take the cell's name with ``_net``
(commit 34babc0), and the run was repeated from an empty clone. That
rename moved the router's ECO stage from +4.2 to -1.6 ps.

1 Verdict
---------

The sign-off ended **SIGNOFF FAIL**: 25 checks passed, ``slack`` and
``mutants`` failed, and lock, frozen, antenna, rebuilt, levels, faults and
record were not applicable (the clone has no locked files beside it, and
``--record`` wrote 15 figures to ``runs/signoff.csv`` without comparing
them). The lock check passed in the working tree of the same commit
(``signoff run --only lock,design,bench``). Its lines follow::

   FAIL  slack        35 of 36 items passed, 1549 s
   PASS  ir           2 of 2 items passed, 2249 s
   PASS  drc          3 of 3 items passed, 4186 s
   FAIL  mutants      1 of 2 items passed, 4553 s
   SIGNOFF FAIL dispatcher_s64_g12 (not signed off): 25 passed; failed: mutants, slack

The failing items are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Result
   * - ``slack``, setup/func/SS
     - -7.1 ps, ``scan_en`` to ``u_descriptor_store.g_bank[6].u_bank.wdata_q[217]`` SE;
       1,066 of 88,348 ends miss, by 2.504 ns in all
   * - ``mutants``, all
     - 80%, 24 of 30 caught (at least 85%); survivors 1, 9, 11, 16, 31
       and 32. Four lie in the grade's tree compares and carry-select sum
       (``rtl/g12/heap_stage.sv`` line 63, ``obt_slot.sv`` line 68 twice,
       ``open_batch_table.sv`` line 138), one in ``time_base.sv`` line 64
       and one in ``ring_unit.sv`` line 215 (a ring node's flush). The
       control set caught 17 of 20 (85%, passed), with survivors 92, 103
       and 105 in the heap stage and head buffer.

Every other check passed, among them ``ir`` at the grade's limit of 1.9%,
``power``, ``gatesim``, ``rtl``, ``equiv``, ``crossings``, ``electrical``
and ``lvs``.

2 Worst paths by group
----------------------

Short excerpts of the sign-off's timing reports follow (ns)::

   setup/func/SS   -0.007141  scan_en to u_descriptor_store.g_bank[6].u_bank.wdata_q[217]/SE
   setup/shift/SS   0.4059    u_ring_unit.u_request_fifo.word[3][43] to u_ring_unit.g_node[0].u_node.pending
   hold/func/SS     0.0303    u_ring_unit.u_config_regs.rsp_data[0] to ...g_margin[1].value[3]
   hold/func/FF     0.0098    u_link_manager.aq_desc[2] to u_link_manager.aq_entry[28]
   output_setup and output_hold passed in both modes

The setup miss is the ``clk`` branch of ``scan_en`` into the store banks
in the south-east, which the planned tree reaches through four four-way
levels above its leaves. It starts half a period after the mean ``clk``
arrival, and the store flops are clocked ahead of the mean. The router's
ECO stage of this layout read -1.6 ps, and the flow's port timing of the
final layout -7.1 ps for ``scan_en``, which agrees with sign-off.

3 Ports by interface
--------------------

The own port check times the final layout as sign-off does, one mode and
corner a session. Worst slack by interface after the input hold rounds
(ps):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Interface
     - Setup, func SS
     - Hold, func FF
     - Setup, shift SS
     - Hold, shift FF
   * - Ingress in
     - +10.1
     - +25.7
     - +4,719.1
     - +25.5
   * - Ingress ready
     - +70.8
     - +73.6
     - +4,779.7
     - +73.7
   * - Issue out
     - +47.9
     - +44.7
     - +4,590.8
     - +44.9
   * - Credit in
     - +114.8
     - +33.5
     - +4,657.9
     - +33.4
   * - Ring in
     - +1,416.0
     - +21.1
     - +3,916.0
     - +21.1
   * - Ring out
     - +2,126.8
     - +30.7
     - +4,626.8
     - +30.7
   * - Reset and scan in
     - -7.1 (``scan_en``)
     - +23.4
     - +4,697.9
     - +23.4
   * - Scan out
     - +75.7
     - +51.3
     - +4,659.1
     - +51.3

The hold rounds added 55 buffers and resized 7 in one round, for 62
input ends, most of them ring inputs, whose 2.5 ns budget leaves room.
``scan_in[16]`` got a BUFx2 for 7.7 ps of hold and lost 34.8 ps of its
shift setup (4,732.8 to 4,697.9 ps), 32.4 ps under its interface's start
against the bound of 16.7 ps (2% of the period). The check fails on it,
and on ``scan_en``'s negative setup, which its message calls an end not
reached.

4 Layout
--------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - S09
   * - Placed WNS, TNS (``scan_en`` untimed until its trees)
     - +37.5 ps, 0
   * - Router's ECO stage WNS, TNS, hold
     - -1.6 ps, -59.6 ps, +9.6 ps
   * - Flops moved to LVT in the router's ECO stage
     - 8,140
   * - Global route overflow before and after repair
     - 75 and 35 tracks (store row read nets over the south rows)
   * - Router markers
     - 0
   * - Cell area, utilization routed
     - 22,424 um2, 68.3%
   * - Synthesized cells, registers
     - 120,237, 28,051
   * - Cell list, SLVT share (own script)
     - 0 outside, SLVT 11.0%
   * - Static drop, worst point
     - VDD 1.90% (13.3 mV) at the class 3 level 7 heap macro's rail
       (294.0, 16.1) um; VSS 1.44% (10.1 mV) at the class 1 level 5 heap
       macro (294.0, 166.4) um
   * - Power at TT on the workload
     - 306.8 mW (2.0: 272.4 mW), 234.7 mW of it the macros' Liberty and specification figures
   * - Peak memory, time of the sign-off
     - 22.99 GB, 4,572 s at four threads (layout 15 minutes and own checks 14 minutes before it)

The drop sits at the south end of the east heap column, as R15's estimate
placed its worst points, and meets the grade's 1.9% with no margin.

5 Own checks
------------

Floorplan and scan targets, the route check, the cell list, the scan
shift of all 17 chains (1,984 shift cycles), the four-state reset check on
the RTL and both netlists, the equivalence of the synthesized and the
final netlist with the RTL, and the pins and feed points against 2.0's
passed. The route check failed on setup at the router's ECO stage
(-1.6 ps), and the port check on ``scan_in[16]``'s shift setup and on
``scan_en``. Each miss is a row of ``signoff/pending``.

6 Not run or not met
--------------------

* Setup in function mode misses by 7.1 ps on ``scan_en`` into the store
  banks.
* The locked bench catches 24 of 30 mutants of the grade's RTL. The new
  tree compares are not exercised on deadlines equal in their upper bits,
  which a bench script of the grade's own beside the locked bench must
  reach.
* The drop of ``VDD`` meets 1.9% with no margin.
* The hold round's buffer on ``scan_in[16]`` costs more shift setup than
  the port check allows. A lighter cell for small shortfalls was not
  tried.
* The DRC deck ran on 154 of the die's 768 windows, and found no marker beyond the 15 rules that stock blocks break.
