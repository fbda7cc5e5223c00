Run 08: the clock tree above the gates, judged at the tree stage
================================================================

Run 07 showed that open service is 0.431 mW over 69.5% of full load, and
that the only large part it shares in full with full load and idle is the
clock tree above the gates (2.51 mW in run 06). The FFT stages share power
with full load at 0.68, so a saving there hardly moves the ratio, and a saving
in code B's own logic makes it worse. This run tried changes to the free tree
only, from run 06's placement (``3_place.odb``, identical to what the frozen
floorplan gives), each judged by the project's power check on the tree-stage
netlist. The parasitics for that check were OpenROAD's placement estimate
(``estimate_parasitics -placement -spef_file``, with the stage's wire
values), so the figures compare with each other, not with a routed run.
Run 06's own tree stage gives 70.8% that way, against 70.9% routed. The
attempts ran that estimate from a scratch script. It is now ``make
power-tree`` (``flow/tree_power.tcl``), which gives attempt 6's figures to the
last digit (29.978, 20.916 and 2.513 mW) on attempt 6's database.

Attempts
--------

.. list-table:: Tree stage of each attempt (cells only, typical corner, mW; timing at the slow corner after the stage's repair)
   :header-rows: 1

   * - Attempt
     - Full load
     - Open service
     - Idle
     - Open / full
     - Free tree
     - Setup / hold (ns)
     - Skew, port worst (ns)
   * - run 06's tree stage
     - 31.329
     - 22.174
     - 3.544
     - 70.8%
     - 2.413
     - +0.06 / +0.05
     - 0.49, 0.20
   * - 1: trunk one size down, balance target from single-gate flops, one drive buffer a chain
     - 30.555
     - 21.478
     - 3.030
     - 70.3%
     - 1.913
     - +0.07 / +0.04
     - 0.87, 0.26
   * - 2: builder below the gates only, own repeaters on every clock net
     - 30.490
     - 21.253
     - 2.469
     - 69.7%
     - 1.338
     - -0.51 / +0.04
     - 1.62, 0.47
   * - 2b: free tree from place clusters of eight, doubled span a level
     - 30.488
     - 21.430
     - 3.056
     - 70.3%
     - 1.934
     - 0.00 / +0.05
     - 0.97, 0.51
   * - 2c: builder below the gates only, its long-wire repeaters on clk
     - 30.544
     - 21.400
     - 2.824
     - 70.1%
     - 1.702
     - -0.01 / +0.04
     - 0.62, 0.28
   * - 2d: as 2c, nets over the fanout limit split by count
     - 30.282
     - 21.132
     - 2.530
     - 69.8%
     - 1.410
     - -0.02 / +0.04
     - 0.54, 0.21
   * - 3: as 2d, one or two flops driven by their delay cell
     - 30.233
     - 21.094
     - 2.519
     - 69.8%
     - 1.400
     - -0.02 / +0.04
     - 0.55, 0.21
   * - 4: as 3, root buffer at the port, chains by place (review CT1 to CT6)
     - 30.113
     - 21.051
     - 2.647
     - 69.9%
     - 1.534
     - +0.09 / +0.04
     - 0.92, 0.23
   * - 5: as 4, macro clock heads of sg13g2_buf_4
     - 30.094
     - 21.032
     - 2.628
     - 69.9%
     - 1.515
     - +0.10 / +0.04
     - 0.91, 0.21
   * - 6: as 5, each macro clock taken from the nearest net within 0.15 ns of its target
     - 29.978
     - 20.916
     - 2.513
     - 69.8%
     - 1.400
     - +0.11 / +0.04
     - 0.91, 0.20

The builder grew an H-tree over the whole die on ``clk`` (65 buffers, 1.5 mW
even after attempt 1's sizing), whose symmetric branches reach the 71 gates,
39 ungated flops and 12 SRAM clock pins above the gated trees. Those branches
need no balance of their own, since the script balances the groups below the
gates with delay cells anyway. From attempt 2c on, the builder makes only the
141 gated trees (``-clk_nets``), and ``clk`` keeps the long-wire repeaters of
``-repair_clock_nets``, which follow the sinks as a Steiner tree does. Split by
a 150 µm span, the nets of that tree over the fanout limit gave one buffer to
each sparse gate (111 buffers with 1.4 loads each in 2c). Split by count
(2d), they give a buffer to each group of up to eight. Attempt 2 had the
lowest power but put 209 repeaters on the gated nets' first wires, which made
the tree 1 ns deeper and missed setup by 0.51 ns. Attempt 2b, a tree built
from place clusters, was no cheaper than the builder's own tree and put a port
register 0.51 ns from the mean.

Attempt 4 holds the fixes of the review of the change (design review,
section Review of the clock tree above the gates). Its root buffer and its
chains by place cost 0.12 mW on the free tree against attempt 3, so the ratio
went back up by 0.1 points.

Routed trial
------------

Attempt 2d went on through routing, the ECO, finishing and the views in a
scratch build (same scripts as the flow, 8 threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup (ns)
     - Fast hold (ns)
   * - global route, after repair
     - -0.009
     - +0.001
   * - ECO, after repair
     - +0.046
     - +0.050
   * - run 06, ECO, after repair (for comparison)
     - +0.279 (sign-off)
     - +0.042 (sign-off)

.. image:: 08_routed_trial.png
   :width: 800
   :alt: routed trial of attempt 2d

Detailed routing ended with 0 violations in 678 s, and the ECO with 0
router markers and 0 antenna nets. The power check on its final netlist and
extracted parasitics gave full load 30.283 mW, open service 21.158 mW
(69.9%) and idle 2.618 mW (8.6%), 0.08 points above its tree-stage figure.
Setup margin at the slow corner drops from +0.279 to +0.046 ns, because gates
get their clock earlier (mean gate arrival 1.45 against 1.71 ns) while the
reset synchronizer that feeds every gate enable is balanced to the flops.

What this does not reach
------------------------

Every attempt lands between 69.7% and 70.3% at the tree stage. The free tree
is down from 2.41 to 1.4 to 1.5 mW, and what is left of it is the macro
clock heads and tails (0.32 mW), the delay cells that bring the 39 ungated
flops to the target (0.3 mW), the repeaters of the trunk (0.35 mW) and the
splits (0.5 mW). The rest of the ratio-one power lies in code A's zoom path
and the map (run 07), which a clock-tree change does not reach. A run at
69.5% or below needs less power in those units, or a clock gate on the SRAM
clocks (the heads and tails of the two code B macros take 0.08 mW in open
service for nothing), and neither was tried here.
