Run 22: the release run of 1.2
==============================

Run 22 is ``signoff run signoff/ddm_eco1.toml --release`` on a clone of
commit b6ff666 inside the project's folder, with run 21's build, so the lock
check applies. b6ff666 adds run 21's records to commit 03c3faa, whose flow,
ECO and RTL patch run 21 built, and reorders the Makefile's includes (no
stage reads it).

Verdict: **SIGNOFF PASS, with nothing open**: 31 passed (rebuilt, levels and
faults not applicable), release true, no check left out, lock 2 of 2,
record 17 of 17 against run 21's figures, from 06:15 to 06:58 UTC (about 43
minutes). A note of the DRC says that the kit's extra rules were not run for
a release of over 10,000 cells, as for release 1.1. The report names the GDS
and final database that it checked (``e82538e5...`` and ``adb8012c...``).

The hand-off of release 1.2 was collected from the same build with the two
commands of ``make handoff-eco1`` (``scripts/handoff.py spares`` on the ECO's
DEF, then ``scripts/handoff.py collect``), run by hand beside the release run
so that make could not touch the build it read::

   spares: 483 cells (24 flops, ties included) in build/eco1/flow/spares.csv
   HANDOFF PASS 15 files in build/handoff_eco1
   Hand-off set of ddm from repository commit b6ff666

It holds the GDS, LEF, netlist, Liberty and SPEF at the slow and fast
corners, the SDC of both modes, the power report with its SAIF files and
figures, ``ddm_spares.csv`` (the 333 spare cells left with their 150 ties)
and ``ddm_spares_used.csv`` (the 27 used spares with their new names). The
GDS has the SHA-256 ``e82538e5...`` and the final database ``adb8012c...``;
the LEF equals release 1.1's.
