Run 21: release 1.2, release 1.1 rebuilt and the ECO signed off
===============================================================

Run 21 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone
with an empty ``build/``. The flow of release 1.1 was built there from empty at
commit 661bd6a (64 minutes, routing 2,642 s). The clone then moved to commit
bb52a84, whose changes touch no input of those stages, so ``make signoff``
kept them by their stamps and ran the patched synthesis, the ECO, its views,
the own checks of both layouts and the sign-off of ``ddm``. The first
sign-off of ``ddm_eco1`` failed one check (below); it was stopped, the ECO
was mended in commit 03c3faa, and ``make eco1-flow eco1-checks`` and
``signoff run signoff/ddm_eco1.toml --out build/signoff/ddm_eco1 --record``,
the commands that ``make signoff`` runs, ran again by hand in the same clone
beside the sign-off of ``ddm``, which saved an hour. The clone lay outside the
project's folder, so the lock check is not applicable in either run.

.. image:: 21_routed.png
   :width: 800
   :alt: routed block of release 1.2

.. image:: 21_eco_nets.png
   :width: 800
   :alt: the 82 nets that the ECO routed, in the north band and the middle channel, with the used spares

The close view (``scripts/eco_picture.py`` on the ECO's DEF, x 300 to 2,000
µm, y 700 to 1,300 µm) draws the 82 routed nets by layer, Metal2 blue,
Metal3 green, Metal4 orange and Metal5 red, and the used spares in purple.

Release 1.1 rebuilt
-------------------

The final database has the SHA-256 of run 18 (``72e7b68f...``), and the GDS,
now streamed with fixed dates, has ``fa1cebc6...``, the bytes of run 18's GDS
after ``scripts/gds_fixed_date.py``. ``ddm``: **SIGNOFF PASS**, 28 passed
(lock, frozen, rebuilt, levels, faults and record not applicable), with run
18's figures: setup +0.271 ns, hold +0.063 ns, power 29.841 mW with open
service 68.3% and idle 8.3%. Every own check passes as in run 18.

The first sign-off of the ECO
-----------------------------

On the ECO of bb52a84, ``ddm_eco1`` failed ``electrical``::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_sample_in.u_ring.u_macro/A_WEN 0.6759 ns (at most 0.5952)

The chain link of ``settings_written`` had been taken from
``u_sample_in.ring_write`` to ``u_sample_in.ring_enable``, and the net of
``ring_write`` also drives the ring's ``A_WEN``, so the spare's scan input hung
300 µm of wire on that pin. Commit 03c3faa passes over a link whose net drives
an SRAM pin; the ECO then took ``u_sample_in.ring_enable`` to
``u_sample_in.write_pending``. Every other check of that sign-off passed.

The ECO
-------

Its own lines (``build/flow/logs/eco1.log``, 1,303 s at 8 threads)::

   eco1: settings_written on u_sequencer.settings_written$_DFF_PN0_ (737 1162) clock clock_split_net11372 from clk, leaf 99 um away, chain u_sample_in.ring_enable$_DFF_PN0_ -> u_sample_in.write_pending$_DFF_PN0_
   eco1: block_mixed on u_sequencer.block_mixed$_DFF_PN0_ (1238 898) clock clknet_leaf_42_u_sequencer.record_clk from u_sequencer.record_clk, leaf 81 um away, chain u_sequencer.next_center\[7\]$_DFFE_PN0P_ -> u_sequencer.next_spacing\[3\]$_DFFE_PN0P_
   eco1: finished_mixed on u_sequencer.finished_mixed$_DFFE_PN0P_ (1345 1166) clock clknet_leaf_4_u_sequencer.record_clk from u_sequencer.record_clk, leaf 48 um away, chain u_sequencer.next_block\[6\]$_DFFE_PN0P_ -> u_sequencer.next_block\[5\]$_DFFE_PN0P_
   eco1: pass_mixed on u_sequencer.pass_header_settings\[3\]$_DFF_PN0_ (1266 781) clock clknet_5_0__leaf_u_sequencer.pass_clk from u_sequencer.pass_clk, leaf 61 um away, chain u_sequencer.pass_spacing\[14\]$_DFF_PN0_ -> u_sequencer.pass_spacing\[13\]$_DFF_PN0_
   eco1: pending_mixed on u_map.pending_settings\[3\]$_DFF_P_ (1915 1125) clock clknet_4_12__leaf_u_map.frame_clk through eco1_pending_mixed_clock from u_map.frame_clk, leaf 129 um away, chain u_map.pending_counts\[26\]$_DFF_P_ -> u_map.pending_number\[5\]$_DFF_P_
   eco1: active_mixed on u_map.active_settings\[3\]$_DFF_P_ (1641 1227) clock clknet_4_6__leaf_u_map.active_clk from u_map.active_clk, leaf 11 um away, chain u_map.active_counts\[1\]$_DFF_P_ -> u_map.active_counts\[0\]$_DFF_P_
   eco1: 7 clock nets touched, worst estimated clock-pin slew 0.127 ns
   eco1: 2 touched nets of release 1.1 had Metal5 or Via4: _058996_ clock_split_net11372
   eco1: antenna load spare_21_a22oi_9 on eco1_settings_written beside eco1_mixed_held/A2, 10 um away
   eco1: antenna load spare_27_a22oi_9 on eco1_written_next_net beside u_sequencer.settings_written$_DFF_PN0_/D, 16 um away
   eco1: antenna load spare_15_a22oi_9 on eco1_finished_mixed beside eco1_not_finished/A, 24 um away
   eco1: no unused a22oi within 100 um of u_sample_in.write_pending$_DFF_PN0_/SCD
   eco1: antenna reroute of eco1_settings_written_scan_1_net
   eco1: 0 router markers, 0 nets with antenna violations
   eco1: 27 spare cells used

