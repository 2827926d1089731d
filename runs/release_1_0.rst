===============================
Release 1.0
===============================

The release run took the build of S04, made from an empty checkout of
commit b2b59c8, and ran ``signoff run signoff/dispatcher.toml --release
-j 8`` with the tree at commit d7534c7. That commit differs from b2b59c8
only in documents and run records, and none of them is an input of the
flow. The run compared every figure with ``runs/signoff.csv`` as S04
recorded it::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dispatcher: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run for the release: the whole sign-off with the release bars, in both
modes at the SS, TT and FF corners. S04 ran the project's own checks on
the same build (cell list, floorplan and scan targets, route check,
equivalence of the synthesized and routed netlists, scan shift through all
17 chains, four-state reset check).

Not run for the release: no parent timed, placed or checked the views.
The slow Liberty's port arcs were not compared in detail with the
sign-off's port timing. The DRC deck sampled 143 of 713 windows. Every
figure through a macro rests on the typical-only macro views and is an
estimate.
