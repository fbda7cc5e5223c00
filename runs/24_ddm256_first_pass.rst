Run 24: first pass of ddm256 to GDS and its sign-off
====================================================

Run 24 takes the derivative ``ddm256`` from run 23's placement through the
clock tree, routing, the timing ECO, the GDS and the views, in the project's
working copy at 6 threads, with ddm's own flow running beside it at 8. The
sign-off run and the own checks (run 25's function checks among them) read
this layout. The inputs are those of commit ea2ddf6 for the flow (the SRAM
advances below), and the sign-off configuration and own checks of the same
commit.

.. image:: 24_routed.png
   :width: 800
   :alt: routed ddm256, three tiers of SRAM macros with their pins to the north

Verdict: every check of ``signoff run signoff/ddm256.toml`` passes (29
passed), and the run ends in **SIGNOFF FAIL** for one reason only: the
record check finds no row for ``ddm256`` in ``runs/signoff.csv``::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ddm256: run once with --record, and commit it
   SIGNOFF FAIL ddm256 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The row is written by the release build with ``SIGNOFF_ARGS=--record``. Every
own check passes (``make ddm256-checks``): scan flush of 8 chains of 992 to
993 flops, four-state reset, gated flops 99.5% (7,903 of 7,943 on 243
gates), floorplan at level ddm256, power with both ratios and the two spans.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time at 6 threads
     - Peak memory
   * - synthesis, floorplan, grid
     - 46 s, 3 s, 2 s
     -
   * - placement
     - 156 s
     -
   * - clock tree and its repairs
     - 380 s
     - 1.0 GB
   * - routing (global 146 s, detailed 733 s, repairs and antennas)
     - 1,666 s
     - 4.4 GB
   * - timing ECO (extraction, repairs, incremental route)
     - 391 s
     - 4.6 GB
   * - finish and views
     - 24 s and 108 s
     - 1.2 GB

The flow took about 46 minutes. The sign-off run took 38 minutes for DRC and
11 for everything else, and the own checks 6 minutes.

SRAM clock advances
-------------------

A first tree with every macro at 1.0 ns gave the need of each macro from its
slacks before repair (``make ddm256-advance``, which reads the tree before
repair). Each macro then takes its need plus 0.15 ns, the error that the tap
search accepts. The second tree, the one kept, placed the taps and the route
moved them a little:

.. list-table:: Advance at the slow corner (ns)
   :header-rows: 1

   * - Macro
     - Need (first tree)
     - Chosen
     - Tap at the tree stage
     - Routed, slow
     - Routed, fast
   * - ``u_sample_in.u_ring``
     - 0.759
     - 0.91
     - 1.054
     - 1.057
     - 0.428
   * - ``u_fft.u_delay128``
     - 0.862
     - 1.01
     - 1.065
     - 1.032
     - 0.423
   * - ``u_correlate.u_spectrum``
     - 0.726
     - 0.88
     - 0.836
     - 0.745
     - 0.377
   * - ``u_replica_in.u_bank_a``
     - 0.724
     - 0.87
     - 0.973
     - 1.072
     - 0.477
   * - ``u_replica_in.u_bank_b``
     - 0.724
     - 0.87
     - 0.930
     - 0.934
     - 0.464
   * - ``u_map.u_store``
     - 0.933
     - 1.08
     - 1.059
     - 0.951
     - 0.434
   * - ``u_zoom.u_acc_a``
     - 0.989
     - 1.14
     - 1.275
     - 1.318
     - 0.579
   * - ``u_zoom.u_acc_b``
     - 0.923
     - 1.07
     - 0.900
     - 0.929
     - 0.452

Every routed advance lies inside the kit's window (0.60 to 1.76 ns) and at
or above its need. Two macros ended well below their target: the tap search
found no tree net for ``u_zoom.u_acc_b`` within 0.15 ns of its target in five
rounds and kept the closest (0.900 ns, under its need of 0.923 ns at the tree
stage, 0.929 ns once routed), and ``u_map.u_store`` lost 0.11 ns in routing
(0.951 ns against a need of 0.933 ns). Hold repair covered their data
inputs, and the worst hold slack into a macro at the slow corner is
``u_zoom.u_mac_b.write_data[40]`` into ``u_zoom.u_acc_b`` at +0.094 ns. This
is the same macro as ddm's known miss (release 1.1, the open list of the
README).

Congestion and routing
----------------------

Global routing before repair, with no overflow on any layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          243616        111724           45.86%             0 /  0 /  0
   Metal3          432481        179831           41.58%             0 /  0 /  0
   Metal4          605811         71710           11.84%             0 /  0 /  0
   Metal5          695231         76199           10.96%             0 /  0 /  0