The touched clock pins, by leaf (slow corner, placement estimate): the far
flop's buffer input and the seven other sinks of
``clknet_4_12__leaf_u_map.frame_clk`` at 0.126 to 0.127 ns with 8 loads,
``clknet_5_0__leaf_u_sequencer.pass_clk`` 0.090 ns (5 loads),
``clknet_leaf_4_u_sequencer.record_clk`` 0.077 ns (6),
``clknet_leaf_42_u_sequencer.record_clk`` 0.067 ns (3),
``clknet_4_6__leaf_u_map.active_clk`` 0.098 ns (7), ``clock_split_net11372``
0.083 to 0.110 ns (6) and the far flop's own pin 0.038 ns. The ECO routed
82 nets, 2 of them nets of release 1.1 with Metal5; ``spares_used.csv`` lists
the 27 cells (specification, Spare cells used).

ddm_eco1
--------

``ddm_eco1``: **SIGNOFF PASS**, 29 passed (lock, rebuilt, levels, faults
not applicable; record written), 2 hours 0 minutes with the sign-off of
``ddm`` beside it for the first hour. Its ``[frozen]`` check passed 9 of 9
items: ports, base layers (0 changes), pins, pin order, outline, the clock
tree with the 13 names of its exception (the six spare flops under both
names and the clock buffer of the far flop), TopMetal1 and TopVia1. Its
figures: 27 cells added and 27 removed, which are the 27 renamed spares, 0
resized, 0 moved, 95 nets rerouted (the 82 that the ECO touched and 13
neighbours that the router moved). Wire grew by 8.6 mm, 0.7 mm of it on
Metal5. DRC 0 markers, LVS clean, IR drop 0.061% (as release 1.1), 100% of
lines and 99.8% of branches covered, mutants 29 of 30 and 18 of 20 in control
logic (the three survivors of release 1.1, verification plan, Mutants),
equivalence with the patched synthesis and the patched RTL proved. The own
checks on the changed layout: scan flush of 8 chains of 688 to 691 flops,
four-state reset, gated flops 99.3%, floorplan (with the six new flops on the
chains and clocked, 333 spare cells left, 24 of them flops), power 68.3% and
8.3%.

.. list-table:: Sign-off timing (ns), release 1.1 (run 18, and ``ddm`` in run 21) and release 1.2
   :header-rows: 1

   * - Mode and corner
     - Setup, 1.1 / 1.2
     - Hold, 1.1 / 1.2
   * - func, slow
     - +0.271 / +0.241
     - +0.215 / +0.215
   * - func, typical
     - +1.944 / +1.942
     - +0.123 / +0.126
   * - func, fast
     - +2.654 / +2.653
     - +0.063 / +0.063
   * - shift, slow
     - +20.948 / +20.692
     - +0.215 / +0.215
   * - shift, typical
     - +24.488 / +24.346
     - +0.123 / +0.126
   * - shift, fast
     - +26.493 / +26.413
     - +0.063 / +0.063

