=========================================================
S10 Sign-off of record of the 1.2 GHz grade, empty clone
=========================================================

Commit 3dd7331 was cloned into an empty folder with an empty build
folder, and ``make signoff-g12 G12_SIGNOFF_FLAGS=--record`` was run on the
machine with nothing else of the project running during the sign-off. It
built the grade's bench, the layout with the input hold round at eight
threads, ran the own checks of ``make g12-checks`` to the end, and then
the whole sign-off of ``signoff/dispatcher_s64_g12.toml`` at four
threads. It wrote the grade's rows of ``runs/signoff.csv``::

   PASS  bench        16 of 16 items passed, 142 s
   PASS  coverage     3 of 3 items passed, 286 s
   PASS  lvs          7 of 7 items passed, 500 s
   PASS  rtl          6 of 6 items passed, 698 s
   PASS  slack        36 of 36 items passed, 1488 s
   PASS  gatesim      24 of 24 items passed, 1640 s
   PASS  power        4 of 4 items passed, 1890 s
   PASS  ir           2 of 2 items passed, 3346 s
   PASS  drc          3 of 3 items passed, 3365 s
   PASS  routing      6 of 6 items passed, 3699 s
   PASS  mutants      2 of 2 items passed, 3960 s
   SIGNOFF PASS dispatcher_s64_g12: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   signoff-g12: 3977 s, peak memory in use 26.88 GB

The whole target took 5,563 s (93 minutes): 26 minutes for the bench,
layout and own checks, and 66 minutes for the sign-off. The sampler of
the make target read 3.3 GB in use at the start of the sign-off and
26.88 GB of 47 GB at its peak. The own checks all passed, so the target
ended with status 0.

``signoff/pending`` was empty. The clone has no locked files beside it,
so the lock check was not applicable there. In the working tree the lock
check fails on the two bench files that gained the stimulus of the
testbench description, section 7 (``tb/dispatcher_env.sv`` and
``tb/dispatcher_tb_pkg.sv``, 2 of 17 locked files), until the locked copy
is renewed from the project's ``tb/``.

