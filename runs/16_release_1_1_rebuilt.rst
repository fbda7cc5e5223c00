Run 16: release 1.1 rebuilt on a new machine, and the ECO's slow leaf edge traced
================================================================================

Run 16 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a fresh clone of
commit db30d13 with an empty ``build/``, from 17:47:47 UTC, on a machine that
replaced run 14's. Between a33a89d (run 14) and db30d13 only records,
documents and the repair report's default changed, so it rebuilds the layout
of release 1.1's first candidate (commit 1bbed7f, runs 14 and 15). It took
153 minutes in all: the flow 73 (routing 2,296 s), the own checks and the
sign-off run the rest. Other sessions shared the machine for most of it (run
17's tree stage at 8 threads and the diagnosis below), so the time says
little about the flow.

Verdict: **SIGNOFF PASS**, 28 checks passed (lock not applicable, since the
clone stood outside the project's folder; record written), and every own
check passes (scan flush 8 chains of 688 to 689 flops, four-state reset,
gated flops 99.3%, floorplan, power 68.2% and 8.1%).

It is the same layout as run 14's:

* ``runs/signoff.csv`` as this run wrote it has an empty ``git diff``
  against run 14's (setup +0.23841 ns, hold +0.056893 ns, cell area
  788,357 µm², wire length 2,524,170 µm, the rest);
* the power figures are run 14's to the last digit printed (29.699 /
  20.267 / 2.420 mW);
* the picture of the final layout is byte for byte run 14's
  (``14_routed.png``, md5 287c0f2a), so no new picture is committed;
* the ECO printed run 14's line: ``eco: 2 port flops moved on the clock
  tree, 1 leaf nets with a slow edge, 1 leaf buffers added``.

So release 1.1's first candidate rebuilds exactly from an empty build on
another machine at 8 threads.

The one slow leaf edge
----------------------

The tree stage's leaf rule was meant to leave the ECO's slow-edge rule
(flop clock pin at 0.17 ns or more at the slow corner, routed) with nothing
to do, and in runs 14 and 16 it left one net. ``make clock-slew-report``
(commit 4ec36c9, written for this) puts each flop's clock-pin slew at the
tree stage, on estimated wires, beside its slew on the routed block before
the ECO. On this build::

   Slowest routed edges (15)
    routed  estim.  ratio dist um  flop / clock net (driver)
     0.172   0.085   2.02     200  u_fft.input_valid$_DFF_PN0_ / clknet_2_2__leaf_u_fft.input_clk (sg13g2_buf_8)
     0.166   0.146   1.14     190  u_replica_in.shadow_offset[6]$_DFF_PN0_ / clknet_4_12__leaf_u_replica_in.shadow_clk (sg13g2_buf_4)
     0.166   0.146   1.14     189  u_replica_in.shadow_offset[2]$_DFF_PN0_ / clknet_4_12__leaf_u_replica_in.shadow_clk (sg13g2_buf_4)
     0.166   0.145   1.14     159  u_replica_in.shadow_offset[4]$_DFF_PN0_ / clknet_4_12__leaf_u_replica_in.shadow_clk (sg13g2_buf_4)
     0.165   0.142   1.16     157  u_replica_in.shadow_center[4]$_DFF_PN0_ / clknet_4_12__leaf_u_replica_in.shadow_clk (sg13g2_buf_4)
     0.162   0.146   1.11     156  u_lag_buffer_a.g_lag[5].value[15]$_DFF_P_ / clknet_2_0__leaf_u_lag_buffer_a.g_lag\[5\].lag_clk (sg13g2_buf_4)
     ...
   Flop clock pins at or over the ECO's 0.17 ns: 1 on 1 leaf nets
     0.172 ns (0.085 estimated) u_fft.input_valid$_DFF_PN0_ on clknet_2_2__leaf_u_fft.input_clk
   Largest routed-to-estimated ratios, pins estimated from 0.12 ns up on the same net (753 pins)
     1.16  0.142 -> 0.165 ns  u_replica_in.shadow_center[4]$_DFF_PN0_ on clknet_4_12__leaf_u_replica_in.shadow_clk
     1.14  0.145 -> 0.166 ns  u_replica_in.shadow_offset[4]$_DFF_PN0_ on clknet_4_12__leaf_u_replica_in.shadow_clk
     ...
   Largest ratio at any pin: 2.02; worst routed slew 0.172 ns

Two causes, each at the tree stage:

* The net ``clknet_2_2__leaf_u_fft.input_clk`` has its driver and six flops
  under the south edge of the sample ring macro (the floorplan check gives
  the macro at 254.82 to 671.46 µm in x and 945.00 to 1,063.78 µm in y) and
  ``u_fft.input_valid`` above its north edge. The estimate draws that wire
  straight across the macro; the router goes round it, and the far pin reads
  twice its estimated slew (0.085 to 0.172 ns). The tree stage's far rule
  splits such a net only with a pin more than 200 µm from its driver, and
  this one is 197 µm away, center to center, on the routed block. When the
  tree stage judged the net, its driver had not yet been legalized and stood
  1.9 µm inside the macro's south edge (946.9 µm; 936 µm once legalized), so
  a rule that asks for the driver to lie beyond the edge misses it too. The
  places come from scratch OpenROAD sessions on run 16's databases, one with
  a print added at the tree stage's split; their scripts are not committed,
  and the figures of the report above do not depend on them.
* Away from the macros, leaf nets reached 1.16 times their estimated slew
  (run 10: 1.12), so leaves sized to 0.15 ns estimated could route to 0.174
  ns, over the ECO's 0.17 ns. The worst such pins, on
  ``clknet_4_12__leaf_u_replica_in.shadow_clk``, routed at 0.166 ns.

The fix, commit 961520f, is run 17.
