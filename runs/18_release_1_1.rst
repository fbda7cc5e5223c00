Run 18: release 1.1 from an empty build, with the tree stage of 961520f
=======================================================================

Run 18 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone
of commit 961520f with an empty ``build/``, from 19:33:16 UTC. It carries
every fix of release 1.1's first candidate (runs 13 and 14) and the tree
stage of run 17: leaf nets with a clock pin on the far side of a macro from
their driver are split, and leaves are sized to 0.145 ns. It took 145
minutes: the flow 75 (routing 2,578 s), the own checks and the sign-off run
the rest, with run 16's sign-off and the diagnosis sessions of runs 16 and 17
sharing the machine for the first hour.

.. image:: 18_routed.png
   :width: 800
   :alt: routed block of run 18

Verdict: **SIGNOFF PASS**, 28 checks passed (lock not applicable, since the
clone stood outside the project's folder; record written), and every own
check passes: scan flush (8 chains of 688 to 689 flops), four-state reset,
gated flops 99.3%, floorplan, power 68.3% and 8.3%.

The ECO's slow-edge rule found nothing this time::

   eco: 2 port flops moved on the clock tree, 0 leaf nets with a slow edge, 0 leaf buffers added

``make clock-slew-report`` on this build (commit 4ec36c9)::

   Flop clock pins at or over the ECO's 0.17 ns: 0 on 0 leaf nets
   Largest ratio at any pin: 1.31; worst routed slew 0.152 ns

``u_fft.input_valid`` and the flops of ``u_replica_in.shadow_clk`` that
routed slowest in run 16 now sit on nets of their own behind split buffers
(``clock_split_net11388``, ``clock_split_net11470``). The largest ratio, 1.31,
is at a pin whose estimate is under 0.12 ns; from 0.12 ns up it is 1.15.

.. list-table:: Sign-off timing (ns), release 1.0 (run 10), first candidate of 1.1 (run 14), run 18
   :header-rows: 1

   * - Mode and corner
     - Setup or recovery, runs 10 / 14 / 18
     - Hold, runs 10 / 14 / 18
   * - func, slow
     - +0.102 / +0.238 / +0.271
     - +0.056 / +0.206 / +0.215
   * - func, typical
     - +1.942 / +1.967 / +1.944
     - +0.082 / +0.122 / +0.123
   * - func, fast
     - +2.589 / +2.669 / +2.654
     - +0.027 / +0.057 / +0.063
   * - shift, slow
     - +20.988 / +20.935 / +20.948
     - +0.184 / +0.206 / +0.215
   * - shift, typical
     - +24.505 / +24.477 / +24.488
     - +0.082 / +0.122 / +0.123
   * - shift, fast
     - +26.513 / +26.485 / +26.493
     - +0.027 / +0.057 / +0.063

.. list-table:: Five worst setup paths, func, slow corner (sign-off)
   :header-rows: 1

   * - Slack (ns)
     - Launch -> capture
     - Cells between
   * - +0.271
     - ``u_fft.g_stage[2].u_stage.out_re[7]`` -> ``...g_twiddle.u_twiddle.product_im_sum[6]``
     - 18: buf_4, 2 buf_1, nand2, nor2_2, a22oi, o21ai, xor2, 9 xnor2, a21oi
   * - +0.274
     - ``u_fft.g_stage[2].u_stage.out_im[8]`` -> ``...product_re_sum[1]``
     - 18: 3 buf_1, nor2, 3 nand2, o21ai, 4 xor2, 5 xnor2, a21oi
   * - +0.276
     - ``u_fft.g_stage[2].u_stage.out_re[8]`` -> ``...product_im_low``
     - 18: 2 buf_1, 4 xor2, 3 a221oi, 5 xnor2, nor2b, a21oi, o21ai, a21oi_2
   * - +0.290
     - ``u_fft.g_stage[2].u_stage.out_im[8]`` -> ``...product_re_carry[2]``
     - 19: 2 buf_1, 3 nor2, 2 nand2, 2 o21ai, 3 xor2, 5 xnor2, inv, a21oi
   * - +0.291
     - ``u_fft.g_stage[2].u_stage.out_re[10]`` -> ``...product_im_sum[5]``
     - 19: 2 buf_1, 3 nor2, 2 nand2, a221oi, 6 xnor2, o21ai, 2 xor2, nand2b, mux2

.. list-table:: Five worst hold paths, func, fast corner (sign-off)
   :header-rows: 1

   * - Slack (ns)
     - Launch -> capture
     - Cells between
   * - +0.063
     - ``u_replica_in.shadow_center[3]`` -> ``u_replica_in.shadow_center[4]/SCD``
     - none
   * - +0.063
     - ``u_replica_in.u_bank_b.read_issued`` -> ``u_replica_in.u_bank_b.read_data[4]/SCD``
     - dlygate4sd3
   * - +0.070
     - ``u_replica_in.config_last`` -> ``u_replica_in.payload_count[0]/SCD``
     - 2 dlygate4sd3, dlygate4sd1
   * - +0.074
     - ``u_lag_buffer_b.g_lag[10].value[12]`` -> ``g_lag[1].value[13]/SCD``
     - none
   * - +0.075
     - ``u_sample_in.read_odd`` -> ``u_sample_in.data_odd/D``
     - none

The worst hold path now ends at a flop of ``u_replica_in.shadow_clk`` whose
clock the new rule split off behind its own buffer; its scan predecessor
stayed on the net before it. The paths were listed from sign-off's own
reports (``timing/func/*/setup.rpt`` and ``hold.rpt``).

Clock
-----

Sign-off: port registers within 0.354 ns of the mean at the slow corner
(limit 0.5; run 14: 0.328), clock-pin slew 96.7 ps at the typical corner
(limit 150; run 14: 104.4), at ``u_reset_sync.stage1`` on the free tree.
The flow's clock report of the final layout (``clock_final_slow.rpt``)::

   corner  flops      min     mean      max     skew port worst
   slow     5506    0.574    2.823    3.765    3.191      2.250
   Worst flop clock slew 0.164 ns (u_reset_sync.stage1$_DFF_PN0_), 7 flops over 0.15 ns.

The SRAM clocks lead their flops by 0.628 ns (``u_zoom.u_acc_b``, under its
least advance of 0.74 ns, as in run 14 with 0.625 ns) to 1.331 ns
(``u_sample_in.u_ring``) at the slow corner.

Routing
-------

Global route ended with no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          205675         77972           37.91%             0 /  0 /  0
   Metal3          364513        158325           43.43%             0 /  0 /  0
   Metal4          511783         29600            5.78%             0 /  0 /  0
   Metal5          590294         79171           13.41%             0 /  0 /  0
   Total          1672265        345068           20.63%             0 /  0 /  0

The ECO touched 105 nets and left 0 router markers and 0 antenna violations.
Sign-off: DRC 0 markers, LVS clean (155,803 instances), IR drop 0.047%
(``VDD``) and 0.061% (``VSS``).

Cells, ties, spares and buffers
-------------------------------

45,280 placed cells and 0.790 mm² (run 14: 45,204 and 0.788 mm²; run 10:
50,209 and 0.829 mm²), of which 510 are spare cells and their ties, so
44,770 without them. The count is the final netlist's cells without the
SRAMs, antenna diodes included (42, run 14: 34). The placement is run 14's
(``3_place.odb`` byte for byte), so the ties are too: 1,275 (854 flop reset,
270 macro, 150 spare, 1 other), against 6,479 in run 10.

``make repair-report THREADS=8`` on run 18's build (commit 961520f's
generator):

.. list-table:: Repair and hold buffers by reason
   :header-rows: 1

   * - Reason
     - Run 10
     - Run 14
     - Run 18
   * - hold, functional
     - 198
     - 126
     - 158
   * - hold, scan only
     - 295
     - 161
     - 171 (170 own cells at ``SCD``)
   * - hold, scan and functional
     - 86
     - 0
     - 0
   * - setup repair
     - 4
     - 7
     - 10
   * - slew or capacitance
     - 72
     - 52
     - 52
   * - wire length (signal nets / clock nets)
     - 1,147 / 10
     - 1,179 / 8
     - 1,181 / 8
   * - fanout
     - 1,188
     - 1,170
     - 1,170
   * - port buffers
     - 86
     - 86
     - 86
   * - global placement repair
     - 3,176
     - 3,203
     - 3,203
   * - total
     - 6,262 (4.313 / 3.020 / 0.676 mW)
     - 5,992 (4.055 / 2.738 / 0.539 mW)
     - 6,039 (4.122 / 2.801 / 0.595 mW)

.. list-table:: Hold cells of run 18 by cause (worst path through each, fast corner)
   :header-rows: 1

   * - Cause
     - Run 14
     - Run 18
     - Clock difference, run 18, min / median / max (ns)
   * - SRAM clock advance
     - 46
     - 46
     - -0.200 / -0.192 / -0.187
   * - branches of different gates
     - 5
     - 8
     - +0.478 / +0.513 / +0.992
   * - scan chain crossing gate branches
     - 51
     - 48
     - +0.211 / +0.452 / +0.898
   * - extra hold margin
     - 121
     - 117
     - -0.195 / +0.233 / +0.869
   * - passes without it
     - 56
     - 110
     -
   * - total
     - 287 (8 on port paths)
     - 329
     -

Run 18 has 42 hold cells more than run 14, nearly all in "passes without
it": cells that the flow's repairs added at the tree stage and global route
and that the final parasitics no longer need. The repairs judge hold on
estimated and globally routed wires, so which endpoints fall under the
0.05 ns margin there changes from layout to layout. The tree stage put 106
delay cells at scan inputs in both runs 16 and 18 (its logs); the other
counts by stage were not compared with run 14's. Both totals are far under
release 1.0's 579.

Power
-----

.. list-table:: Cells only, typical corner, final netlist and extracted parasitics (mW)
   :header-rows: 1

   * - Workload
     - Run 10
     - Run 14
     - Run 18
     - Share of full load, run 18
   * - full load
     - 30.157
     - 29.699
     - 29.841
     - 100%
   * - open service
     - 21.086
     - 20.267
     - 20.383
     - 68.3% (limit 70%, aim 69.5%)
   * - idle
     - 2.662
     - 2.420
     - 2.482
     - 8.3% (limit 15%)

``make power-breakdown`` on run 18, by kind (excess is open - 0.695 x full):

.. list-table::
   :header-rows: 1

   * - Kind
     - Run 14 full / open (mW)
     - Run 18 full / open (mW)
     - Run 14 excess
     - Run 18 excess
   * - free clock tree
     - 1.310 / 1.310
     - 1.326 / 1.326
     - +0.400
     - +0.404
   * - gated clock trees
     - 6.128 / 4.112
     - 6.199 / 4.161
     - -0.147
     - -0.147
   * - clock gates
     - 0.380 / 0.299
     - 0.380 / 0.298
     - +0.034
     - +0.034
   * - flops
     - 12.768 / 8.617
     - 12.768 / 8.617
     - -0.257
     - -0.257
   * - repair and hold buffers
     - 3.720 / 2.416
     - 3.776 / 2.468
     - -0.170
     - -0.157
   * - logic
     - 5.392 / 3.513
     - 5.391 / 3.513
     - -0.234
     - -0.234
   * - total
     - 29.699 / 20.267
     - 29.841 / 20.383
     - -0.374
     - -0.356

The split nets and larger leaves cost 0.071 mW in the gated trees at full
load (run 17 estimated 0.091 mW at the tree stage), and the repair and hold
buffers 0.056 mW more. The excess moved by +0.018 mW and stays at -0.356 mW.

Not checked or not met in this run: the lock check was not applicable in the
clone (the release run, run 19, compares it); ``u_zoom.u_acc_b``'s advance
fell under its least advance again and cost 46 hold cells.
