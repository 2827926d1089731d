=============================================
S04 Sign-off of record from an empty checkout
=============================================

Commit b2b59c8 was cloned into an empty folder with an empty build folder,
and ``make signoff SIGNOFF_FLAGS="--release --record -j 8"`` rebuilt the
cell list, synthesis, layout, ECO, GDS, views and pictures, then ran the
project's own checks. All passed. The command refused the flags at its
last step, because a release compares figures with the record and cannot
write it in the same run::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The same build was then given to ``signoff run signoff/dispatcher.toml
--record -j 8``, the last line of the make target with ``--record`` alone.
It took 26 minutes on eight cores, in both modes at the SS, TT and FF
corners::

   PASS  mutants      2 of 2 items passed, 1304 s
   PASS  ir           2 of 2 items passed, 998 s
   PASS  drc          3 of 3 items passed, 1439 s
   SIGNOFF PASS dispatcher: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks of the same build::

   PASS: every instance approved, SLVT 12.1 %
   PASS: floorplan and scan targets met
   PASS: every routed check passes or is pending
   eqcheck_job: PASS                      (synthesized and routed netlists)
   PASS: every chain shifts with the netlist's length and polarity
   PASS: rtl / synthesized / final netlist   (four-state reset check)

``signoff/pending`` is empty. The figures against S03 are given below.
Setup and hold are the sign-off's worst slacks; drop, power and every path
through a macro are estimates on the typical-only macro views.

.. list-table::
   :header-rows: 1

   * - Figure
     - S03 (c3582bc)
     - S04 (b2b59c8)
   * - Setup slack
     - +6.0 ps
     - +31.2 ps
   * - Hold slack
     - +10.7 ps
     - +6.2 ps
   * - Synthesized cells
     - 81,786
     - 82,305
   * - Die
     - 303.21 x 227.34 um, computed
     - 303.21 x 227.34 um, frozen
   * - Cell area
     - 15,545 um2
     - 15,605 um2
   * - Static drop VDD / VSS
     - 1.76% / 1.39%
     - 1.74% / 1.40%
   * - Power at TT
     - 263.1 mW
     - 263.9 mW
   * - Mutants caught (all / control)
     - 29 of 30 / 18 of 20
     - 29 of 30 / 19 of 20
   * - ``scan_out`` after reset
     - unknown (pending)
     - known (PASS)

Worst slack by group, from the sign-off timing of mode ``func`` (setup at
SS, hold at FF, in ps). Port paths are judged against the specification's
budgets.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup
     - Hold
     - Worst setup end
   * - Ingress in / out
     - +59.1 / +123.2
     - +6.2 / +63.5
     - ``sq_data[13]`` into ``u_ingress.port_data[13]``
   * - Issue out, credit in
     - +100.8, +240.4
     - +51.0, +25.9
     - ``iss_data[247]``
   * - Ring in / out
     - +1,863.5 / +2,150.4
     - +7.1 / +50.8
     - ``ring_out_ready``
   * - Macro read
     - +31.2
     - +163.6
     - class 3 heap level-6 read data into the level-6 read address
   * - Into macro
     - +57.2
     - +13.1
     - class 2 heap level-4 read address into the level-5 macro
   * - Flop to flop
     - +42.9
     - +10.9
     - class 3 heap level-4 address into the level-5 forwarding flag
   * - Crossings (max delay)
     - +233.0
     - +19.3
     - response FIFO write pointer into its word

The worst path is a heap level's macro read data through the child
compare into the next read address, as in S03. It is limited by the
macro's read time on the typical-only view with the 10% derate, the macro
clock pin's later arrival than the flops', and about twenty logic levels
of the 24-bit compare and select. The repair margins of R08 raised its
slack from +6.0 to +31.2 ps without changing the uncertainty or derates.

What the command did not judge, and what was not run:

- The DRC deck covered 143 of the die's 713 windows, and 79,993 markers of
  15 rules that stock blocks break too were left out.
- The macros have no layout and were taken as their LEF pins in DRC and
  LVS. The kit has no LVS deck and no antenna rules.
- Mutant survivors 1 (an unused heap read, argued equivalent in the bench's
  README) and 103 (the shift of a fourth queued append, not reached) stay
  listed. Survivor 93 was killed by the counter presets.
- The global route leaves 40 single-track overflows after repair (R09);
  the detailed route has no marker.
- The release run (``--release``) was not run on this commit.

Stage times on eight threads from the empty checkout: cell list and
synthesis 10 s, floorplan, grid and scan swap 4 s, global placement 14 s,
scan stitch 4 s, detailed placement 13 s, clock tree 47 s, global route
50 s, detailed route 27 s, ECO 16 s, finishing 3 s, GDS merge 102 s,
views 31 s, pictures 12 s, own checks and equivalence about 2 minutes,
7 minutes 35 seconds in all; then the sign-off, 26 minutes.
