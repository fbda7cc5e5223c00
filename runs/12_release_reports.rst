Run 12: reports on the release-1.0 build
========================================

Every figure here is of run 10's build (commit d518a94, layout ``5_eco.odb``
md5 cde7975f), the signed-off release 1.0. Nothing was rebuilt. The reports
were made by the generators of commits 484243c and 3b4ede9 from a copy of that build
folder, with its stage databases, the views' parasitics and the three power
runs.

We wanted to know what the flow's buffers cost and why each hold buffer is
there before any change to the repair steps. Four reports answer this. The
first sorts the repair and hold buffers by reason, unit and stage. The
second follows every hold buffer to the hold path it serves. The third
sorts the tie cells by what they hold, and the fourth is the power breakdown
of run 07 with each item's own open/full ratio.

Commands
--------

.. code-block:: sh

   make repair-report THREADS=2 REPORT_FOCUS="hold13272 hold13165"    # 3 min 10 s, build/reports/repair.rpt
   make tie-report                 # 5 s, build/reports/ties.rpt
   make power-breakdown            # 55 s
   make reports-selftest

The inputs are make variables (``REPORT_BUILD``, ``REPORT_DATABASE``,
``REPORT_SPEF_SLOW``, ``REPORT_SPEF_FAST``, ``REPORT_SDC``, ``REPORT_POWER``),
so the same targets run on any build. ``make reports-selftest`` points each
report at a power folder whose workload SAIF is missing or at a missing
layout, and every one stops with an error:

.. code-block:: text

   BREAKDOWN FAIL no activity for workload in tests/cases/checks/report_no_saif/power.tcl
   REPORT FAIL no tests/cases/checks/report_missing.odb
   BREAKDOWN FAIL no activity for workload in tests/cases/checks/report_no_saif/power.tcl
   selftest: every report fails on its bad input

How the buffers are sorted
--------------------------

The stage of a buffer is the first stage database that holds its name. The
reason comes from OpenROAD's name prefix, which we matched to the stages and
their logs. ``place`` cells appear in ``3_1_global``, so they are the repair
buffers that timing-driven global placement keeps (3,540 inserted, 3,176
left). ``fanout``, ``wire`` and ``load_slew`` come from ``repair_design`` at
placement (its log gives 1,252 buffers, which is 1,187 + 62 + 3) and
``input`` and ``output`` from ``buffer_ports``. The tree stage adds six
``wire`` and four ``max_length`` cells on clock nets, then ``repair_design``
(721 buffers, which is 682 + 33 + 6) and hold repair (246). Global route adds
433 in ``repair_design``, four ``rebuffer`` cells in setup repair and 286
hold buffers. The ECO adds 47 hold buffers and one ``fanout`` cell.

``wire`` cells split a long wire for its length, slew or load, and
``max_length``, ``load_slew`` and ``max_cap`` mark the limit that a junction
broke. Placement sets no length limit and its log finds no long wires, so a
``wire`` cell from placement counts as slew or capacitance. A hold buffer is
scan only if every endpoint behind it is an ``SCD`` pin, and shared if some
are. The unit and the power per instance are found as in
``power_breakdown.py``.

.. code-block:: text

   By reason                          count  area um2  full mW  open mW  idle mW
   hold, functional                     198    3233.3    0.108    0.100    0.087
   hold, scan only                      295    4817.2    0.072    0.048    0.001
   hold, scan and functional             86    1404.3    0.005    0.003    0.000
   setup repair                           4      47.2    0.002    0.002    0.000
   slew or capacitance                   72    1028.8    0.031    0.029    0.001
   wire length                         1147   18234.7    1.294    0.858    0.132
   wire length, clock net                10     279.4    0.400    0.400    0.371
   fanout                              1188    8625.7    0.135    0.088    0.001
   port buffers                          86     624.2    0.049    0.048    0.042
   global placement repair             3176   24285.7    2.217    1.445    0.041
   total                               6262   62580.5    4.313    3.020    0.676

   By stage
   placement                           4514   34475.4    2.426    1.606    0.085
   tree stage                           977   15972.2    1.296    1.017    0.491
   global route                         723   11358.1    0.569    0.383    0.099
   ECO                                   48     774.7    0.021    0.014    0.001

