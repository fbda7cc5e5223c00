Run 03: first pass to GDS and the whole sign-off run
====================================================

The RTL and flow of commit 4df5a59 were taken from a clean worktree through
``make flow THREADS=8`` (synthesis to GDS and views) and then
``signoff run signoff/ddm.toml`` in full, with both modes and all three
corners. The own checks ran with ``make check-scan check-xstate check-gating
power`` on the final netlist.

.. image:: 03_routed.png
   :width: 800
   :alt: routed block

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time at 8 threads
     - Result
   * - synthesis, link, floorplan, grid
     - 62 s
     - 35,752 logic cells, 5,494 scan flops, 132 clock gates
   * - placement with scan stitching
     - 154 s
     - WNS +0.282 ns at the slow corner, 8 chains of 686 and 687
   * - clock tree and repair
     - 330 s
     - insertion 2.91 ns mean at the slow corner, skew 0.87 ns; setup
       +0.02 ns and hold +0.05 ns by the flow's own estimate
   * - global route and repair
     - part of 1,260 s
     - no overflow (Metal2 43%, Metal3 36%), WNS +0.002 ns slow, hold
       +0.049 ns fast
   * - detailed route, antennas
     - 1,260 s in all, 4.2 GB
     - 0 router markers, 0 antenna violations
   * - fill, GDS, views
     - 168 s
     - 49,570 placed cells, 0.841 mm² of cells
   * - ``signoff`` in full
     - 50 min, DRC with the extra rules taking most of it
     - SIGNOFF FAIL, 25 checks pass

The clock pin of each SRAM is taken from a tree point about 1.0 ns ahead of
its interface flops (``clock_tree.rpt`` of the flow):

.. list-table::
   :header-rows: 1

   * - Macro
     - Advance, slow corner (ns)
     - Advance, fast corner (ns)
   * - spectrum
     - 1.022
     - 0.437
   * - FFT delay
     - 1.125
     - 0.492
   * - map
     - 0.988
     - 0.407
   * - replica A / B
     - 1.117 / 0.982
     - 0.471 / 0.371
   * - window ring
     - 1.088
     - 0.464
   * - accumulator A / B
     - 1.141 / 1.015
     - 0.461 / 0.393

All lie in the window of 0.74 to 1.76 ns that the specification derives.

Sign-off
--------

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, antenna, power, ir,
lvs, corners, parasitics, constrained, exceptions, sdc, goals.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack (ns)
     - Hold slack (ns)
   * - func
     - slow
     - -0.999
     - +0.061
   * - func
     - typical
     - +1.607
     - +0.010
   * - func
     - fast
     - +2.421
     - -0.025
   * - shift
     - slow
     - +19.42
     - +0.061
   * - shift
     - fast
     - +26.17
     - -0.025

Lines of the report::

    FAIL  slack  setup/func/slow_1p08V_125C: -0.99892 ns (at least 0), u_reset_sync.stage2$_DFF_PN0_/Q
          to u_replica_in.u_packet_gate.u_cell/GATE; 9 of 11500 endpoints miss, by 3.769 ns in all
    FAIL  drc    rule/NW.b1: 117 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
          rule/pSD.k: 5 of 'Min. pSD area (um2) = 0.25' at (2561.04, 223.02)
    FAIL  clocks slew/func/typ_1p20V_25C: 231.84 ps (at most 150), u_zoom.acc_enable[0]$_DFF_PN0_/CLK
    ir_drop_pct=0.135  clock_skew_ns=1.046  port_skew_ns=0.455  power_mw=48.18 (19.85 of it in the macros)

The setup miss is the reset term that keeps clock gates open while reset is
low: the synchronized reset fans out to every gate's enable and arrives late
against the early gate clock. It is a real path in function, so the fix is
a buffered or duplicated reset for the gate enables, or a repair pass that
sees it. The NW.b1 markers lie along the sides of macros, where cells abut
the macro edge; a side halo of a few microns keeps them apart. The pSD.k
markers sit at the row ends of the east core edge.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - scan flush at 50 ns
     - PASS
     - 8 chains of 686 and 687 flops, balance 1.001
   * - four-state reset
     - PASS
     - rep_ready, map_valid, map_last, scan_out known after reset
   * - gated flops
     - PASS
     - 98.3%
   * - floorplan rules
     - PASS
     - 53.1% starting utilization
   * - standard-cell power (typical, with parasitics)
     - FAIL
     - full 39.56 mW, open service 29.79 mW (75.3%), idle 8.84 mW (22.3%)

The power runs put 16.9 mW of full load and 7.1 mW of idle in the clock
network. An instance breakdown of the idle run gives 3.5 mW in the
free-running part of the tree (its trunk feeds 132 gates and 95 flops) and
3.2 mW in 115 delay buffers that the tree builder added for balance
(``delaybuf`` cells). Gating alone cannot reach the ratios while the trunk
stays this large, so commit dced6dc moves most gates below unit gates (the
free clock then feeds 56 gates and 39 flops); its own pass is run 04.

Not run here: the ECO stage for the last violations, a whole run with
``--record``, the density rules of the DRC deck.
