Run 35: release 2.2 build, make signoff from an empty build of c5de3ff
======================================================================

Run 35 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone
of commit c5de3ff beside the project's folder, with an empty ``build/`` and
an empty ``HOME``, from 14:09 UTC. A CI run of 4582550 (``.ci/run``, empty
``HOME``) shared the machine at the lowest priority and passed in 802 s.
The run ended with rc 0::

   signoff: branch ddm ended after 86 min
   SIGNOFF PASS ddm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ddm256: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: 110 min, peak memory 27364 MB on the machine

.. image:: 35_ddm256_routed.png
   :width: 800
   :alt: final database of ddm256 in run 35, cells coloured by unit

``ddm``: final database and GDS ``120da6d420a93dd0`` and
``020a223abbe3adfb``, byte for byte those of run 30 (release 2.1); every own
check passed, the antenna check with two gates inside the spectrum SRAM
standing at 202.0 on Metal3. Its figures are run 30's.

``ddm256``: tree and route databases ``7ca6b1b3...`` and ``a424bcdb...``
(those of run 34), final database and GDS ``583de72fe4b41f21`` and
``354eedcd5ac4266a``, the same as the ECO rerun of run 34. The route stage
gave 663 diodes and 5 ties of their own, the first ECO round 47 diodes
more; the rounds made 1, 14 and 1 later clocks and 0, 2 and 0 earlier ones.
Flow's final timing: +0.051 ns slow setup, +0.050 ns fast hold. Own
checks::

   FLOORPLAN PASS   (tie fanout: 1562 ties, at most 8 loads)
   SCAN PASS 8 chains of 992 to 993 flops shift through at 50 ns
   XSTATE PASS rep_ready, map_valid, map_last, scan_out are known from the end of reset on
   GATING PASS 99.5% of flops are behind a clock gate (at least 90%)
   ANTENNA PASS: no gate over 220, 2 between 200 and 220   (_104048_, sg13g2_nor4_1, 200.2 on Metal4)
   POWER PASS idle 7.0% and open service 68.6% of full load (37.13 mW); halves 37.016 and 37.254 mW, 0.64% apart
   SPEF PASS every net of build/ddm256/flow/views/ddm256_slow.spef joins all its pins

Sign-off figures of ``ddm256`` (report of the run):

.. list-table::
   :header-rows: 1

   * - Corner
     - func setup
     - func hold
     - shift setup
     - shift hold
   * - slow
     - +0.206
     - +0.112
     - +21.268
     - +0.112
   * - typical
     - +2.028
     - +0.081
     - +24.661
     - +0.081
   * - fast
     - +2.708
     - +0.060
     - +26.586
     - +0.060

54,906 placed cells, 1.035 mm², utilization 55.02%; clock mean arrival
2.641 ns (slow) and 1.110 ns (fast), port registers within 0.293 ns of the
mean (slow), clock-pin slew 106.4 ps (typical), skew 3.05 ns; IR drop
0.140% (VDD) and 0.082% (VSS); DRC 0 markers (862 rules), LVS clean; wire
3.294 m. runs/signoff.csv holds the figures that this run wrote.
