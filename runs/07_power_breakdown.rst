Run 07: breakdown of run 06's three power runs
==============================================

The layout behind these figures is run 06's (``06_routed.png``).

The power check of run 06 (commit a90a128, full load 31.369 mW, open service
22.233 mW, idle 3.655 mW, cells only at the typical corner) fails open service
at 70.9% of full load against a limit of 70%. This run splits those three
figures by kind of cell and by unit, to see which parts open service shares
with full load.

The breakdown (``make power-breakdown``) now reads the final netlist as well
as OpenSTA's power of every instance. A buffer, inverter or delay cell whose
input leads back through such cells to port ``clk`` is part of the free clock
tree, and one that leads back to a clock gate's output is part of a gated
tree. The flow's repair and hold buffers are recognized by their names
(``place``, ``wire``, ``hold``, ``rebuffer``, ``fanout``, ``load_slew``,
``max_length``, ``input``, ``output``, ``split`` and a number). A cell without
a unit in its name, which holds for every flat synthesis cell and every flow
buffer, is given the unit of most of its loads, followed up to 30 cells ahead.
The tree's dummy loads, whose outputs are open, take the unit of their
driver, and a clock gate takes the unit of the flops it clocks. This
attribution is a heuristic. The kinds and totals do not depend on it.

We ran ``python3 scripts/power_breakdown.py --build build/checks/power``, the
command of ``make power-breakdown``, from a scratch folder whose ``build``
held a copy of run 06's power folder (``power.tcl``, the three SAIF files,
the nominal SPEF and ``power.rpt``) and a link to run 06's flow folder. The
per-instance files were written into the copy, so run 06's build folder was
not touched. It took 32 s.

Totals
------

.. list-table::
   :header-rows: 1

   * - Run
     - Sum of instance power (mW)
     - report_power, cells (mW)
   * - full load
     - 31.3698
     - 31.3692
   * - open service
     - 22.2331
     - 22.2326
   * - idle
     - 3.6552
     - 3.6552

The sums agree with ``report_power`` to within 0.6 uW. Rounded to three
places, the full-load sum gives 31.370 mW where the power check printed
31.369 mW. The kinds below also match the groups of ``report_power``: the
flops give its 12.687 mW of sequential power, the free tree, gated trees and
gates its 9.222 mW of clock power, and logic, repair buffers and ties its
9.460 mW of combinational power (9.461 mW in the sum).

By kind
-------

Excess is open − 0.695 × full, which is what a change must remove to bring the
open-service ratio to 69.5%. It is 0.431 mW in all.

.. list-table::
   :header-rows: 1

   * - Kind (mW)
     - Full
     - Open
     - Idle
     - Full − open
     - Excess
   * - free clock tree
     - 2.512
     - 2.512
     - 2.512
     - 0.000
     - 0.766
   * - gated clock trees
     - 6.363
     - 4.459
     - 0.154
     - 1.904
     - 0.037
   * - clock gates
     - 0.347
     - 0.279
     - 0.151
     - 0.068
     - 0.038
   * - flops
     - 12.687
     - 8.715
     - 0.541
     - 3.972
     - −0.102
   * - repair and hold buffers
     - 3.843
     - 2.556
     - 0.266
     - 1.287
     - −0.115
   * - logic
     - 5.617
     - 3.712
     - 0.032
     - 1.905
     - −0.192
   * - ties, antennas
     - 0.001
     - 0.001
     - 0.001
     - 0.000
     - 0.000
   * - total
     - 31.370
     - 22.233
     - 3.655
     - 9.137
     - 0.431

By unit
-------

The 20 largest units at full load. The large units are split one level down.

.. list-table::
   :header-rows: 1

   * - Unit (mW)
     - Full
     - Open
     - Idle
     - Full − open
     - Excess
   * - ``u_fft.g_stage[2]``
     - 5.508
     - 3.723
     - 0.010
     - 1.785
     - −0.105
   * - ``u_fft.g_stage[4]``
     - 4.147
     - 2.825
     - 0.006
     - 1.321
     - −0.057
   * - ``u_fft.g_stage[3]``
     - 2.971
     - 2.073
     - 0.002
     - 0.898
     - 0.008
   * - ``u_fft.g_stage[6]``
     - 2.589
     - 1.757
     - 0.005
     - 0.832
     - −0.042
   * - free clock tree
     - 2.512
     - 2.512
     - 2.512
     - 0.000
     - 0.766
   * - ``u_zoom.u_mac_a``
     - 1.822
     - 1.793
     - 0.018
     - 0.029
     - 0.527
   * - ``u_correlate``
     - 1.713
     - 0.951
     - 0.012
     - 0.762
     - −0.239
   * - ``u_zoom.u_mac_b``
     - 1.619
     - 0.078
     - 0.018
     - 1.541
     - −1.047
   * - ``u_map``
     - 1.291
     - 1.162
     - 0.065
     - 0.129
     - 0.265
   * - ``u_fft.g_stage[5]``
     - 1.156
     - 0.793
     - 0.002
     - 0.363
     - −0.011
   * - ``u_replica_in``
     - 0.826
     - 0.512
     - 0.400
     - 0.314
     - −0.062
   * - ``u_fft``
     - 0.757
     - 0.521
     - 0.008
     - 0.236
     - −0.005
   * - ``u_zoom``
     - 0.714
     - 0.711
     - 0.008
     - 0.003
     - 0.214
   * - ``u_fft.g_stage[7]``
     - 0.684
     - 0.466
     - 0.002
     - 0.217
     - −0.009
   * - ``u_fft.g_stage[1]``
     - 0.439
     - 0.311
     - 0.000
     - 0.127
     - 0.007
   * - ``u_sample_in``
     - 0.321
     - 0.320
     - 0.234
     - 0.001
     - 0.097
   * - ``u_map.u_store``
     - 0.255
     - 0.255
     - 0.007
     - 0.000
     - 0.078
   * - ``u_fft.u_delay128``
     - 0.239
     - 0.175
     - 0.007
     - 0.064
     - 0.008
   * - ``u_sequencer``
     - 0.227
     - 0.220
     - 0.211
     - 0.006
     - 0.063
   * - ``u_zoom.u_acc_b``
     - 0.222
     - 0.076
     - 0.007
     - 0.146
     - −0.078
   * - 34 other units
     - 1.358
     - 0.999
     - 0.121
     - 0.363
     - 0.053

