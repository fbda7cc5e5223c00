Run 30: release 2.1 build, make signoff from an empty build
===========================================================

Run 30 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone
of commit f2a43c5 beside the project's folder, with an empty ``build/`` and
an empty ``HOME``, from 07:16:44 UTC. The ``ddm`` branch ran at 8 threads
and the ``ddm256`` branch at 6, side by side. A CI run of commit 7d11a60
shared the machine at the lowest priority from 07:33 for 872 s. The run
ended with ``rc 0`` after 81 minutes::

   signoff: 81 min, peak memory 22480 MB on the machine

.. image:: 30_routed.png
   :width: 800
   :alt: routed ddm of release 2.1

.. image:: 30_ddm256_routed.png
   :width: 800
   :alt: routed ddm256 of release 2.1

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Own checks
   * - ``ddm``
     - **SIGNOFF PASS**, 29 passed, 15 figures written to runs/signoff.csv
     - scan flush 8 chains of 689 flops, four-state reset, gated flops 99.3%
       (5,472 of 5,512 on 146 gates), floorplan, power 68.4% and 8.9%,
       self-tests
   * - ``ddm256``
     - **SIGNOFF PASS**, 29 passed, figures written to runs/signoff.csv
     - case check (22 cases, revision 2 in all 260 frames), scan flush 8
       chains of 992 to 993 flops, four-state reset, gated flops 99.5% (7,903
       of 7,943 on 243 gates), floorplan at level ddm256 (starting
       utilization 51.7% on the final layout), power 68.6% and 6.9%, halves
       0.64% apart, self-tests

The ECO stage did what run 29's scratch sessions had shown, at the same
thread counts::

   ddm:    eco: 1 nets with an open extraction, 1 ties added
           timing after repair slow: setup WNS 0.034 ns TNS 0.000 ns, hold WNS 0.129 ns
   ddm256: eco: u_fft.g_stage[2].g_twiddle.u_twiddle.product_re_low$_DFF_P_ misses by 0.208 ns
                with 0.587 ns to spare after it, clocked through sg13g2_dlygate4sd2_1
           timing after repair slow: setup WNS 0.022 ns TNS 0.000 ns, hold WNS 0.157 ns

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ddm``
     - ``ddm256``
   * - synthesized cells, logic cells, flops
     - 85,351, 36,213, 5,512
     - 101,198, 41,675, 7,943
   * - cells at the floorplan, starting utilization
     - 737,140 µm², 53.06%
     - 951,430 µm², 52.74%
   * - placed cells, cell area
     - 46,127, 0.805 mm²
     - 54,169, 1.031 mm²
   * - setup, func (slow / typical / fast, ns)
     - +0.253 / +1.685 / +2.486
     - +0.020 / +2.022 / +2.704
   * - setup, shift, slow (ns)
     - +20.915
     - +21.292
   * - hold, worst (ns)
     - +0.070 (fast)
     - +0.069 (fast)
   * - clock: mean arrival at the slow corner, port registers, slew (typical)
     - 3.186 ns, within 0.369 ns, 97.1 ps
     - 2.650 ns, within 0.299 ns, 104.1 ps
   * - static IR drop, VDD / VSS
     - 0.054% / 0.054%
     - 0.138% / 0.082%
   * - power of the cells, full load / open service / idle (typical, mW)
     - 30.433 / 20.824 / 2.710
     - 37.061 / 25.441 / 2.576
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean
   * - final database, GDS (SHA-256, first 16 digits)
     - ``120da6d420a93dd0``, ``020a223abbe3adfb``
     - ``414c0b0b673ed6ff``, ``f2acaa80074887d0``

The worst setup path of ``ddm`` is FFT stage 4's twiddle
(``u_fft.g_stage[4].u_stage.out_re[0]`` to ``product_im_low``, +0.253 ns),
then the reset input into the synchronizer (+0.268 ns). In ``ddm256`` the
worst is the path that the ECO's later clock closed (+0.020 ns), then FFT
stage 4's twiddle (+0.088 ns).

Stage times were 46 s (synthesis), 104 s (placement), 251 s (tree), 841 s
(routing), 257 s (ECO) for ``ddm`` and 54, 129, 320, 1,448 and 381 s for
``ddm256``. The sign-off runs took 1,598 s (``ddm``) and 1,941 s
(``ddm256``), most of it DRC.

``make power-breakdown`` on ``ddm``'s power runs, against release 1.1's
layout (run 18), full load in mW:

.. code-block:: text

   kind                         run 18   run 30
   clock free                    1.326    1.524
   clock gated                   6.199    6.392
   clock gates                   0.380    0.386
   flops                        12.768   12.754
   repair and hold buffers       3.776    3.752
   logic                         5.391    5.625
   total                        29.841   30.434

The new layout of ``ddm`` takes 0.593 mW more at full load than release
1.1's, most of it in the clock trees (+0.39 mW) and the logic (+0.23 mW).
Open service is 68.4% of full load and idle 8.9%. The cause of the clock
trees' share was not traced further.

Not checked here: the placed database of ``ddm256`` reads 51.4% starting
utilization in CI, under the floorplan check's bound, and stands in
signoff/pending. make signoff checks ``ddm256``'s final layout (51.7%) and
``ddm``'s placed database (52.0%).
