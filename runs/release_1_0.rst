===============================
Release 1.0
===============================

Release 1.0 is the layout of S05, the sign-off of record built from an
empty checkout of commit 9da0d84. The release commit differs from 9da0d84
only in documents, run records and the two pictures, and none of them is
an input of the flow.

1 Earlier release run
=====================

A first release run passed on commit d7534c7 with the layout of S04. It
ran ``signoff run signoff/dispatcher.toml --release -j 8`` on the S04
build and compared every figure with the record of S04::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dispatcher: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The comparison of the timing models with sign-off's port timing (R10)
then found output port edges of up to 396 ps at SS. The output transition
limit that followed changed the layout, and S05 signed it off and rewrote
the record. The release was therefore run again on the S05 build.

2 Release run on the S05 layout
===============================

The release run took the S05 build, made from the empty checkout of
commit 9da0d84, with the tree at the release commit b969495, and ran
``signoff run signoff/dispatcher.toml --release -j 8``. It took 58
minutes on eight cores and compared every figure with the record that S05
wrote::

   PASS  slack        36 of 36 items passed, 1346 s
   PASS  ir           2 of 2 items passed, 2442 s
   PASS  drc          3 of 3 items passed, 3091 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dispatcher: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The tag v1.0 marks commit b969495. This record and the README's version
line were added in the commit after it.

3 What was run and what was not
===============================

Run for the release: the whole sign-off with the release bars, in both
modes at the SS, TT and FF corners, and the record comparison. S05 ran
the project's own checks on the same build (cell list, floorplan and scan
targets, route check, equivalence of the synthesized and routed netlists,
scan shift through all 17 chains, four-state reset check) and the models'
port timing in a parent wrapper (``make views-compare``).

Not run for the release: no parent placed, routed or clocked the block.
The DRC deck sampled 143 of 713 windows. Every figure through a macro
rests on the typical-only macro views and is an estimate.
