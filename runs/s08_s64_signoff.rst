=================================================================
S08 Sign-off of record of the 64-slot derivative, empty checkout
=================================================================

Commit 3b4900d was cloned into an empty folder with an empty build folder,
and ``make signoff-s64 S64_SIGNOFF_FLAGS=--record`` was run alone on the
machine. It built the derivative's bench, the layout with the input hold
rounds (eight threads), ran ``make s64-checks``, and then the whole
sign-off of ``signoff/dispatcher_s64.toml`` at four threads. It wrote the
derivative's rows of ``runs/signoff.csv``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 244 s
   PASS  coverage     3 of 3 items passed, 338 s
   PASS  equiv        6 of 6 items passed, 474 s
   PASS  rtl          6 of 6 items passed, 833 s
   PASS  crossings    5 of 5 items passed, 2075 s
   PASS  gatesim      24 of 24 items passed, 2152 s
   PASS  slack        36 of 36 items passed, 2691 s
   PASS  drc          3 of 3 items passed, 4078 s
   PASS  mutants      2 of 2 items passed, 4309 s
   PASS  ir           2 of 2 items passed, 4458 s
   PASS  routing      6 of 6 items passed, 4984 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS dispatcher_s64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff-s64: 5007 s, peak memory in use 24.18 GB

The whole target took 7,043 s (1 hour 57 minutes): 34 minutes for the
bench, layout and own checks, and 83 minutes for the sign-off. The
sampler of the make target read the machine's memory in use every five
seconds. It was 1.8 GB at the start of the sign-off, stayed above 20 GB
from the 8th minute to the 82nd, and peaked at 24.18 GB of 47 GB in the
55th minute. ``signoff/pending`` was empty.

The final DEF of this build has the same MD5 sum as the kept layout of
R13 (4e13a155a895903d9ff8ebec4cddb1f4), so the layout figures of R13 hold
for it.

1 Figures
=========

The main figures of the run are listed below. Paths through a macro, the
power and the drop rest on the typical-only SRAM models and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 36 26 38

   * - Figure
     - S08
     - S07
   * - Setup, SS, functional
     - +11.7 ps
     - +6.1 ps
   * - Setup, SS, shift
     - +428.4 ps
     - +440.7 ps
   * - Hold, FF (both modes)
     - +10.8 ps
     - +12.2 ps
   * - Hold, SS (both modes)
     - +32.6 ps
     - +35.5 ps
   * - Output setup (SS) and hold (FF)
     - +50.5 ps, +47.8 ps
     - +76.9 ps, +46.6 ps
   * - Port skew, ``clk`` at SS
     - 14.1 ps of 45.5
     - 10.1 ps of 45.5
   * - Fanout, slew, capacitance at SS
     - 63 of 63, 274 of 320 ps, 14.6 of 23.0 fF
     - 63 of 63, 282 of 320 ps, 14.3 of 23.0 fF
   * - Throughput
     - 2.0 and 2.0 cycles per descriptor
     - 2.0 and 2.0
   * - Coverage
     - 99.3% of lines, 99.2% of branches
     - 99.3%, 99.2%
   * - Mutants
     - 28 of 30, control 20 of 20
     - 28 of 30, control 19 of 20
   * - Cells, buffers and ties aside
     - 110,084 (see below)
     - 110,084
   * - Cell area
     - 20,074 um2
     - 20,009 um2
   * - Wire length
     - 1,338,490 um
     - 1,346,867 um
   * - Static IR drop
     - 1.94% VDD, 1.33% VSS
     - 1.96% VDD, 1.50% VSS
   * - Power at TT
     - 272.4 mW
     - 272.1 mW
   * - DRC
     - 0 beyond a stock block's, 154 of 768 windows
     - the same
   * - LVS, routing
     - clean, 0 opens, 0 shorts
     - the same

The cell count without buffers and ties is sign-off's ``logic_cells``.
The figure first recorded here, 110,080, was wrong. 2.0 rebuilt from an
empty clone of commit a8bb835 gives this run's final DEF to the MD5 sum,
and ``signoff run --only size`` on its synthesized netlist reads 110,084,
as in S07.

