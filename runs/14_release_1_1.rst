Run 14: release 1.1 from an empty build
=======================================

Run 14 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone
of commit a33a89d with an empty ``build/``, from 15:24:51 UTC. It carries
every fix of run 13: shared ties and spare cells, hold repair by kind with
scan chains ordered by clock branch, the tree stage's leaf rule, early flops
and advance for each macro, and code B's own gates in the map and zoom. The
flow took 41 minutes, the own checks 6 and the sign-off
run 42, 89 minutes in all.

.. image:: 14_routed.png
   :width: 800
   :alt: routed block of run 14

Verdict: **SIGNOFF PASS**, 28 checks passed (lock, rebuilt and frozen
not applicable in that clone, record written by this run), and every own
check passes: scan flush (8 chains of 688 or 689 flops), four-state reset,
gated flops 99.3% (5,467 of 5,506 on 146 gates, 30 spare flops left out),
floorplan, power.

.. list-table:: Sign-off timing (ns), release 1.0 (run 10) and release 1.1 (run 14)
   :header-rows: 1

   * - Mode and corner
     - Setup or recovery, run 10
     - Setup or recovery, run 14
     - Hold, run 10
     - Hold, run 14
   * - func, slow
     - +0.102
     - +0.238
     - +0.056
     - +0.206
   * - func, typical
     - +1.942
     - +1.967
     - +0.082
     - +0.122
   * - func, fast
     - +2.589
     - +2.669
     - +0.027
     - +0.057
   * - shift, slow
     - +20.988
     - +20.935
     - +0.184
     - +0.206
   * - shift, typical
     - +24.505
     - +24.477
     - +0.082
     - +0.122
   * - shift, fast
     - +26.513
     - +26.485
     - +0.027
     - +0.057

Both worst groups of release 1.0 moved out of the way. Code A's power sum
into the map's write data lost the scan hold cells on its shared net, and the
reset synchronizer keeps its early clock, so its paths into the gate enables
are no longer near the top (recovery from it +2.51 ns at the slow corner).
The five worst setup paths (func, slow) now run through the twiddle
multiplier of FFT stage 2 and the zoom's phase lookup:

.. list-table:: Five worst setup paths, func, slow corner (sign-off)
   :header-rows: 1

   * - Slack (ns)
     - Launch -> capture
     - Cells between
   * - +0.238
     - ``u_fft.g_stage[2].u_stage.out_re[7]`` -> ``...g_twiddle.u_twiddle.product_im_low``
     - 20: buf_4, buf_1, nand2, nor2, a221oi, 3 xor2, 4 xnor2, buf_1, nor2b, a21oi, 2 a221oi, xnor2, o21ai, a21oi_2
   * - +0.253
     - ``u_fft.g_stage[2].u_stage.out_re[1]`` -> ``...g_twiddle.u_twiddle.product_re_low``
     - 21: buf_4, 2 buf_1, nand2, nor2, 2 a221oi, 6 a21oi, 5 o21ai, xor2, xnor2, or3, a21o, nand3
   * - +0.286
     - ``u_zoom.bin_phase[9]`` -> ``u_zoom.u_mac_b.phasor_im[4]``
     - 18: 2 buf_4, inv, 2 nor2, buf_1, 3 nand2, 2 xnor2, 2 nand3, 2 o21ai, mux2, a221oi, nor2b
   * - +0.288
     - ``u_zoom.bin_phase[9]`` -> ``u_zoom.u_mac_a.phasor_im[4]``
     - the same 18 cells up to the copy for code A
   * - +0.373
     - ``u_fft.g_stage[2].u_stage.out_re[11]`` -> ``...product_re_sum[5]``
     - 18: 4 buf_1, 2 xor2, a221oi, 9 xnor2, nor2, o21ai, a21oi

