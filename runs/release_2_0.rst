===============================
Release 2.0
===============================

Release 2.0 is the derivative ``dispatcher_s64``: the dispatcher at 64
open-batch slots, with the layout of S08 and its hand-off views. Its RTL
is that of 1.0 with the slot count set by ``rtl/s64/files.f``, its flow is
that of 1.0 with ``flow/settings_s64.tcl`` followed by the input hold
rounds of 1.1, and its bench is that of 1.1 with the cases that only 64
slots reach. Releases 1.0 and 1.1 stay buildable unchanged (R13,
section 7).

1 Release run
=============

The release run took the S08 build, made from the empty checkout of
commit 3b4900d, with the tree at the release commit 4914d65, and ran
``make s64-signoff-run S64_SIGNOFF_FLAGS=--release``, that is ``signoff
run signoff/dispatcher_s64.toml --release -j 4``, alone on the machine.
It compared every figure with the record that S08 wrote::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 214 s
   PASS  gatesim      24 of 24 items passed, 1851 s
   PASS  slack        36 of 36 items passed, 2462 s
   PASS  drc          3 of 3 items passed, 4347 s
   PASS  ir           2 of 2 items passed, 4501 s
   PASS  mutants      2 of 2 items passed, 4598 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dispatcher_s64: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-s64: 4643 s, peak memory in use 24.21 GB

It took 77 minutes at four threads, with at most 24.21 GB of the
machine's memory in use, and compared 17 of 17 figures with S08's.

The release commit differs from 3b4900d only in documents, run records,
the record of S08 and the two pictures, and none of them is an input of
the flow. This record and the README's version line were added in the
commit after it.

2 What was run and what was not
===============================

Run for the release: the whole sign-off of the derivative with the release
bars, in both modes at the SS, TT and FF corners, with the record
comparison. S08 ran the project's own checks on the same build (routed
checks, floorplan and scan targets, port targets, cell list and SLVT
share, scan shift through all 17 chains, four-state reset check,
equivalence of the synthesized and final netlists with the RTL), and
``make s64-views`` wrote the hand-off views from it, with the models' port
timing in a parent wrapper (integration notes, section 11).

Not run for the release: the sign-offs of 1.0 and 1.1 were not repeated.
No parent placed, routed or clocked the block. The DRC deck sampled 154 of
the die's 768 windows. Every figure through a macro rests on the
typical-only macro views and is an estimate.