The worst setup end is again the scan enable of a ring port register
(``scan_en`` to ``u_ring_unit.in_data_reg[58]``). The worst hold at FF is
a head buffer's deadline shift along a scan chain in class 1. The largest
drop, 1.94% of VDD (13.5 mV), lies at the macro clock buffer of the class
1 level 7 heap macro at (298.6, 210.9) um, in the east heap column.

Global route left 89 tracks of overflow after repair, named by cause in
R13, section 5. The detailed router and the router's ECO stage left no
marker.

2 Worst paths by group
======================

Short excerpts of the sign-off's timing reports follow (ns)::

   setup/func/SS    0.011697  scan_en to u_ring_unit.in_data_reg[58]$_DFF_P_/SE
   setup/shift/SS   0.42841   u_ring_unit.u_request_fifo.word[2][43] to u_ring_unit.g_node[0].u_node.pending
   hold/func/SS     0.032613  u_time_base.class_time[48] to u_ring_unit.u_config_regs.g_margin[2].value[0]/SI
   hold/func/FF     0.010757  u_batch_order.g_class[1].u_buffer.deadline[2][17] to ...deadline[3][16]/SI
   hold/shift/FF    0.010757  the same path
   output_setup/func/SS  0.050455  u_issue_unit.iss_data[205] to iss_data[205]
   output_hold/func/FF   0.04779   u_issue_unit.iss_valid to iss_valid

The project's port check timed every port as sign-off times them, on the
final extraction, one mode and corner a session. The worst two ports of
each interface after the input hold rounds are listed below in ps::

   hold func FF:  Ingress in 21.0 sq_data[195]; Credit in 27.7 crd_return[1];
                  Ring in 21.4 ring_in_data[60]; Reset and scan in 21.0 scan_in[3]
   hold shift FF: Reset and scan in 21.3 ring_rst_n
   setup func SS: Ingress in 36.5 sq_data[12]; Ingress ready 74.6 sq_ready;
                  Issue out 50.5 iss_data[205]; Credit in 247.3 crd_return[0];
                  Reset and scan in 11.7 scan_en
   setup shift SS: Reset and scan in 4703.0 ring_rst_n (4710.7 before the rounds)
   PASS: input hold at FF at least 15.0 ps in both modes, setup by interface
         within 18.2 ps of the start (0 failures)

3 Project's own checks
======================

``make s64-checks`` passed in the same target::

   PASS: every routed check passes or is pending
   PASS: floorplan and scan targets met     (62.0 % at the start, 65.1 % placed, 17 chains)
   PASS: input hold at FF at least 15.0 ps in both modes, setup by interface within 18.2 ps of the start
   PASS: every instance approved, SLVT 8.3 %
   PASS: every chain shifts with the netlist's length and polarity
   PASS: rtl / synthesized / final netlist   (four-state reset check)
   equivalence check: PASS               (synthesized and final netlists against the RTL)

4 Mutants
=========

The draw caught 28 of 30 mutants and 20 of 20 in control logic. Mutant
105, the append queue shift into entry 2, was caught by the append queue
phase that opens the derivative's ``test=credits`` (testbench description,
section 6.4). The survivors are 1, the level 6 insert read of the class 0
heap, and 32, the asked flag of entry 0 of the class 2 head buffer, both
argued equivalent in the testbench's description. Mutants 17, 29 and 30
were set aside by the sign-off's own rule.

5 Not run or not met
====================

* The release run of 2.0 followed on this build (release record).
* The sign-off's DRC deck ran on 154 of the 768 windows.
* Survivors 1 and 32 are argued equivalent, not proved.
* The cover point of four queued appends runs only in the RTL builds of
  the derivative's bench script, not in the sign-off's bench, which
  simulates a netlist form without the RTL's names.
* The hand-off views were built from this build afterwards by ``make
  s64-views`` (about two minutes); they are not part of the target.