Grouped, the FFT (``u_fft`` and its stages) takes 18.490 mW at full load and
12.644 mW in open service, an open/full ratio of 0.684. Code B's own units
(``u_zoom.u_mac_b``, ``u_zoom.u_acc_b``, ``u_lag_buffer_b``,
``u_replica_in.u_bank_b``) take 2.165 and 0.269 mW.

Free clock tree
---------------

.. list-table::
   :header-rows: 1

   * - Master
     - Cells
     - Idle (mW)
   * - ``sg13g2_buf_8``
     - 46
     - 1.013
   * - ``sg13g2_buf_4``
     - 96
     - 0.787
   * - ``sg13g2_buf_16``
     - 9
     - 0.406
   * - ``sg13g2_dlygate4sd3_1``
     - 48
     - 0.291
   * - ``sg13g2_buf_2``
     - 4
     - 0.009
   * - ``sg13g2_inv_2``, ``sg13g2_inv_1``
     - 10
     - 0.006
   * - total
     - 213
     - 2.512

The free tree feeds 77 clock gates, 39 ungated flops, 12 SRAM clock pins and
4 antenna diodes. It spends the same 2.512 mW in all three runs.

Clock gates with the most spread flops
--------------------------------------

C is the wire capacitance of the nets in the gate's tree that feed further
buffers, from the nominal SPEF. The box is that of the flops' placed origins
in the final DEF.

.. list-table::
   :header-rows: 1

   * - Gate
     - Flops
     - Inner / leaf buffers
     - C (pF)
     - Tree, full / open (mW)
     - Flop box (um)
   * - ``u_zoom.u_count_gate``
     - 25
     - 11 / 15
     - 0.837
     - 0.289 / 0.289
     - 1,425 x 722
   * - ``u_sequencer.u_pass_gate``
     - 117
     - 25 / 32
     - 0.751
     - 0.001 / 0.001
     - 776 x 760
   * - ``u_sequencer.u_record_gate``
     - 251
     - 32 / 45
     - 0.741
     - 0.001 / 0.001
     - 826 x 563
   * - ``u_fft.g_stage[4].g_twiddle.u_twiddle.u_gate``
     - 113
     - 24 / 34
     - 1.076
     - 0.405 / 0.271
     - 775 x 431
   * - ``u_fft.g_stage[1].u_stage.u_gate``
     - 69
     - 17 / 16
     - 0.772
     - 0.331 / 0.248
     - 914 x 215
   * - ``u_correlate.u_read_gate``
     - 13
     - 5 / 5
     - 0.218
     - 0.050 / 0.050
     - 1,079 x 23
   * - ``u_fft.g_stage[3].u_stage.u_gate`` (for comparison)
     - 421
     - 12 / 56
     - 0.398
     - 0.596 / 0.414
     - 823 x 144

What the breakdown shows
------------------------

Most of open service's power is shared with full load, but not at a ratio
of one. The FFT stages run two transforms a window in open service and three
at full load, so their ratio is 0.684, a little below the target. A saving
of power ``s`` in a part whose open/full ratio is ``r`` takes
``s (r − 0.695)`` off the excess of 0.431 mW. For a part with ``r = 1`` that
is 0.305 ``s``, so a saving shared by both runs must be 0.431 / 0.305 =
1.41 mW to reach 69.5%. A saving in the FFT hardly moves the ratio and in
fact raises it (10% less FFT power gives 71.0%), and a saving in code B's own
logic makes it worse (10% less in ``u_zoom.u_mac_b`` gives 71.2%).

The power at a ratio near one sits in four places. The free clock tree
spends 2.512 mW in every run (0.766 mW of excess). The zoom's code-A path,
its shared control and code A's lag buffer (``u_zoom.u_mac_a``, ``u_zoom``,
``u_zoom.u_acc_a``, ``u_zoom.u_bin_gate``, ``u_lag_buffer_a``) spend
2.844 mW in open service (0.841 mW of excess), and
the map with its store and buffers 1.668 mW (0.416 mW). The always-on
control (``u_sample_in``, ``u_sequencer``, ``u_reset_sync``) spends
0.551 mW (0.162 mW). As a scale, halving the free tree alone would give
69.7%.

The spread table points at one case in the zoom. ``u_zoom.u_count_gate``
clocks 25 flops spread over 1,425 x 722 um through 11 inner buffers and
0.84 pF of wire, and spends 0.289 mW in both runs, half of what the gate of
FFT stage 3 spends on 421 flops. The sequencer's pass and record gates are
as spread but hardly ever open, so they cost nothing here.

The gated trees also hold 234 dummy loads of the tree builder
(``clkload``), which spend 0.088 mW at full load and 0.061 mW in open
service. Another 15 sit on the free tree at 0.019 mW.

Not checked
-----------

No change was tried, and the ratios quoted for savings are arithmetic on
this breakdown, not power runs. SRAM power is left out, as in the power
check. The unit of the flat synthesis cells and flow buffers is a guess from
their loads, so a unit's share of logic and repair buffers can be off by
cells on its borders.