.. list-table:: Five worst hold paths, func, fast corner (sign-off)
   :header-rows: 1

   * - Slack (ns)
     - Launch -> capture
     - Cells between
   * - +0.057
     - ``u_replica_in.u_bank_a.read_issued`` -> ``u_replica_in.write_a/SCD``
     - dlygate4sd3, dlygate4sd2 (scan input cells)
   * - +0.064
     - ``u_replica_in.u_bank_b.read_issued`` -> ``u_replica_in.u_bank_b.read_data[4]/SCD``
     - dlygate4sd3
   * - +0.071
     - ``u_replica_in.config_last`` -> ``u_replica_in.payload_count[0]/SCD``
     - 2 dlygate4sd3, dlygate4sd1
   * - +0.074
     - ``u_lag_buffer_a.g_lag[14].value[19]`` -> ``g_lag[13].value[19]/SCD``
     - none
   * - +0.074
     - ``u_lag_buffer_b.g_lag[2].value[14]`` -> ``g_lag[3].value[20]/SCD``
     - none

All five are shift paths. The first three start at flops that now keep an
early clock (a read strobe and ``config_last``), whose scan successors got
their own delay cells at ``SCD``.

Clock
-----

Sign-off: insertion 2.79 ns mean at the slow corner, skew 3.12 ns,
port registers within 0.33 ns of the mean (limit 0.5), clock-pin slew
104 ps at the typical corner (limit 150). The flow's clock report of the
final layout (``clock_final_slow.rpt``)::

   corner  flops      min     mean      max     skew port worst
   slow     5506    0.557    2.786    3.678    3.121      2.230
   fast     5506    0.218    1.159    1.510    1.292      0.942
   Worst flop clock slew 0.167 ns (u_reset_sync.stage1$_DFF_PN0_), 50 flops over 0.15 ns.

Its minimum and its port spread come from the reset synchronizer, which the
tree stage keeps early on purpose and which the flow's report counts among
its 85 port flops; sign-off counts 83 port registers and passes. The ECO
moved two port flops on the tree and found one leaf net with a slow edge
(``eco: 2 port flops moved on the clock tree, 1 leaf nets with a slow edge,
1 leaf buffers added``): ``u_fft.input_valid`` at 0.172 ns at the slow corner
on the routed block, against the ECO's trigger of 0.17 ns. The macro clock of
``u_zoom.u_acc_b`` landed 0.625 ns ahead of its flops (tree stage 0.77 ns,
target 0.94 ns).

Routing
-------

Global route ended with no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          205675         77904           37.88%             0 /  0 /  0
   Metal3          364513        158263           43.42%             0 /  0 /  0
   Metal4          511783         29660            5.80%             0 /  0 /  0
   Metal5          590294         79195           13.42%             0 /  0 /  0
   Total          1672265        345022           20.63%             0 /  0 /  0

Detailed routing took 551 s (run 10: about 20 minutes) and left 0 router
markers and 0 antenna violations; the ECO touched 101 nets and left none
either. Sign-off: DRC 0 markers, LVS clean, IR drop 0.058%.

Cells, ties, spares and buffers
-------------------------------

45,204 placed cells and 0.788 mm² (run 10: 50,209 and
0.829 mm²), of which 510 are spare cells and their ties, so 44,694
without them. Tie cells from the placement log (``ties.rpt``)::

   ties placed
   kind          ties   pins  HPWL median     HPWL 90%     HPWL max
   flop reset     854   4624         46.6         51.3         57.2
   macro          270   1854         77.4        101.9        108.2
   spare          150    810         21.9         32.4         38.2
   other            1      1          4.2          4.2          4.2
   total 1275 ties, largest fanout 8

That is 5,204 ties fewer than run 10's 6,479 (5,354 without the spares'
own). The repair report on run 14's build, first run as
``scripts/repair_report.py repair`` with no hold buffer named (commit
457513d's generator, which counts the hold repair's own cells at scan
inputs), and then as ``make repair-report THREADS=8`` on commit 2b0f3a1,
which gave the same report:

