==============================
S03 Whole sign-off: PASS
==============================

The layout of S02 was given to the whole sign-off command again from a clean
clone of commit c3582bc, which adds the recorded figures of S02, drops the
record check's pending row, and brings the twelfth bench run
(``test=heap``). The run took 35 minutes on eight cores, in both modes at
the SS, TT and FF corners::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dispatcher: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of S02: setup +6.0 ps, hold +10.7 ps, static drop
1.76% on VDD and 1.39% on VSS, 263.1 mW at TT, clock skew 20.5 ps, 81,786
synthesized cells, 65.5% utilization. Power, drop and every path through a
macro rest on the typical-only macro views and are estimates. The mutant
check caught all but survivors 1 and 93 of the draw (29 of 30, and 18 of 20
in control logic); survivor 103 was redrawn.

What the command does not judge, and what was not run:

- The DRC deck covered 143 of the die's 713 windows, and 82,086 markers of
  15 rules that stock blocks break too were left out.
- The layout was built by make in a working tree from these sources, with
  stages redone only where their inputs changed. ``make signoff`` from an
  empty checkout was not run in this session. A clean clone of commit
  0c5bde6 built the flow through detailed routing and ECO in CI's way and
  gave the same figures (setup +1.2 ps on the flow's own extraction, hold
  +10.6 ps at FF, 59 overflow tracks, no router marker), then proved the ECO
  netlist equal to the RTL and shifted patterns through all seventeen chains.
- The global route still leaves 59 single-track overflows over the macro
  rows, where M6 is the only horizontal signal layer; detailed routing closes
  on them without a marker (R03, R07).
- ``scan_out`` is unknown in functional mode after reset, since each chain
  ends on a data flop without reset. It stands in ``signoff/pending`` as a
  project item.
