===============================
Release 1.1
===============================

Release 1.1 is the layout of S06: the routed database of release 1.0 with
the ECO of run record R11, which puts hold buffers in front of the input
ends and splits the nets of more than 63 loads. Its RTL, constraints and
1.0 flow scripts are those of release 1.0, and ``make`` still rebuilds
release 1.0 unchanged. The bench of 1.1 adds one phase to the credits run
by the patch ``eco/bench_append_depth.patch``.

1 Release run
=============

The release run took the S06 build, made from the empty checkout of
commit ead53a3, with the tree at the release commit fefe25e, and ran
``signoff run signoff/dispatcher_eco1.toml --release -j 8``. It took 63
minutes on eight cores and compared every figure with the record that S06
wrote::

   PASS  frozen       7 of 7 items passed, 743 s
   PASS  slack        36 of 36 items passed, 1482 s
   PASS  ir           2 of 2 items passed, 3066 s
   PASS  drc          3 of 3 items passed, 3325 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dispatcher_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release commit differs from ead53a3 only in documents, run records,
the record of S06 and the two pictures, and none of them is an input of
the flow. This record and the README's version line were added in the
commit after it.

2 What was run and what was not
===============================

Run for the release: the whole sign-off of the ECO with the release bars,
in both modes at the SS, TT and FF corners, with the frozen comparison
against the 1.0 database and the record comparison. S06 ran the project's
own checks on the same build (the ECO's port targets, cell list and SLVT
share, floorplan and scan targets, scan shift through all 17 chains,
four-state reset check, equivalence of the ECO's netlist with the RTL) and
the models' port timing in a parent wrapper.

Not run for the release: the sign-off of 1.0 was not repeated. No parent
placed, routed or clocked the block. The DRC deck sampled part of the die's
windows. Every figure through a macro rests on the typical-only macro
views and is an estimate.
