==========================================================
S07 First sign-off of the 64-slot derivative, and freeze
==========================================================

The derivative's layout of run record R12 (commit 7e2aca7, built in the
working tree by ``make s64-bench s64-layout`` on eight threads, not from an
empty checkout) was checked by ``make s64-checks`` and signed off by
``make s64-signoff-run S64_SIGNOFF_FLAGS="--record"``: the whole sign-off
of ``signoff/dispatcher_s64.toml`` at four threads, alone on the machine,
with every tool's time doubled by ``patience = 2``. It wrote the
derivative's rows of ``runs/signoff.csv``::

   PASS  bench        16 of 16 items passed, 252 s
   PASS  coverage     3 of 3 items passed, 383 s
   PASS  equiv        6 of 6 items passed, 472 s
   PASS  rtl          6 of 6 items passed, 1058 s
   PASS  gatesim      24 of 24 items passed, 3206 s
   PASS  slack        36 of 36 items passed, 3506 s
   PASS  ir           2 of 2 items passed, 6434 s
   PASS  drc          3 of 3 items passed, 7336 s
   PASS  mutants      2 of 2 items passed, 7606 s
   SIGNOFF PASS dispatcher_s64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff-s64: 7633 s, peak memory in use 23.88 GB

The run took 2 hours 7 minutes. The sampler of the make target read the
machine's memory in use every five seconds. It peaked at 23.88 GB of the
47 GB while the VSS drop analysis and the DRC windows ran, stayed above
20 GB from the 16th minute to the 124th, and was 6.3 GB at the start.

1 Figures
=========

The main figures of the run are listed below. Paths through a macro, the
power and the drop rest on the typical-only SRAM models and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Where
   * - Setup, SS, functional
     - +6.1 ps
     - ``scan_en`` to ``u_ring_unit.in_data_reg[13]`` SE
   * - Hold, FF
     - +12.2 ps
     - a store bank's read register along a scan chain
   * - Hold, SS
     - +35.5 ps
     - 
   * - Setup, SS, shift mode
     - +440.7 ps
     - 
   * - Output setup and hold
     - +76.9 ps (SS), +46.6 ps (FF)
     - ``iss_data[159]``, ``iss_valid``
   * - Clock latency and skew (``clk``, SS)
     - 257.6 ps, 23.8 ps
     - port skew 10.1 ps of 45.5
   * - Fanout, slew, capacitance
     - 63 of 63, 282 of 320 ps, 14.3 of 23.0 fF
     - no pin over
   * - Throughput
     - 2.0 and 2.0 cycles per descriptor
     - ``test=workload``
   * - Coverage
     - 99.3% of lines, 99.2% of branches
     - 
   * - Mutants
     - 28 of 30, control 19 of 20
     - survivors 1, 32 and 105
   * - Synthesized cells
     - 110,299 (110,084 without buffers and ties)
     - ceiling 220,000
   * - Cell area, placed cells
     - 20,009 um2, 135,316
     - utilization 65.4%
   * - Wire length, vias
     - 1,346,867 um, 1,529,938
     - M6 the longest layer
   * - Static IR drop
     - 1.96% VDD, 1.50% VSS
     - east heap column, at most 2%
   * - Power at TT
     - 272.1 mW
     - macros 215.2 mW of it
   * - DRC
     - 0 beyond a stock block's
     - 154 of 768 windows sampled
   * - LVS, routing
     - clean, 0 opens, 0 shorts
     - 

The worst setup end at sign-off is the scan enable of a ``ring_clk`` flop,
the path that the ring region of R12 was made for. The VDD drop of 1.96% is
the nearest figure to its limit. It lies at the macro clock buffer of the
class 0 level 7 heap macro, in the east heap column, where the plan puts
the densest current.

2 Project's own checks
======================

``make s64-checks`` ran the floorplan, route, port, cell list, scan,
reset and equivalence checks on the same build::

   PASS: floorplan and scan targets met     (placed and final, die 318.33 x 238.68 um)
   PASS: every routed check passes or is pending
   PASS: every instance approved, SLVT 9.7 %
   PASS: every chain shifts with the netlist's length and polarity  (24,971 flops, 1,791 shift cycles)
   PASS: rtl / synthesized / final netlist   (four-state reset check)
   equivalence check: PASS               (synthesized netlist against the RTL)
   equivalence check: PASS               (final netlist against the RTL, scan_en at 0)
   FAIL: Reset and scan in shift setup 4686.8 ps, more than 18.2 under 4711.8

