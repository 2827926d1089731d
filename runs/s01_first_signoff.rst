=======================================
S01 First whole sign-off of the layout
=======================================

The routed and filled layout of commit 2198ef5 (R06) was given to the whole
sign-off command in both modes at the SS, TT and FF corners. It took 35
minutes on six cores. The verdict was SIGNOFF FAIL, with 25 checks passed,
four failed and five not applicable.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, size, structure
     - pass
   * - equiv, rtl, crossings
     - pass
   * - placement, macros, grid, routing, lvs
     - pass
   * - parasitics, corners, slack, clocks, electrical, sdc, constrained, exceptions
     - pass
   * - power, goals
     - pass
   * - gatesim
     - fail, 0 of 22 runs
   * - ir
     - fail, 8.30% on VDD and 9.27% on VSS against 2%
   * - drc
     - fail, two rules that stock blocks do not break
   * - record
     - error, no recorded row yet

The main figures of the run follow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack (worst mode and corner)
     - +16.9 ps, func at SS, heap level-5 read data
   * - Hold slack
     - +8.9 ps, func at FF, ``ring_in_data[3]`` into its port flop
   * - Clock skew, latency, slew
     - 20.1 ps, 249 ps at SS, 30.1 ps
   * - Synthesized cells
     - 81,786
   * - Core area
     - 66,658 um2
   * - Power (TT, workload)
     - 263.9 mW, 215.3 mW of it in the macros (estimate)
   * - Throughput figures
     - 2.0 and 2.0 cycles per descriptor

Gate-level simulation failed every run on one error, the same in the
synthesized and the final netlist::

   ERROR ring_stale: cycle 4: frame 56bef78226cfe252 on ring_out with no frame outstanding

The runs start from random state or all ones, so the ring port's output
flops can hold a valid frame until the ``ring_clk`` reset synchronizer has
passed the reset in, three ``ring_clk`` edges after the pin falls. The bench
judged ``ring_out`` from the first cycle. It now judges the ring outputs only
after the reset has been held for eight ``ring_clk`` cycles, which the
specification's rule allows (a port's behaviour counts once its reset has
acted). Sign-off's gate-level check then passed all 22 runs on the same
synthesized and final netlists (commit 87bcafb, ``--only gatesim``, 266 s).

The drop is worst at the level-7 heap macros at the east end of both rows::

   fail drop/VDD: 8.3009 % (at most 2), 58.1 mV at u_batch_order.g_class[1].u_heap.g_level[7]...u_macro (278.878, 211.224)
   fail drop/VSS: 9.2703 % (at most 2), 64.9 mV at u_batch_order.g_class[3].u_heap.g_level[7]...u_macro (278.878, 16.08)

The power is 2.3 times the plan's estimate of 115 mW. Sign-off adds each
macro's own Liberty power to the specification's figure for it, so a
``fakeregfile_64x64`` draws about 6.0 mW against the 1.5 mW taken in the
plan, and the twelve heap macros alone draw 72 mW. Standard cells drop at
most about 18 mV, so the grid to the macros' pins carries most of the drop.
The power grid work that follows is recorded in R07.

The deck found two rules that stock blocks do not break::

   fail rule/M6.W.2: 478 of 'Max. vertical width of M6 : 640nm' at (61.86, 91.26) ...
   fail rule/V7.M7.EN.1: 55 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (45.85, 128.28) ...

The deck ran on 143 of the die's 713 windows, and 83,823 markers of 14
rules that stock blocks break too were not judged.

Four mutants of 30 and 2 of 20 in control logic survived, within the bars:
a redundant heap read select, bit 22 of a forwarding entry of a level-7
heap macro, bit 22 of a status counter (four million events), and the shift
of a queued append.
