Run 04: the gating change of commit dced6dc through to GDS
==========================================================

Run 03 missed both power ratios, and most of the gap was the clock network.
Commit dced6dc moved the fine clock gates below unit gates and gated the
input registers on their port strobes, so that the free-running clock feeds
56 gates, 39 flops and the macros instead of 132 gates and 95 flops. This
run took that commit from a clean worktree through ``make flow THREADS=8``,
then ``make power`` and a partial ``signoff`` run (placement, routing,
antenna, slack, clocks, electrical). DRC, LVS and the other groups were not
run on it.

.. image:: 04_routed.png
   :width: 800
   :alt: routed block of run 04

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03 (4df5a59)
     - Run 04 (dced6dc)
   * - power, full load (mW, cells only)
     - 39.56
     - 38.35
   * - power, open service (mW)
     - 29.79
     - 28.12
   * - power, idle (mW)
     - 8.84
     - 6.51
   * - idle / full load (at most 15%)
     - 22.3%
     - 17.0%
   * - open service / full load (at most 70%)
     - 75.3%
     - 73.3%
   * - clock insertion, mean at the slow corner
     - 2.91 ns
     - 3.85 ns
   * - skew at the flops, slow corner
     - 0.87 ns
     - 1.35 ns
   * - setup slack, func, slow corner
     - -0.999 ns
     - -1.162 ns
   * - hold slack, fast corner
     - -0.025 ns
     - -0.009 ns
   * - router markers, antenna violations
     - 0, 0
     - 0, 0

Lines of the report::

    FAIL  slack   setup/func/slow_1p08V_125C: -1.1623 ns, u_sequencer.pass_dump[0]$_DFF_PN0_/Q to
                  u_zoom.acc_enable[0]$_DFF_PN0_/D; 7 of 11513 endpoints miss, by 2.967 ns in all
                  recovery/func/slow_1p08V_125C: -0.56362 ns, rst_n to u_reset_sync.stage1$_DFF_PN0_/RESET_B
    FAIL  clocks  port_skew/func/slow_1p08V_125C/clk: 0.80318 ns (at most 0.5), u_replica_in.write_a at 4.89, mean 4.087
                  slew/func/typ_1p20V_25C: 249.32 ps (at most 150); 30 of 5496 pins over

The gating cut the free trunk's idle power from 3.5 mW to 1.4 mW, but an
instance breakdown of the idle run now puts 3.9 mW, 60% of the idle power,
in 197 delay buffers of the clock network, which toggle in every cycle. The
tree builder adds them (as ``delaybuf`` cells) to balance shallow branches
against deeper ones, and the deeper gated branches ask for more of them; we
have not yet traced which sinks each chain serves. The cascaded gates also deepened the tree, which raised
the skew and moved the setup misses, the port-register skew and the reset
recovery over their limits. Without those delay buffers the ratios would be
near 7.5% and 70%, so the next work is the clock tree itself: balance the
gated branches without delay chains on the free trunk.