The final DEF has the MD5 sum 158e81c2bac181fb344496a80e9f0db6, the same
as the layout of commit 9252f36 in the working tree (run record "R17 Scan
enable and input hold of the 1.2 GHz grade"), so R17's figures of that
layout hold for S10. Power, the drop and every path through a macro rest
on the typical-only SRAM models and are estimates.

An earlier attempt from commit 12436cc, which carried the M6 straps of
R16, was stopped after the router's ECO stage read -5.4 ps on
``scan_en`` (run record "R16 Drop margin of the 1.2 GHz grade", section
7).

1 Worst paths by group
----------------------

Short excerpts of the sign-off's timing reports follow (ps).

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Group
     - Slack
     - Worst path
   * - setup, func, SS
     - +9.6
     - ``scan_en`` to the enable of ``u_batch_order.g_class[0].u_heap.g_level[3].g_flop.u_level.entry[6][18]``
   * - setup, func, SS, ``ring_clk`` branch
     - +12.4
     - ``scan_en`` to the enable of ``u_ring_unit.ring_out_data[21]``
   * - setup, func, SS, other than ``scan_en``
     - +15.2
     - ``sq_data[194]`` to ``u_ingress.port_data[194]``
   * - hold, func, SS
     - +29.6
     - ``u_batch_order.g_class[2].u_heap.g_level[1].g_flop.u_level.entry[1][2]`` to heap stage 2
   * - hold, func, FF
     - +9.5
     - ``u_descriptor_store.g_bank[4].u_bank.wdata_q[165]`` to ``wdata_q[168]``
   * - setup, shift, SS
     - +411.3
     - ``u_ring_unit.u_request_fifo.word[3][43]`` to the first ring node

No ``scan_en`` end misses. By distance from the pin
(``flow/enable_slack.py``), the worst ends read +14.7 ps within 50 um,
+9.6 ps at 300 to 350 um and +17.3 ps at 450 to 500 um, where S09 read
+4.1, -7.1 and -2.5 ps.

The three timers on this layout read the ``scan_en`` paths as follows
(ps).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Timer
     - ``clk`` branch
     - ``ring_clk`` branch
     - Difference to sign-off
   * - Flow, router's ECO stage
     - at least +15.4
     - +16.1
     - 3.7 to 5.8
   * - Class script, ECO stage DEF
     - +15.1
     - +13.3
     - 0.9 to 5.5
   * - Own port timing, final layout
     - +9.6
     - +12.4
     - 0
   * - Sign-off
     - +9.6
     - +12.4
     -

2 Ports by interface
--------------------

The own port check times the final layout as sign-off does, one mode and
corner a session. Worst slack by interface after the input hold round
(ps) is given below.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Interface
     - Setup, func SS
     - Hold, func FF
     - Setup, shift SS
     - Hold, shift FF
   * - Ingress in
     - +15.2
     - +22.8
     - +4,723.2
     - +23.5
   * - Ingress ready
     - +78.7
     - +71.6
     - +4,788.7
     - +70.9
   * - Issue out
     - +49.1
     - +49.9
     - +4,593.2
     - +49.3
   * - Credit in
     - +163.3
     - +26.0
     - +4,705.2
     - +26.7
   * - Ring in
     - +1,428.9
     - +21.4
     - +3,928.9
     - +21.4
   * - Ring out
     - +2,147.6
     - +30.7
     - +4,647.6
     - +30.7
   * - Reset and scan in
     - +9.6 (``scan_en``)
     - +24.3
     - +4,702.4
     - +24.3
   * - Scan out
     - +96.6
     - +50.0
     - +4,681.2
     - +50.0

The hold round repaired 61 input ends with 58 buffers, 54 of them SLVT
BUFx2, and resized 3. No interface lost more than 0.7 ps of setup
against its start (bound 16.7 ps), and ``scan_in[16]`` lost 0.6 ps.

3 Layout
--------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - S09
     - S10
   * - Router's ECO stage WNS, TNS, hold
     - -1.6 ps, -59.6 ps, +9.6 ps
     - +15.4 ps, 0, +9.7 ps
   * - Flops moved to LVT in the router's ECO stage
     - 8,140
     - 8,652
   * - LVT flops in all, leakage of the flops at TT
     - 8,790, 0.029 mW
     - 9,302, 0.030 mW
   * - Leakage of the block at TT (sign-off's power)
     - 4.836 mW
     - 4.810 mW
   * - Global route overflow before and after repair
     - 75 and 35
     - 76 and 55
   * - Router markers
     - 0
     - 0
   * - Cell area, utilization routed
     - 22,424 um2, 68.3%
     - 22,356 um2, 68.2%
   * - Cell list, SLVT share (own script)
     - 0 outside, 11.0%
     - 0 outside, 10.3%
   * - Static drop, worst point (sign-off)
     - VDD 1.90% (13.30 mV), VSS 1.44%
     - VDD 1.898% (13.29 mV) at the class 3 level 7 heap macro (294.0,
       16.1) um, VSS 1.44% (10.10 mV) at the class 1 level 5 heap macro
   * - Power at TT on the workload
     - 306.8 mW
     - 306.4 mW, 225.5 mW of it the cells and the macros' Liberty power
   * - Synthesized cells, logic cells (sign-off)
     - 120,203 and 120,005
     - 120,203 and 120,005
   * - DRC deck
     - 0 markers beyond the 15 stock rules
     - 0 markers beyond the 15 stock rules (113,097 in them), 154 of
       768 windows
   * - Wire length
     - 1.431 m
     - 1.432 m

The flops moved to LVT grew by 512 against S09, because the scan enables
are judged 12 ps harder (R17), and leak 2.56 nW each at TT against
0.27 nW at RVT. The block's leakage at TT fell by 0.026 mW, since the
rest of the layout changed too.

4 Mutants and coverage
----------------------

The mutant check caught 29 of 30 mutants over all modules (96.7%, at
least 85%) and 17 of 20 in control logic (85%, at least 70%), on the
same draw as S09. The stimulus added to the bench (testbench
description, section 7) caught survivors 1, 9, 11, 16 and 32. Survivor
31, in the tail compare of slot 63, is out of reach of any input: its
compare differs from the RTL's only for two deadlines exactly 2^23
apart, which one batch never holds, as ``make g12-proof-slot`` proves
and fails to prove without that assumption. The control survivors 92,
103 and 105 remain; 103 and 105 are argued out of reach in the testbench
description, and for 92 no stimulus was found. Line coverage was 99.7%
and branch coverage 98.8%.

5 Own checks
------------

Floorplan and scan targets, the route check (+15.4 ps, no marker), the
port check, the cell list, the scan shift of all 17 chains (1,984 shift
cycles), the four-state reset check on the RTL and both netlists, the
equivalence of the synthesized and the final netlist with the RTL, and
the pins and feed points against 2.0's passed.

6 Not run or not met
--------------------

* The static drop on ``VDD`` is 1.898% against the limit of 1.9%, with
  0.01 mV of margin. The M6 straps of R16 read 1.71% on another layout
  but were not kept (R16, section 7); the aim of 1.85% is not met.
* The lock check was not applicable in the clone; in the working tree it
  fails on the two changed bench files.
* The DRC deck ran on 154 of the die's 768 windows.
* The tree's root was sized down by repair; it was not held.
* No parent has placed, routed or timed the grade's views.