Detailed routing ended with 0 router markers and, after one round of antenna
repair (26 diodes), 0 antenna violations. The wire is 3.22 m (Metal2 0.89,
Metal3 1.32, Metal4 0.49, Metal5 0.51 m).

Timing through the flow
-----------------------

.. list-table:: Worst slack at the slow corner, func (ns)
   :header-rows: 1

   * - Point
     - Setup
     - Hold, worst corner
   * - placement, ideal clock (run 23)
     - +0.223
     - -0.261 (before the tree)
   * - tree stage, after its repairs
     - +0.06
     - +0.04
   * - global route, before and after repair
     - -1.240, then +0.001
     - -0.233, then -0.007 (fast)
   * - detailed route, extracted, before the ECO
     - -0.002
     - -0.020 (slow), -0.014 (fast)
   * - after the ECO, flow extraction
     - +0.109
     - +0.050 (fast)
   * - sign-off
     - +0.282
     - +0.066 (fast)

.. list-table:: Sign-off slack (ns)
   :header-rows: 1

   * - Mode and corner
     - Setup or recovery
     - Hold
   * - func, slow
     - +0.282
     - +0.094
   * - func, typical
     - +1.750
     - +0.093
   * - func, fast
     - +2.532
     - +0.066
   * - shift, slow
     - +21.056
     - +0.204
   * - shift, typical
     - +24.525
     - +0.126
   * - shift, fast
     - +26.509
     - +0.066

The five worst setup paths at the slow corner (func):

.. list-table::
   :header-rows: 1

   * - Slack
     - Path
     - Cause
   * - +0.282
     - ``u_reset_sync.stage2`` to the enable of ``u_zoom.u_address_b_gate``
     - the reset synchronizer keeps an early clock on purpose, and its fan-out
       into the gate enables crosses the die through nor2b, a21oi, ten
       buffers and an inverter to an o21ai
   * - +0.284
     - ``u_reset_sync.stage2`` to the enable of ``u_fft.g_stage[7].u_stage.u_gate``
     - the same reset tree, ending in nand3b
   * - +0.317
     - ``u_fft.g_stage[3].g_ring.u_delay.read_data[13]`` to ``g_word[7].word[17]``
     - stage 3's 32-word circular buffer, twice as long as at 128 points:
       the read register feeds the butterfly's adder and rounding (17 logic
       cells), and the sum fans out to every word of the buffer through ten
       buffers
   * - +0.364, +0.365
     - ``rst_n`` to ``u_reset_sync.stage1`` and ``stage2``
     - the reset input's bound (``set_max_delay``), as in ddm

The worst hold paths at the fast corner (func and shift alike) are
``u_reset_sync.stage1`` to ``stage2`` (+0.066, the synchronizer's own
shift), the ring words of stage 3 (``g_word[13].word[13]`` to ``word[12]``,
+0.068, and ``g_word[8].word[20]`` to ``word[14]``, +0.070) and
``u_sequencer.previous_incoherent[7]`` to ``[5]`` (+0.070), each a
flop-to-flop path on one leaf with no logic. At the slow corner the five
worst are all code B's accumulator write data into ``u_zoom.u_acc_b``
(+0.094 to +0.120), the macro whose advance ended below its need.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ddm256 (run 24)
     - ddm (run 21)
   * - placed cells
     - 54,126, cell area 1.045 mm² (plan: about 53,000)
     - 45,280, 0.790 mm²
   * - synthesized cells (sign-off's count)
     - 101,193 (limit file ceiling 106,000 planned)
     - 84,585
   * - die
     - 2,737.92 x 1,379.70 µm
     - 2,573.28 x 1,300.32 µm
   * - clock, slow corner
     - mean insertion 3.09 ns, port registers within 0.351 ns of the mean,
       clock-pin slew 94.8 ps at typical
     - 2.82 ns, 0.35 ns, 97 ps
   * - static IR drop
     - VDD 0.101%, VSS 0.085%
     - 0.061%
   * - DRC and LVS
     - 0 markers, LVS clean
     - 0 markers, LVS clean

Power of the cells at the typical corner, from the three workloads at 256
points on the final netlist (``make ddm256-checks``; the window is 14 windows
of 1,344 cycles from cycle 9,408, after frame 0 is out)::

   run            sequential  combinational  clock    cells (mW, SRAMs excluded)
   workload           15.376         12.363   8.937    36.677
   open_service       10.310          8.284   6.393    24.987
   idle                0.550          0.299   1.790     2.638
   idle / full load            7.2% (at most 15%)
   open service / full load   68.1% (at most 70%)
   full load by halves       36.548 and 36.814 mW, 0.73% apart (at most 1%)

These figures read the slow SPEF with its capacitance scaled back to nominal,
since the flow writes no typical SPEF, as ddm's power check does.

Not run here: the release build from an empty ``build/`` and the hand-off of
ddm256, which follow in the release run.