The largest units are ``u_fft.g_stage[2]`` (925 buffers, 0.794 mW at full
load), ``u_fft.g_stage[4]`` (547, 0.484 mW) and ``u_zoom.u_mac_a`` (741,
0.451 mW). The ten clock-net buffers of the tree stage count as free clock
tree in the power breakdown, which is why its repair and hold buffers come to
3.913 mW and this report to 4.313 mW.

Hold buffers
------------

All 579 hold buffers are ``sg13g2_dlygate4sd3_1``. For each one the report
times the worst min path through it at the fast corner, on ``6_final.odb``
with the views' fast parasitics (``ddm_fast.spef``, the flow's own
extraction) and the functional constraints with ``scan_en`` free, as the
flow repairs hold. The clock arrivals are those of the path at the launching
and capturing clock pins. The gate and leaf of each side are read from the
clock path. "Without" is the slack less the buffer's own delay.

A buffer whose path passes by 0.05 ns or more without it is counted as
"passes without it", and one that passes at 0 ns but not by 0.05 ns as
"extra hold margin". The others take their cause from the path.

.. code-block:: text

   cause                              count  full mW  difference min/median/max ns  median delay  median hold time
   SRAM clock advance                    28    0.020   -0.219  -0.202  -0.106               0.261             0.352
   branches of different gates            1    0.001    0.384   0.384   0.384               0.276            -0.095
   scan chain crossing gate branches    124    0.033    0.190   0.267   0.439               0.252            -0.092
   extra hold margin                    198    0.039   -0.208   0.225   0.382               0.245            -0.094
   passes without it                    228    0.092    0.018   0.158   0.352               0.244            -0.095

   path kind                          count  difference min/median/max ns
   SRAM                                  32   -0.219  -0.202  -0.106
   functional, across gates             125    0.085   0.220   0.384
   port                                  60   -
   scan, across gates                   362    0.018   0.223   0.439

Every hold path between flops runs from one clock gate to another (the
ungated tree counting as one). None runs between flops of the same gate. On the 32 SRAM paths a flop drives a
macro input. At the fast corner the macro pin is clocked 0.11 to 0.22 ns
before its flops, which would help hold, but the macro inputs ask for a
hold time of about 0.35 ns, where a flop asks for about −0.09 ns. The 60 port paths start at an input port with its
0 ns minimum delay. 228 buffers, 39% of the total, are no longer needed on
the final layout, and another 198 are there only for the 0.05 ns margin.

The worst setup path between registers at the slow corner with the views'
parasitics is ``u_zoom.u_mac_a.power_sum[2]`` to ``u_map.write_data_a[4]``
at −0.115 ns, as in the flow's ``timing_final_slow.rpt``. The sign-off run
of run 10 extracts the layout on its own and gives +0.102 ns. Both hold
buffers on this path pass without themselves:

.. code-block:: text

   Worst setup path at the slow corner, scan_en held: u_zoom.u_mac_a.power_sum[2]$_DFF_P_/Q -> u_map.write_data_a[4]$_DFF_P_/D, slack -0.115 ns
     hold13272 adds 0.828 ns
     hold13165 adds 0.693 ns

   hold13272: cause passes without it, path kind functional, across gates, 32 endpoints behind it
     input net u_zoom.u_mac_a.power_sum[2] from u_zoom.u_mac_a.power_sum[2]$_DFF_P_/Q, 2 load(s): hold13272/A, u_zoom.u_mac_a.power_sum[0]$_DFF_P_/SCD
     u_zoom.u_mac_a.power_sum[2]$_DFF_P_/Q -> u_map.write_data_a[2]$_DFF_P_/D, slack 0.486 ns, buffer 0.299 ns, clock at launch 0.967 and capture 1.228 ns
     u_zoom.u_mac_a.power_sum[2]$_DFF_P_/Q -> u_map.write_data_a[4]$_DFF_P_/D, slack 0.939 ns, buffer 0.299 ns, clock at launch 0.967 and capture 1.228 ns

   hold13165: cause passes without it, path kind functional, across gates, 1 endpoints behind it
     input net _005516_ from _085542_/Y, 1 load(s): hold13165/A
     u_map.u_store.read_data[4]$_DFF_P_/Q -> u_map.write_data_a[4]$_DFF_P_/D, slack 0.405 ns, buffer 0.248 ns, clock at launch 0.995 and capture 1.228 ns

