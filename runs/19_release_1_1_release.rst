Run 19: release run of 1.1
==========================

A fresh clone of the release commit 86c3815, inside the project's parent
folder so that the lock is compared, ran ``signoff run signoff/ddm.toml
--release --out build/signoff/release`` with its ``build/`` linked to run
18's build. Nothing that the flow reads changed between 961520f (run 18) and
86c3815: the commits between them add ``make clock-slew-report`` (a report
that no stage reads), runs 16 to 18's records, ``runs/signoff.csv`` from run
18 and the README. So ``make signoff`` was not run again. In the same clone
``make handoff THREADS=8`` rebuilt no stage (every stamp matched), wrote the
spare-cell list (``spares: 510 cells (30 flops, ties included)``) and
collected 14 files into ``build/handoff`` (HANDOFF PASS), with a manifest
that names commit 86c3815 and a GDS whose SHA-256 (05ba0b85...) is the one
that run 18's sign-off report records.

The layout is run 18's (``18_routed.png``), since nothing was built again.

Wall time 1,519 s (25 minutes; DRC 1,510 s), from 21:59:01 UTC, while CI ran
on a clean clone beside it.

::

   signoff 1.6d: ddm (block, ihp-sg13g2); logs in /var/cache/r18/build/signoff/release
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        15 of 15 items passed, 32 s
   PASS  placement    3 of 3 items passed, 33 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    6 of 6 items passed, 48 s
   PASS  grid         7 of 7 items passed, 86 s
   PASS  antenna      1 of 1 items passed, 86 s
   PASS  parasitics   3 of 3 items passed, 121 s
   PASS  electrical   19 of 19 items passed, 123 s
   PASS  slack        39 of 39 items passed, 129 s
   PASS  corners      12 of 12 items passed, 131 s
   PASS  crossings    4 of 4 items passed, 144 s
   PASS  equiv        6 of 6 items passed, 176 s
   PASS  coverage     6 of 6 items passed, 196 s
   PASS  macros       19 of 19 items passed, 219 s
   PASS  constrained  19 of 19 items passed, 273 s
   PASS  exceptions   3 of 3 items passed, 273 s
   PASS  clocks       10 of 10 items passed, 273 s
   PASS  sdc          20 of 20 items passed, 275 s
   PASS  mutants      2 of 2 items passed, 298 s
   PASS  gatesim      24 of 24 items passed, 379 s
   PASS  power        3 of 3 items passed, 595 s
   PASS  routing      6 of 6 items passed, 969 s
   PASS  ir           2 of 2 items passed, 971 s
   PASS  rtl          6 of 6 items passed, 1085 s
   PASS  lvs          13 of 13 items passed, 1403 s
   PASS  drc          3 of 3 items passed, 1510 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ddm: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` gives ``"release": true`` and an empty ``not_run`` list. The
record check compares the run's main figures with ``runs/signoff.csv`` as run
18 wrote it (17 of 17 within 2%). ``signoff/pending`` is empty.

Release 1.1 closes every target of the job against release 1.0 (run 10):
open service 68.3% (aim 69.5%), idle 8.3%, full load 29.841 mW (below
30.157), 44,770 placed cells before the spares (below 50,209), 5,204 fewer
tie cells, fewer repair and hold buffers (6,262 to 6,039; hold cells 579 to
329), setup +0.271 ns and hold +0.063 ns, the ECO's slew rule changing
nothing behind the tree stage's leaf rule, the frozen outline and SIGNOFF
PASS. The open items are listed in the README under Status.