The port check stopped ``make s64-checks`` on its setup part, so the
checks after it were run by hand with the same commands. Input hold at FF,
the derivative's target, was met on every input port in both modes. The
worst port slack by interface after the input hold rounds is listed below
in ps, worst port then next worst::

   hold func FF, worst port slack by interface (ps):
     Ingress in             20.8 sq_data[246]           21.6 sq_data[229]
     Credit in              16.0 crd_return[4]          26.4 crd_return[3]
     Ring in                 7.3 ring_in_data[26]       21.0 ring_in_data[40]
     Reset and scan in      10.2 scan_in[16]            22.0 scan_in[4]

Each row gives the value before the rounds and then after them. The least
input hold at FF after them is 21.0 ps in functional mode (21.0 in shift
mode), against 7.3 ps after the router's ECO stage. The setup part failed
on ``ring_rst_n`` in shift mode, which lost 25.0 ps of its 4,711.8 ps to
the hold buffers. The 18.2 ps bound is the one that release 1.1 set its
ECO, and it stays in ``signoff/pending`` with this figure.

3 Mutant survivors
==================

Three mutants of the draw survived, against one for release 1.1.

* Survivor 1, the level 6 insert read of the class 0 heap, is the one
  argued equivalent in the testbench's description.
* Survivor 32 inverts ``filled_asked[0]`` in the shift of the class 2 head
  buffer. It is not in the draw at 16 slots.
* Survivor 105 holds ``aq_pop`` at 0 in the shift of the append queue, the
  mutant that the last phase of ``test=credits`` was added for in 1.1. At
  64 slots that phase holds its credits 1,800 cycles, and a scratch probe
  saw four appends queued twice at seed 1, but the mutant still passed.

Both bars were met (85% and 70%). After the run the derivative's bench
was changed for the two new survivors (testbench description, sections 6.4
and 6.7). The sign-off of the mutant draw simulates a netlist form of the
RTL with random initial values, whose run of ``test=credits`` never
queued four appends at 64 slots. The last phase of that run now has two
more rounds at more than 16 slots, one of them with credits held 1,200
cycles, and survivor 32 is argued equivalent: no entry of any class waits
for its record in entry 0. ``signoff run signoff/dispatcher_s64.toml
--only bench,coverage,mutants -j 4`` on the same build then gave::

   PASS  bench        16 of 16 items passed, 147 s
   PASS  coverage     3 of 3 items passed, 151 s
   PASS  mutants      2 of 2 items passed, 567 s
         note: survivor 1 (all): rtl/deadline_heap.sv:152: ...
         note: survivor 32 (all): rtl/head_buffer.sv:141: ...

That is 28 of 30 and 20 of 20 in control logic, with survivor 105 caught.
The kill rests on the course of one run: of the further rounds tried, only
these reached four queued appends in the sign-off's form of the design.
The whole sign-off was not run again with this bench.

4 Freeze
========

The sign-off called for no change to the RTL. The derivative's RTL
(``rtl/s64/files.f`` at commit 7e2aca7) and outline are frozen with the
figures below, so that the outline can be locked as a goal.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Die width
     - 318.33 um
   * - Die height
     - 238.68 um
   * - Die area
     - 75,979.00 um2
   * - Core
     - 314.01 x 234.36 um, 73,591.38 um2
   * - Starting utilization
     - 62.03% (17,812 um2 of cells at scan-flop size, 27,834 um2 of macros)

5 Not run or not met
====================

* The sign-off ran on a build of the working tree. The empty-checkout
  form, ``make signoff-s64``, was not run.
* The sign-off's DRC deck ran on 154 of the 768 windows.
* The port check's setup bound of 1.1 on ``ring_rst_n`` in shift mode
  (pending row ``s64_port_setup``).
* The whole sign-off was not run again after the bench change for
  survivors 32 and 105; only bench, coverage and mutants were.
* Survivor 32 is argued equivalent, not proved.
* No cover point of four queued appends (testbench description, section
  6.4).
* Placed timing of the layout before the clock trees was -121.7 ps (R12).