``hold13272`` sits between the launching ``Q`` and every functional load of
``power_sum[2]``, so it serves the 32 paths into ``u_map.write_data_a``. Its
worst is the one to ``write_data_a[2]`` at 0.486 ns. The flop's scan load
(``power_sum[0]/SCD``) stays on ``Q`` before the buffer. ``hold13165``
drives only ``write_data_a[4]/D`` and serves the path from
``u_map.u_store.read_data[4]`` (0.405 ns). Both buffers were added at global
route. At the fast corner their paths launch 0.23 to 0.26 ns before they are
captured.

Tie cells
---------

From ``6_final.odb``, with each tie net's routed length from its wires:

.. code-block:: text

   load kind        ties    hi    lo  median     p90  max um
   flop RESET_B     4624  4624     0     4.7     7.6    33.2
   macro            1854   372  1482    53.4   103.1   199.6
   flop data           1     1     0     4.3     4.3     4.3
   total            6479  4997  1482     5.2    60.1   199.6

Every tie drives exactly one pin and every tie net is routed. The flop data
tie is ``u_reset_sync.stage1/D``. The macro ties by pin class, all eight
macros together, are 352 each on ``A_BIST_BM``, ``A_BIST_DIN`` and ``A_BM``,
128 each on ``B_BIST_BM``, ``B_BIST_DIN``, ``B_BM`` and ``B_DIN``, 88 on
``A_DIN``, 69 and 34 on ``A_BIST_ADDR`` and ``B_BIST_ADDR``, and the rest on
single control pins. The longest nets (up to 199.6 um) go to
``u_replica_in.u_bank_b`` and ``u_replica_in.u_bank_a``, whose macros take
272 ties each.

Power by kind
-------------

``make power-breakdown`` on run 10's three power runs, with the new
open/full column:

.. code-block:: text

   kind                         full     open     idle full-open   excess open/full
   clock free                  1.494    1.494    1.494     0.000    0.456  1.000
   clock gated                 6.070    4.249    0.134     1.822    0.030  0.700
   clock gates                 0.378    0.300    0.156     0.079    0.037  0.792
   flops                      12.684    8.712    0.540     3.971   -0.103  0.687
   repair and hold buffers     3.913    2.620    0.305     1.293   -0.100  0.670
   logic                       5.617    3.711    0.031     1.906   -0.193  0.661
   ties, antennas              0.001    0.001    0.001    -0.000    0.000  1.000
   total                      30.157   21.086    2.662     9.071    0.127  0.699

The sums agree with ``report_power`` (30.1572 against 30.1567 mW at full
load). By unit, ``u_zoom.u_mac_a`` (0.984), ``u_zoom`` (0.996), the map
(0.899) and the free tree (1.000) stay near one, and ``u_zoom.u_mac_b``
(0.047) and ``u_correlate`` (0.554) lie far below.

Not checked
-----------

The hold report times one path a buffer, the worst through it, and judges
the buffer alone. Removing it would also take its input capacitance off the
net, and two buffers on one path are not judged together. The report uses
the flow's extraction, not sign-off's, so its slacks differ from those of
the sign-off run. Units of unnamed cells are a guess from their loads, as in
run 07. No change was tried.
