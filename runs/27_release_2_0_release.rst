Run 27: release run of 2.0
==========================

Run 27 is ``signoff run signoff/ddm256.toml --release`` in a clean clone of
the release commit 07e8665 beside the project's folder, whose ``build/`` is
run 26's build, with an empty ``HOME``. It took 798 s.

Verdict: **SIGNOFF PASS, with nothing open** (release bars on, no check left
out): 30 checks passed, among them lock (3 of 3) and record (17 of 17, every
figure within 2% of ``runs/signoff.csv``); frozen, rebuilt, levels and faults
do not apply::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ddm256: 30 passed; not applicable: frozen, rebuilt, levels, faults

``ddm`` and ``ddm_eco1`` were signed off in run 26 on the same build, and
their layouts and hand-off files equal those of release 1.2's inputs but for
the SPEF dates (run 26, Hand-off sets). Their own release runs were not
repeated here.

The three hand-off sets were collected in the same clone, so each MANIFEST
names 07e8665: ``build/handoff`` (14 files), ``build/handoff_eco1`` (15) and
``build/handoff_ddm256`` (14).
