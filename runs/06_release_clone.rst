Run 06: make signoff from a clean clone, the first run after RTL freeze
======================================================================

A fresh ``git clone`` of the project, with ``build/`` linked to an empty
folder, ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record``: synthesis to
GDS and views, the own checks and their self-tests, and the whole ``signoff``
run, which wrote ``runs/signoff.csv``. The clone started at commit 4957b4a
(RTL frozen at 0ba0ce5; leaf buffer sizes and balance below the gates of
db9fcbf; row halo above and below the macros) and was brought to commit
a90a128 before the sign-off step; the commits between change only the run
records, the pending list, the specification and the die-area goal, none of
which the flow reads. The CTS stage of the clone gave the same clock report,
to the digit, as the same stage in the project's build folder (placement
databases equal byte for byte).

Wall time of ``make signoff``: 5,402 s (90 min) at 8 threads, of which the
flow took 31.5 min (02:52:50 to 03:24:23 UTC), the own checks 6 min and the
``signoff`` run 52 min. The target exits with an error because the own power
check fails (see below); the sign-off run itself gives SIGNOFF PASS. The CI test command ran
beside it for 6 of those minutes, at 6 threads.

.. image:: 06_routed.png
   :width: 800
   :alt: routed block of run 06

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time at 8 threads
     - Result
   * - synthesis, floorplan, grid
     - 62 s + 10 s
     - starting utilization 52.95%, core 2,553.12 x 1,277.64 um
   * - placement with scan stitching
     - 142 s
     - 8 chains of 687 flops
   * - clock tree, leaf sizes, branch balance, repair
     - 301 s
     - 1,036 leaf buffers at ``sg13g2_buf_4``, 82 at ``sg13g2_buf_8``; 205
       balance cells; skew 0.49 ns slow, 0.20 ns fast
   * - global route, repair, detailed route
     - 927 s, 4.2 GB
     - no overflow (21% of resources); setup +0.007 ns and hold +0.040 ns
       after repair at global route; 0 router markers, 0 antenna violations
   * - ECO on extracted parasitics
     - 17 s + 293 s, 4.2 GB
     - setup -0.267 ns to +0.095 ns at the slow corner, hold -0.062 ns to
       +0.179 ns slow and -0.053 ns to +0.035 ns fast; 8 clock drivers
       enlarged for clock-pin slew; 362 nets rerouted, 0 markers
   * - fill, GDS, views
     - 19 s + 134 s
     - flow's final timing: setup +0.078 ns slow, hold +0.017 ns fast

Clock tree (flow's own measurement on the final layout)
-------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Flops
     - Arrival min / mean / max (ns)
     - Skew (ns)
     - Port flops, worst from the mean (ns)
   * - slow
     - 5,496
     - 2.810 / 3.023 / 3.320
     - 0.509
     - 0.178
   * - fast
     - 5,496
     - 1.154 / 1.257 / 1.422
     - 0.268
     - 0.091

Each SRAM clock is taken from a tree point ahead of its interface flops
(advance at slow and fast, ns): spectrum 0.900 / 0.334, FFT delay 0.778 /
0.314, map store 1.037 / 0.434, replica bank A 0.977 / 0.421, replica bank B
1.043 / 0.441, sample ring 1.007 / 0.438, accumulator A 1.220 / 0.530,
accumulator B 1.181 / 0.528.

Sign-off
--------

``SIGNOFF PASS ddm: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record`` (record is not applicable in the run that writes
``runs/signoff.csv`` first). DRC: 862 KLayout rules, 0 markers. LVS: 161,357
instances, 51,094 nets and 89 ports compared, clean. IR drop 0.076% (VSS) and
0.071% (VDD), fed over the TopMetal1 pins. Placed cells 50,610 (0.833 mm²),
utilization 56.0% of the core with the macros.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup or recovery, the worse (ns)
     - Hold (ns)
   * - func, slow
     - +0.279
     - +0.201
   * - func, typical
     - +1.780
     - +0.105
   * - func, fast
     - +2.547
     - +0.042
   * - shift, slow
     - +21.071
     - +0.204
   * - shift, typical
     - +24.551
     - +0.105
   * - shift, fast
     - +26.522
     - +0.045

Worst paths, from the report::

    setup/func/slow     0.27851 ns  u_reset_sync.stage2/Q to u_fft.g_stage[1].u_stage.u_gate.u_cell/GATE
    recovery/func/slow  0.41114 ns  rst_n to u_reset_sync.stage1/RESET_B
    setup/func/typ      1.9271 ns   rst_n to _134916_/A1 (the test-mode reset bypass)
    setup/func/fast     2.6037 ns   rep_valid to u_replica_in.u_input_gate.u_cell/GATE
    hold/func/slow      0.20136 ns  u_fft.ram_write_data[18]/Q to u_fft.u_delay128.u_macro/A_DIN[18]
    hold/func/fast      0.042202 ns u_fft.ram_write_data[18]/Q to u_fft.u_delay128.u_macro/A_DIN[18]
    hold/shift/fast     0.044804 ns u_fft.g_stage[6].g_twiddle.u_twiddle.out_kind[0]/Q to
                                    u_fft.g_stage[5].u_stage.count[2]/SCD
    clocks  port_skew/func/slow 0.17838 ns (at most 0.5); slew/func/typ 139.27 ps (at most 150)
    goals   die_area_um2 3.3461e+06 (at most 3.3461e+06)

The fast-corner hold of 0.042 ns sits at an SRAM data input, whose hold
requirement is the reason for the macro clock advance; it is the smallest
margin of the run.

Own checks
----------

Floorplan PASS, scan flush PASS (8 chains of 687 flops shift through at
50 ns), four-state reset PASS, gated flops 99.3% PASS (5,457 of 5,496 on 141
gates), and every check fails its bad input (self-tests). Power FAIL:

.. list-table::
   :header-rows: 1

   * - Run (cells only, typical; the views' slow SPEF with its capacitance set back to nominal)
     - Sequential
     - Combinational
     - Clock
     - Total (mW)
   * - full load
     - 12.687
     - 9.460
     - 9.222
     - 31.369
   * - open service
     - 8.715
     - 6.268
     - 7.250
     - 22.233
   * - idle
     - 0.541
     - 0.298
     - 2.816
     - 3.655

Idle is 11.7% of full load (at most 15%) and passes; open service is 70.9%
(at most 70%) and fails. Against run 05, the leaf sizes and the balance
below the gates took the clock network from 13.38 to 9.22 mW at full load
and from 3.75 to 2.82 mW at idle. In an instance breakdown of the open-service
run (now ``make power-breakdown``, which gives the same totals), the largest
shared parts are the FFT stages (1.54, 1.30 and 1.22 mW in
stages 3, 2 and 4), the data path's repair buffers (1.44 and 0.89 mW) and the
free tree (2.8 mW at idle). A figure of 70.6% that this record once gave for
every tree buffer above the leaves one size down came from a scratch OpenSTA
session whose script was never committed, so it is withdrawn. Run 07 splits
these runs by kind and unit with the committed breakdown.
