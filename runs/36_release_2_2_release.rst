Run 36: release runs of 2.2 and the hand-off sets
=================================================

Run 36 is ``signoff run signoff/ddm.toml --release`` and ``signoff run
signoff/ddm256.toml --release``, side by side with an empty ``HOME`` and 7
cores each, in the clone of run 35 moved to the release commit b7d0f3b,
reading run 35's build. Between c5de3ff and b7d0f3b only the documents and
the records changed, so no stage ran again. A CI run of b7d0f3b
(``.ci/run``, empty ``HOME``, clean clone) shared the machine at the lowest
priority and passed in 1,083 s.

::

   SIGNOFF PASS ddm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   rc=0 722 s
   SIGNOFF PASS ddm256: 30 passed; not applicable: frozen, rebuilt, levels, faults
   rc=0 924 s

Both gave **SIGNOFF PASS** with the release bars: lock 3 of 3 and record 17
of 17 for each (the figures of runs/signoff.csv that run 35 wrote).

Then ``make handoff`` and ``make handoff-ddm256`` ran in the same clone and
rebuilt no stage::

   spares: 510 cells (30 flops, ties included) in build/flow/spares.csv
   HANDOFF PASS 14 files in build/handoff
   spares: 595 cells (35 flops, ties included) in build/ddm256/flow/spares.csv
   HANDOFF PASS 14 files in build/handoff_ddm256

Each ``MANIFEST`` names b7d0f3b. The GDS of each set is the one that
sign-off judged (``020a223a...`` for ``ddm``, ``354eedcd...`` for
``ddm256``), and ``ddm.lef`` has the SHA-256 ``83ad7ba8...`` of releases
1.1 to 2.1.
