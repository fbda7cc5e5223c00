Run 15: release run of 1.1
==========================

A fresh clone of the release commit 1bbed7f, inside the project's parent
folder so that the lock is compared, ran ``signoff run signoff/ddm.toml
--release --out build/signoff/release`` with its ``build/`` linked to run
14's build. Nothing that the flow reads changed between a33a89d (run 14) and
1bbed7f: the commits between them add run 14's records, ``runs/signoff.csv``,
the README, the specification's measured table and the report generator's
count of the hold repair's cells at scan inputs, which no stage reads. So
``make signoff`` was not run again. In the same clone ``make handoff
THREADS=8`` rebuilt no stage (every stamp matched), wrote the spare-cell
list (``spares: 510 cells (30 flops, ties included)``) and collected 14
files into ``build/handoff`` (HANDOFF PASS), with a manifest that names
commit 1bbed7f.

The layout is run 14's (``14_routed.png``), since nothing was built again.

Wall time 860 s (14 minutes; DRC 853 s), from 16:55:18 UTC.

::

   signoff 1.6d: ddm (block, ihp-sg13g2); logs in /var/cache/ddm12-r13/build/signoff/release
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  placement    3 of 3 items passed, 34 s
   PASS  bench        15 of 15 items passed, 34 s
   PASS  structure    6 of 6 items passed, 37 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  antenna      1 of 1 items passed, 78 s
   PASS  grid         7 of 7 items passed, 84 s
   PASS  parasitics   3 of 3 items passed, 107 s
   PASS  electrical   19 of 19 items passed, 108 s
   PASS  slack        39 of 39 items passed, 112 s
   PASS  corners      12 of 12 items passed, 112 s
   PASS  crossings    4 of 4 items passed, 113 s
   PASS  equiv        6 of 6 items passed, 142 s
   PASS  coverage     6 of 6 items passed, 151 s
   PASS  macros       19 of 19 items passed, 159 s
   PASS  exceptions   3 of 3 items passed, 185 s
   PASS  constrained  19 of 19 items passed, 185 s
   PASS  clocks       10 of 10 items passed, 185 s
   PASS  sdc          20 of 20 items passed, 186 s
   PASS  mutants      2 of 2 items passed, 220 s
   PASS  gatesim      24 of 24 items passed, 280 s
   PASS  power        3 of 3 items passed, 554 s
   PASS  routing      6 of 6 items passed, 614 s
   PASS  ir           2 of 2 items passed, 668 s
   PASS  rtl          6 of 6 items passed, 677 s
   PASS  lvs          13 of 13 items passed, 823 s
   PASS  drc          3 of 3 items passed, 853 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ddm: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` gives ``"release": true`` and an empty ``not_run`` list. The
record check compares the run's main figures with ``runs/signoff.csv`` as run
14 wrote it (17 of 17 within 2%). ``signoff/pending`` is empty.

Release 1.1 closes every target of the job against release 1.0 (run 10)
except the ECO's report of no clock-slew change: open service 68.2% (aim
69.5%), idle 8.1%, full load 29.699 mW (below 30.157), 44,694 placed cells
before the spares (below 50,209), 5,204 fewer tie cells, fewer repair and hold
buffers (6,262 to 5,992; hold cells 579 to 287), setup +0.238 ns and hold
+0.057 ns, the frozen outline and SIGNOFF PASS. The open items are listed in
the README under Status.
