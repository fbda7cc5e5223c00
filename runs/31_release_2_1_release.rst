Run 31: release runs of 2.1 and the hand-off sets
=================================================

Run 31 is ``signoff run signoff/ddm.toml --release`` and ``signoff run
signoff/ddm256.toml --release``, side by side with an empty ``HOME``, in the
clone of run 30 moved to the release commit 8ecb39c, reading run 30's
build. Between f2a43c5 and 8ecb39c only the floorplan check's pending list,
the documents and the records changed, so no stage ran again.

::

   SIGNOFF PASS ddm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   rc=0 590 s
   SIGNOFF PASS ddm256: 30 passed; not applicable: frozen, rebuilt, levels, faults
   rc=0 664 s

Both gave **SIGNOFF PASS** with the release bars and nothing open: lock 3
of 3 and record 17 of 17 for each (the figures of runs/signoff.csv that run
30 wrote). The project's own row in signoff/pending (the placed starting
utilization of ``ddm256``) did not open any check.

Then ``make handoff`` and ``make handoff-ddm256`` ran in the same clone and
rebuilt no stage::

   spares: 510 cells (30 flops, ties included) in build/flow/spares.csv
   HANDOFF PASS 14 files in build/handoff
   spares: 595 cells (35 flops, ties included) in build/ddm256/flow/spares.csv
   HANDOFF PASS 14 files in build/handoff_ddm256

Each ``MANIFEST`` names 8ecb39c. The GDS of each set is the one that
sign-off judged (``020a223a...`` for ``ddm``, ``f2acaa80...`` for
``ddm256``), and ``ddm.lef`` has the SHA-256 ``83ad7ba8...`` of the LEF of
releases 1.1 and 1.2, so the abstract of ``ddm`` is unchanged.