.. list-table:: Repair and hold buffers by reason
   :header-rows: 1

   * - Reason
     - Run 10
     - Run 14
   * - hold, functional
     - 198
     - 126
   * - hold, scan only (on a shared branch in run 10, at ``SCD`` in run 14)
     - 295
     - 161
   * - hold, scan and functional
     - 86
     - 0
   * - setup repair
     - 4
     - 7
   * - slew or capacitance
     - 72
     - 52
   * - wire length (signal nets / clock nets)
     - 1,147 / 10
     - 1,179 / 8
   * - fanout
     - 1,188
     - 1,170
   * - port buffers
     - 86
     - 86
   * - global placement repair
     - 3,176
     - 3,203
   * - total
     - 6,262 (4.313 / 3.020 / 0.676 mW)
     - 5,992 (4.055 / 2.738 / 0.539 mW)

.. list-table:: Hold cells of run 14 by cause (worst path through each, fast corner)
   :header-rows: 1

   * - Cause
     - Cells
     - Clock difference, capture less launch, min / median / max (ns)
   * - SRAM clock advance
     - 46
     - -0.202 / -0.193 / -0.189
   * - branches of different gates
     - 5
     - +0.478 / +0.497 / +0.819
   * - scan chain crossing gate branches
     - 51
     - +0.221 / +0.437 / +0.901
   * - extra hold margin
     - 121
     - -0.199 / +0.237 / +0.870
   * - passes without it
     - 56
     - +0.063 / +0.175 / +0.494
   * - other (port paths)
     - 8
     -

The 46 cells of the SRAM row all sit on ``u_zoom.u_mac_b.write_data`` into
``u_zoom.u_acc_b``, whose clock landed later than planned (above); the
macro's input hold time of about 0.38 ns is what they serve. Run 10 had 28 in
that row.

Power
-----

.. list-table:: Cells only, typical corner, final netlist and extracted parasitics (mW)
   :header-rows: 1

   * - Workload
     - Run 10
     - Run 14
     - Share of full load, run 14
   * - full load
     - 30.157
     - 29.699
     - 100%
   * - open service
     - 21.086
     - 20.267
     - 68.2% (limit 70%, aim 69.5%; run 10 69.9%)
   * - idle
     - 2.662
     - 2.420
     - 8.1% (limit 15%; run 10 8.8%)

``make power-breakdown`` on run 14, by kind (excess is open - 0.695 x full):

.. list-table::
   :header-rows: 1

   * - Kind
     - Run 10 full / open (mW)
     - Run 14 full / open (mW)
     - Run 10 excess
     - Run 14 excess
   * - free clock tree
     - 1.494 / 1.494
     - 1.310 / 1.310
     - +0.456
     - +0.400
   * - gated clock trees
     - 6.070 / 4.249
     - 6.128 / 4.112
     - +0.030
     - -0.147
   * - clock gates
     - 0.378 / 0.300
     - 0.380 / 0.299
     - +0.037
     - +0.034
   * - flops
     - 12.684 / 8.712
     - 12.768 / 8.617
     - -0.103
     - -0.257
   * - repair and hold buffers
     - 3.913 / 2.620
     - 3.720 / 2.416
     - -0.100
     - -0.170
   * - logic
     - 5.617 / 3.711
     - 5.392 / 3.513
     - -0.193
     - -0.234
   * - total
     - 30.157 / 21.086
     - 29.699 / 20.267
     - +0.127
     - -0.374

By unit, the largest moves are the map (excess +0.261 to +0.209, its store
+0.078 to -0.038), code B's accumulator (-0.076 to -0.121) and the free tree
(145 to 90 cells).

Not checked or not met in this run: the lock check was not applicable in the
clone, which stood outside the project's parent folder (the release run, run
15, compares it); the ECO's slew rule acted once; ``u_zoom.u_acc_b``'s
advance fell under its least advance and cost 46 hold cells.
