Run 34: make signoff from an empty build of 6eeb335, ddm256's early launch on a clock gate
==========================================================================================

Run 34 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone
of commit 6eeb335 beside the project's folder, with an empty ``build/`` and
an empty ``HOME``, from 10:53 UTC. It ended with rc 2::

   signoff: branch ddm ended after 85 min
   signoff: branch ddm256 ended after 106 min
   signoff: 106 min, peak memory 25446 MB on the machine

.. image:: 34_ddm256_routed.png
   :width: 800
   :alt: final database of ddm256 in run 34, cells coloured by unit

``ddm``: final database and GDS ``120da6d4...`` and ``020a223a...``, byte
for byte those of run 30; **SIGNOFF PASS**, 29 passed; every own check
passed, the antenna check with two gates inside the spectrum SRAM standing
at 202.0.

``ddm256``: tree database ``7ca6b1b3...`` (that of runs 32 and 33), route
database ``a424bcdb...``. The route stage gave 663 diodes and 5 ties of
their own (1,847 SRAM pins held by a tie beside them); the ECO's three
rounds made 1, 14 and 14 later clocks and 0, 4 and 6 earlier ones.
Results::

   SIGNOFF FAIL ddm256 (not signed off): 27 passed; failed: slack, clocks
   setup/func/slow: -0.107 ns, u_fft.g_stage[2].u_stage.out_re[1]$_DFF_P_/Q to u_fft.g_stage[2].g_twiddle.u_twiddle.product_im_low$_DFF_P_/D; 4 endpoints miss
   hold/func/slow: -0.089 ns, u_fft.g_stage[1].u_stage.out_kind[1]$_DFF_P_/Q to u_fft.g_stage[2].u_stage.out_kind[1]$_DFF_P_/D (typ -0.059, fast -0.036; shift the same)
   port_skew/func/slow/clk: 0.517 ns (at most 0.5), u_fft.g_stage[2].g_ring.u_delay.read_pointer[0]$_DFF_PN1_/CLK
   slew/func/typ: 401.83 ps (at most 150), u_fft.g_stage[2].u_stage.out_im[3]$_DFF_P_/CLK; 5 pins over
   PASS tie fanout: 1562 ties, at most 8 loads (spare_34_tielo_2), limit 8
   ANTENNA PASS: no gate over 220, 2 between 200 and 220   (_104048_, sg13g2_nor4_1, 200.2 on Metal4)
   SCAN, XSTATE, GATING, FLOORPLAN PASS; POWER PASS idle 6.9% and open service 68.6% of full load (37.19 mW)

The two faults of run 33 are gone (electrical passed, tie fanout 8). The
new ones come from the ECO's earlier launch. Since ba044d0 it skips a net
whose buffer already drives 8 loads; ``clkbuf_0`` of FFT stage 2's ring
gate drives 8, so the walk up the tree went on to the net above it, the
output of the stage's clock gate ``u_fft.g_stage[2].u_stage.u_gate.u_cell``
(``sg13g2_slgcp_1``), and rounds 2 and 3 moved five output flops of the
stage there. In the ECO session that net's parasitics come from the
extraction before the move, so the new wire was not seen. Routed, read in
one session at the slow corner with the views' SPEF: the gate drives
0.106 pF at a slew of 0.666 ns and a delay of 0.646 ns (0.150 ns at the
stage-1 gate), and every flop below it takes its clock about 0.5 ns later
(``out_kind[1]`` of stage 2 at 3.479 ns, of stage 1 at 2.346 ns).

The mend (commit c5de3ff) lets the earlier launch take only a net that a
clock buffer drives. Rerun from run 34's route database with the mended
``flow/eco.tcl``, at the build's 6 threads, in a copy of its ``ddm256``
build folder: rounds 2 and 3 made 14 and 1 later clocks and 2 and 0
earlier ones, each onto a tree buffer's net (``clknet_3_5_0_...`` and
``clknet_3_6_0_...``); round 3 started at +0.044 ns. Flow's final timing::

   timing final slow: setup WNS 0.051 ns TNS 0.000 ns, hold WNS 0.075 ns TNS 0.000 ns
   timing final fast: setup WNS 2.688 ns TNS 0.000 ns, hold WNS 0.050 ns TNS 0.000 ns

and ``signoff run signoff/ddm256.toml --only slack,clocks,electrical`` on
that layout (no sign-off)::

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       10 of 10 items passed
   figures: period_ns=8.145 setup_slack_ns=0.20619 hold_slack_ns=0.060144

runs/signoff.csv was not taken from run 34.
