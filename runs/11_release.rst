Run 11: release run of 1.0
==========================

A fresh clone of the release commit 5448dc6 (tag ``v1.0``) ran ``signoff
run signoff/ddm.toml --release --out build/signoff/release``, with its
``build/`` linked to run 10's build. Nothing that the flow reads changed
between d518a94 (run 10) and 5448dc6: the commits between them add the run
records, ``runs/signoff.csv``, the README and the specification's measured
table, and empty ``signoff/pending``. So ``make signoff`` was not run again.
In the same clone ``make handoff THREADS=8`` rebuilt nothing (every stage
stamp matched) and collected 13 files into ``build/handoff`` (HANDOFF PASS).

The layout is run 10's (``10_routed.png``), since nothing was built again.

Wall time 855 s (14 minutes; DRC 847 s), from 09:57:30 UTC.

::

   signoff 1.6d: ddm (block, ihp-sg13g2); logs in build/signoff/release
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 19 s
   PASS  placement    3 of 3 items passed, 20 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  structure    6 of 6 items passed, 25 s
   PASS  grid         7 of 7 items passed, 43 s
   PASS  antenna      1 of 1 items passed, 44 s
   PASS  parasitics   3 of 3 items passed, 61 s
   PASS  electrical   19 of 19 items passed, 63 s
   PASS  slack        39 of 39 items passed, 68 s
   PASS  corners      12 of 12 items passed, 68 s
   PASS  crossings    4 of 4 items passed, 81 s
   PASS  equiv        6 of 6 items passed, 104 s
   PASS  coverage     6 of 6 items passed, 107 s
   PASS  macros       19 of 19 items passed, 125 s
   PASS  exceptions   3 of 3 items passed, 171 s
   PASS  clocks       10 of 10 items passed, 172 s
   PASS  constrained  19 of 19 items passed, 172 s
   PASS  sdc          20 of 20 items passed, 174 s
   PASS  mutants      2 of 2 items passed, 186 s
   PASS  gatesim      24 of 24 items passed, 272 s
   PASS  power        3 of 3 items passed, 446 s
   PASS  routing      6 of 6 items passed, 573 s
   PASS  ir           2 of 2 items passed, 578 s
   PASS  rtl          6 of 6 items passed, 634 s
   PASS  lvs          13 of 13 items passed, 808 s
   PASS  drc          3 of 3 items passed, 847 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ddm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Verdict: **SIGNOFF PASS** with the release bars (``report.json`` gives
``release: true`` and nothing not run), 30 checks passed, frozen, rebuilt,
levels and faults not applicable (the project lists no view, freeze,
hardened block or fault of its own). ``record`` passed, 17 of 17 figures
within 2% of ``runs/signoff.csv`` from run 10. Nothing is open in
``signoff/pending``. The figures equal run 10's: setup +0.102 ns, hold
+0.027 ns, die 3.3461 mm², cell area 0.829 mm².
