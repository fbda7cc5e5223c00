Runs
====

Each run that decided something has a record here. Stage is the last stage
reached, timing is at the slow corner in mode func (setup) and the fast corner
(hold), area is the placed standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm²)
   * - 01 first synthesis, 256 and 128 points
     - 313ceb7
     - synthesis
     -
     -
     -
     -
     -
     - 0.915 / 0.700 (logic)
   * - 02 placement before pipelining
     - 313ceb7
     - placement
     - -0.706
     - -173.3
     - -0.271 (no tree)
     -
     -
     -
   * - 02 placement after pipelining
     - b0c95c1
     - placement
     - +0.282
     - 0.0
     - -0.266 (no tree)
     -
     -
     - 0.764
   * - 03 first pass to GDS, whole sign-off run
     - 4df5a59
     - GDS, SIGNOFF FAIL
     - -0.999 (reset into gate enables)
     - -3.77
     - -0.025
     - 0
     - 0 router, 122 deck markers
     - 0.841
   * - 04 gating change through to GDS, partial sign-off
     - dced6dc
     - GDS, SIGNOFF FAIL (partial)
     - -1.162
     - -2.97
     - -0.009
     - 0
     - 0 router
     - 0.843
   * - 05 balanced tree, ECO stage, whole sign-off run
     - f0eb348
     - GDS, SIGNOFF FAIL
     - +0.324
     - 0.0
     - +0.058
     - 0
     - 0 router, 2 deck markers
     - 0.859
   * - 06 make signoff from a clean clone, after RTL freeze
     - a90a128
     - GDS, SIGNOFF PASS
     - +0.279
     - 0.0
     - +0.042
     - 0
     - 0 router, 0 deck markers
     - 0.833
   * - 07 power breakdown of run 06 by kind and unit
     - c77c234
     - report on run 06
     -
     -
     -
     -
     -
     -
   * - 08 free clock tree, six attempts at the tree stage
     - 8ced7e6
     - clock tree (attempts 1 to 6)
     - +0.11 (attempt 6)
     - 0.0
     - +0.04 (estimate)
     -
     -
     -
   * - 08 routed trial of attempt 2d
     - 8ced7e6 (its tree)
     - GDS and views, no sign-off
     - +0.046
     - 0.0
     - +0.050
     - 0
     - 0 router
     -
   * - 09 make signoff from a clean clone, free tree that follows its sinks
     - 8ced7e6
     - GDS, SIGNOFF FAIL (clock slew 155.75 ps at typical)
     - +0.056
     - 0.0
     - +0.040
     - 0
     - 0 router, 0 deck markers
     - 0.827
   * - 10 sign-off after the ECO's clock-slew fix
     - d518a94
     - GDS, SIGNOFF PASS, own checks pass
     - +0.102
     - 0.0
     - +0.027
     - 0
     - 0 router, 0 deck markers
     - 0.829
   * - 11 release run of 1.0 (``--release``)
     - 5448dc6 (release 1.0)
     - SIGNOFF PASS, release bars, nothing open
     - +0.102
     - 0.0
     - +0.027
     - 0
     - 0 deck markers
     - 0.829
   * - 12 reports on the release-1.0 build: repair and hold buffers, ties, power
     - 484243c, 3b4ede9 (reports on d518a94)
     - reports on run 10
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 13 fixes of release 1.1 before routing (ties, spares, hold by kind, tree, RTL)
     - 5df3ccf to 2043f69
     - placement, tree stage, global route (one trial to GDS)
     - 0.00 (tree stage, 8 threads)
     - 0.0
     - +0.05 (estimate)
     - 0 (global route)
     - 0 router (trial)
     - 0.793 (trial)
   * - 14 release 1.1, make signoff from an empty build
     - a33a89d
     - GDS, SIGNOFF PASS, own checks pass
     - +0.238
     - 0.0
     - +0.057
     - 0
     - 0 router, 0 deck markers
     - 0.788
   * - 15 release run of 1.1 (``--release``)
     - 1bbed7f (release 1.1)
     - SIGNOFF PASS, release bars, nothing open
     - +0.238
     - 0.0
     - +0.057
     - 0
     - 0 deck markers
     - 0.788
   * - 16 release 1.1's first candidate rebuilt on a new machine; the slow leaf edge traced
     - db30d13
     - GDS, SIGNOFF PASS, own checks pass (run 14's figures exactly)
     - +0.238
     - 0.0
     - +0.057
     - 0
     - 0 router, 0 deck markers
     - 0.788
   * - 17 tree stage with macro crossings split and leaves at 0.145 ns
     - 961520f
     - tree stage on run 16's placement, ``make power-tree``
     - -0.04 (tree stage, 8 threads)
     - -0.09
     - +0.05 (estimate)
     - n/a
     - n/a
     - n/a
   * - 18 release 1.1, make signoff from an empty build
     - 961520f
     - GDS, SIGNOFF PASS, own checks pass, ECO slew rule idle
     - +0.271
     - 0.0
     - +0.063
     - 0
     - 0 router, 0 deck markers
     - 0.790
   * - 19 release run of 1.1 (``--release``)
     - 86c3815 (release 1.1)
     - SIGNOFF PASS, release bars, nothing open
     - +0.271
     - 0.0
     - +0.063
     - 0
     - 0 deck markers
     - 0.790
   * - 20 ECO of release 1.2 worked out on run 18's database
     - 312b94d to bb52a84
     - ECO sessions, partial sign-off of ``ddm_eco1``
     - +0.24 (timing only)
     - 0.0
     - -0.077 (scan link, then mended)
     - n/a
     - 0 router
     - 0.790
   * - 21 release 1.2, make signoff from an empty build
     - 661bd6a (flow), 03c3faa (ECO and sign-off)
     - GDS of 1.1 and 1.2, ``ddm`` SIGNOFF PASS, ``ddm_eco1`` SIGNOFF PASS, own checks pass
     - +0.241 (1.1: +0.271)
     - 0.0
     - +0.063
     - 0
     - 0 router, 0 deck markers
     - 0.790
   * - 22 release run of 1.2 (``--release`` on ``ddm_eco1``)
     - b6ff666 (release 1.2)
     - SIGNOFF PASS, release bars, nothing open
     - +0.241
     - 0.0
     - +0.063
     - 0
     - 0 deck markers
     - 0.790
   * - 23 ddm256: first synthesis, outline, placement
     - b4aae05
     - placement
     - +0.223 (ideal clock)
     - 0.0
     - -0.261 (no tree)
     -
     -
     - 0.964 at the floorplan
   * - 24 ddm256: first pass to GDS and sign-off
     - ea2ddf6
     - GDS, ``ddm256`` 29 checks passed, record row missing
     - +0.282
     - 0.0
     - +0.066
     - 0
     - 0 router, 0 deck markers
     - 1.045
   * - 25 ddm256: bench, mutants and coverage at 256 points
     - ea2ddf6
     - function checks pass
     -
     -
     -
     -
     -
     -
   * - 26 release 2.0 build, make signoff from an empty build, both branches
     - 0120c66
     - GDS of ddm, ddm_eco1 and ddm256, all three SIGNOFF PASS, own checks pass, 118 min
     - +0.282 (ddm256); +0.271 (ddm)
     - 0.0
     - +0.066 (ddm256)
     - 0
     - 0 router, 0 deck markers
     - 1.045 (ddm256)
   * - 27 release run of 2.0 (``--release`` on ``ddm256``)
     - 07e8665 (release 2.0)
     - SIGNOFF PASS, release bars, nothing open
     - +0.282
     - 0.0
     - +0.066
     - 0
     - 0 deck markers
     - 1.045
   * - 28 bench before and after the late-replica mend, both point counts
     - 6e167a9
     - before: ``late_replica`` fails; after: function checks pass
     -
     -
     -
     -
     -
     -
   * - 29 first build of release 2.1, make signoff from an empty build
     - 6e167a9
     - GDS of ddm and ddm256, SIGNOFF FAIL on each (ddm parasitics, ddm256 slack), 81 min
     - -0.254 (ddm256); +0.222 (ddm)
     - -0.254 (ddm256)
     - +0.069 (ddm256); +0.070 (ddm)
     - 0
     - 0 router, 0 deck markers
     - 1.031 (ddm256); 0.805 (ddm)
   * - 30 release 2.1 build, make signoff from an empty build, both branches
     - f2a43c5
     - GDS of ddm and ddm256, both SIGNOFF PASS, own checks pass, 81 min
     - +0.253 (ddm); +0.020 (ddm256)
     - 0.0
     - +0.070 (ddm); +0.069 (ddm256)
     - 0
     - 0 router, 0 deck markers
     - 0.805 (ddm); 1.031 (ddm256)
   * - 31 release runs of 2.1 (``--release`` on ``ddm`` and ``ddm256``) and hand-off
     - 8ecb39c (release 2.1)
     - SIGNOFF PASS for both, release bars, nothing open; HANDOFF PASS 14 files each
     - +0.253 (ddm); +0.020 (ddm256)
     - 0.0
     - +0.070 (ddm); +0.069 (ddm256)
     - 0
     - 0 deck markers
     - 0.805 (ddm); 1.031 (ddm256)
   * - 32 SRAM antennas: release 2.1's layouts on the GDS, diode forms and ECO rounds of ddm256 (working build)
     - a1f6b34 to e7ca897
     - GDS; antenna check fails release 2.1's ddm256 (257.3), passes the new layout
     - +0.051 (ddm256, flow's final timing)
     -
     - +0.050 (ddm256, flow)
     - 0
     - 0 router markers
     -
   * - 33 make signoff from an empty build, ddm256 with SRAM diodes
     - e7ca897
     - ddm SIGNOFF PASS (layout of run 30); ddm256 SIGNOFF FAIL (electrical fanout) and tie fanout, 101 min
     - slack check passed (ddm256); +0.253 (ddm)
     - 0.0
     - slack check passed (ddm256); +0.070 (ddm)
     - 0
     - 0 router markers
     - 0.805 (ddm); 1.036 (ddm256)
   * - 34 make signoff from an empty build, ddm256's early launch on a clock gate
     - 6eeb335; mend c5de3ff tried on its route database
     - ddm SIGNOFF PASS (layout of run 30); ddm256 SIGNOFF FAIL (slack, clocks), 106 min; with the mend: slack, clocks and electrical pass
     - -0.107 (ddm256); +0.206 with the mend; +0.253 (ddm)
     -
     - -0.089 at slow (ddm256); +0.060 with the mend; +0.070 (ddm)
     - 0
     - 0 router markers
     - 0.805 (ddm); 1.036 (ddm256)
   * - 35 release 2.2 build, make signoff from an empty build
     - c5de3ff
     - SIGNOFF PASS ddm (layout of run 30) and ddm256, every own check passing, 110 min
     - +0.253 (ddm); +0.206 (ddm256)
     - 0.0
     - +0.070 (ddm); +0.060 (ddm256)
     - 0
     - 0 router, 0 deck markers
     - 0.805 (ddm); 1.035 (ddm256)
   * - 36 release runs of 2.2 (``--release`` on ``ddm`` and ``ddm256``) and hand-off
     - b7d0f3b (release 2.2)
     - SIGNOFF PASS for both, release bars; HANDOFF PASS 14 files each
     - +0.253 (ddm); +0.206 (ddm256)
     - 0.0
     - +0.070 (ddm); +0.060 (ddm256)
     - 0
     - 0 deck markers
     - 0.805 (ddm); 1.035 (ddm256)
