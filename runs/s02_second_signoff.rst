=================================================
S02 Whole sign-off after the power-grid rework
=================================================

The layout of commit ec76d9e (R07: the denser M8 and M9 mesh, M5 strap
pairs over every macro, capped via stacks and alternating pads) was given to
the whole sign-off command with ``--record`` from a clean clone of that
commit, in both modes at the SS, TT and FF corners, in 37 minutes on six
cores. All 28 checks that apply passed but one: the record check failed
because the pending list still carried its row, and nothing failed under it::

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row dispatcher:record: remove the row
           note: 15 figures were written to runs/signoff.csv, not compared

The recorded figures were committed as ``runs/signoff.csv`` and the row was
removed. The table compares the main figures with S01.

.. list-table::
   :header-rows: 1

   * - Figure
     - S01 (2198ef5)
     - S02 (ec76d9e)
   * - Verdict
     - FAIL: gatesim, ir, drc, record
     - FAIL: record (stale pending row)
   * - Setup slack (ps)
     - +16.9
     - +6.0 (level-7 heap read data, func, SS)
   * - Hold slack (ps)
     - +8.9
     - +10.7
   * - Static drop VDD / VSS
     - 8.30% / 9.27%
     - 1.76% / 1.39%
   * - DRC rules beyond a stock block's
     - 2 (533 markers)
     - 0
   * - Gate-level runs passed
     - 0 of 22
     - 22 of 22
   * - Power at TT (estimate)
     - 263.9 mW
     - 263.1 mW
   * - Clock skew, latency, slew
     - 20.1 ps, 249 ps, 30.1 ps
     - 20.5 ps, 251 ps, 29.0 ps
   * - Utilization (cells, taps and macros)
     - 65.5%
     - 65.5%
   * - Wire length
     - 1,084,400 um
     - 1,066,686 um

The worst drop is now a clock leaf buffer in the south-east corner of the
east strip (12.3 mV, 1.7 mV under the limit), and the worst setup end a
level-7 heap macro's read data into its forwarding compare. Both rest on the
typical-only macro views and are estimates.

Not judged by the command, and not run here: the DRC deck covered 143 of the
die's 713 windows, and 82,086 markers of 15 rules that stock blocks break
too were left out. The bench of this run had eleven runs; the twelfth
(``test=heap``, commit fbfc110) passed bench, coverage, gate-level and mutant
checks in a partial run on the same netlists (29 of 30 mutants and 18 of 20
in control logic caught).