The five worst setup paths at the slow corner in mode func (the first four
with the cells of their launch clock, ``clock_split_net11372`` and FFT stage
2's gate, and of their logic: ``sg13g2_sdfrbpq_1``, ``buf_1``, ``nor2``,
``nand2``, ``o21ai``, ``xor2`` and ``xnor2`` cells, ``a21oi``)::

   +0.2410 u_fft.g_stage[2].u_stage.out_im[8] -> u_fft.g_stage[2].g_twiddle.u_twiddle.product_re_sum[1]   (1.1: +0.2744)
   +0.2566 u_fft.g_stage[2].u_stage.out_im[8] -> u_fft.g_stage[2].g_twiddle.u_twiddle.product_re_carry[2] (1.1: +0.2898)
   +0.2570 u_fft.g_stage[2].u_stage.out_re[7] -> u_fft.g_stage[2].g_twiddle.u_twiddle.product_im_sum[6]   (1.1: +0.2711)
   +0.2621 u_fft.g_stage[2].u_stage.out_re[8] -> u_fft.g_stage[2].g_twiddle.u_twiddle.product_im_low     (1.1: +0.2759)
   +0.2772 u_fft.g_stage[2].u_stage.out_re[10] -> u_fft.g_stage[2].g_twiddle.u_twiddle.product_im_sum[5]  (1.1: +0.2912)

They are release 1.1's five worst paths, each 14 to 34 ps later. Their launch
clock passes ``clock_split11412``, the driver of ``clock_split_net11372``,
which now drives six loads (138 fF, 118 before) because the flop of
``settings_written`` joined it; that leaf is 9 ps slower, FFT stage 2's gate
5 ps, and ``out_im[8]`` drives 86 fF instead of 82 beside a rerouted net. No
other leaf of that part of the free tree is within reach of a free cluster,
so metal alone cannot restore the 30 ps; the worst setup slack, +0.241 ns,
stays above release 1.0's +0.102 ns.

The five worst hold paths at the fast corner in mode func::

   +0.0630 u_replica_in.u_bank_b.read_issued -> u_replica_in.u_bank_b.read_data[4]
   +0.0647 u_replica_in.shadow_center[3] -> u_replica_in.shadow_center[4]   (1.1: +0.0630)
   +0.0717 u_replica_in.config_last -> u_replica_in.payload_count[0]       (1.1: +0.0705)
   +0.0737 u_lag_buffer_b.g_lag[10].value[12] -> u_lag_buffer_b.g_lag[1].value[13]
   +0.0752 u_sample_in.read_odd -> u_sample_in.data_odd

The hold cells and delay cells on them are those of release 1.1
(``sg13g2_dlygate4sd1_1`` to ``sd3_1`` on the scan inputs and the SRAM read
data).

Every path through the change, ``make eco1-paths`` (the project's STA on the
views' SPEF with 5% derates, setup at the slow corner and hold at the fast
corner, mode func), is positive: setup at least +1.706 ns (into
``settings_written/D`` from ``next_coherent[7]``), hold at least +0.088 ns
(``settings_written`` into ``block_mixed``, whose clock is a gated leaf
behind the free leaf of ``settings_written``).

Power, from the project's power check on the changed netlist with the bench
copy (typical corner, mW):

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.1
     - Release 1.2
     - Change
   * - full load
     - 29.841
     - 29.856
     - +0.015
   * - open service
     - 20.383 (68.31%)
     - 20.397 (68.32%)
     - +0.014
   * - idle
     - 2.482 (8.32%)
     - 2.492 (8.35%)
     - +0.010

Not run: a second whole build of release 1.1 for the GDS (the GDS of run 18,
with its dates set, stands as the first); ``--release`` on ``ddm`` (run 22
runs it on ``ddm_eco1``).

Every other setup figure is also a little smaller than release 1.1's. At the
typical and fast corners in mode func the worst check is the recovery of
``rst_n`` into the reset synchronizer, 1 to 2 ps less. In mode shift, where
``test_mode`` bypasses the synchronizer, the worst check is the recovery of
``rst_n`` into the new ``settings_written`` and into FFT stage 2's delay
flops: +20.692 ns at the slow corner against +20.948 ns, because the reset
tree now carries the four new reset pins (the reset arrives 0.17 ns later
at ``u_fft.g_stage[2].g_ring.u_delay.column[5]``). These stay more than
20 ns inside the 50 ns shift period.
