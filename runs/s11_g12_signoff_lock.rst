==========================================================
S11 Sign-off of the 1.2 GHz grade with the lock check
==========================================================

Commit 2d614c2 was cloned into an empty folder beside the locked files,
with an empty build folder, and ``make signoff-g12
G12_SIGNOFF_FLAGS=--record`` was run. The run repeats S10 ("S10 Sign-off
of record of the 1.2 GHz grade, empty clone") after the grade's bench
additions became patches of its own (``tb/g12``), so that the bench files
of ``tb/`` equal their locked copies. S10's clone had no locked files
beside it and its lock check was not applicable; here it ran and passed.
A local CI run (``.ci/run``, eight threads at most) shared the machine for
the first 41 minutes of the sign-off, so the time below is longer than
S10's and is not a figure of the sign-off alone.

The sign-off's summary lines::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 168 s
   PASS  coverage     3 of 3 items passed, 294 s
   PASS  slack        36 of 36 items passed, 2394 s
   PASS  ir           2 of 2 items passed, 2959 s
   PASS  mutants      2 of 2 items passed, 5126 s
   SIGNOFF PASS dispatcher_s64_g12: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff-g12: 5150 s, peak memory in use 28.45 GB

The whole target took 6,751 s. The own checks of ``make g12-checks`` all
passed (floorplan, route, ports, cell list with 10.3% SLVT, 17 scan
chains, reset, equivalence, the pins and feed points of 2.0).

The final DEF has the MD5 sum 158e81c2bac181fb344496a80e9f0db6, S10's, so
the layout, its paths, ports, overflow and drop are S10's, and the figures
that the run wrote to ``runs/signoff.csv`` equal S10's rows: setup +9.6 ps
and hold +9.5 ps, power 306.38 mW, ``VDD`` drop 1.8984% (13.3 mV at the
class 3 level 7 heap macro). Mutants: 29 of 30 over all modules (96.7%)
and 17 of 20 in control logic (85%), survivors 31, and 92, 103 and 105
in control logic, as in S10; the rule set aside 19, 29 and 30 and drew
others in their place. Power, the drop and every path through a macro
rest on the typical-only SRAM models and are estimates.

Not met: the aim of 1.85% on ``VDD`` (run record "R19 Drop straps and the
scan_en tree of the grade").
