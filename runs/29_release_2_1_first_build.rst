Run 29: first build of release 2.1, make signoff from an empty build
====================================================================

Run 29 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone
of commit 6e167a9 with an empty ``build/`` and an empty ``HOME``: the first
layouts of ``ddm`` built from RTL that carries release 1.2's function and the
late-replica mend, and of ``ddm256`` from the same sources. Both branches ran
to the end in 81 minutes with a peak of 25.8 GB on the machine, and both
failed one sign-off check, so sign-off wrote no record rows.

.. image:: 29_ddm256_routed.png
   :width: 800
   :alt: routed ddm256 of run 29, the sample ring the leftmost macro of the north tier

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Own checks
   * - ``ddm``
     - SIGNOFF FAIL, 28 passed, failed ``parasitics``
     - scan flush 8 chains of 689 flops, four-state reset, gated flops
       99.3%, floorplan, power 68.4% and 8.9% (30.43 mW at full load),
       self-tests
   * - ``ddm256``
     - SIGNOFF FAIL, 28 passed, failed ``slack``
     - scan flush 8 chains of 992 to 993 flops, four-state reset, gated
       flops 99.5%, floorplan at level ddm256, power 68.6% and 7.0% (37.06
       mW), self-tests

DRC, LVS, antennas, IR drop, the bench on the netlists (``gatesim``),
mutants and coverage passed on both layouts.

ddm: a tie net that the extraction leaves open
----------------------------------------------

::

   FAIL  parasitics   0 of 3 items passed, 54 s
         fail slow_1p08V_125C: 1 of 46043 loaded nets have no or partial parasitics (unrouted or open?): _077788_

``_077788_`` is a shared tie (``sg13g2_tielo``) on eight constant pins of
``u_fft.u_delay128.u_macro``. Its wire is whole and LVS is clean, but in the
extracted network the pin ``B_DIN[26]`` hangs on a resistor of its own. The
router reached that pin by a Metal2 branch that starts at a Via2, in the
middle of the Metal2 branch that comes down from the tie, and the extraction
does not join the two there. The flow's own extractions show the same, at
the ECO (``eco_slow.spef``) and in the views, so ``scripts/spef_opens.py``
finds it in all three files::

   _077788_ u_fft.u_delay128.u_macro/B_DIN[26]

Routed again alone in a scratch session (its wire destroyed, an incremental
global and detailed route), the net took the same shape and the same open.
The fix in the ECO stage moves the pins apart to a new tie beside the first
of them (``open_tie_0``), so both nets route afresh. On run 29's routed
database at 8 threads the ECO then printed
``eco: 1 nets with an open extraction, 1 ties added``, and sign-off's
``parasitics`` and ``slack`` passed on its database (setup +0.253 ns, hold
+0.070 ns).

ddm256: a twiddle product register across the sample ring
---------------------------------------------------------

::

   FAIL  slack        38 of 39 items passed, 70 s
         fail setup/func/slow_1p08V_125C: -0.25444 ns (at least 0),
         u_fft.g_stage[2].u_stage.out_re[5]$_DFF_P_/Q to
         u_fft.g_stage[2].g_twiddle.u_twiddle.product_re_low$_DFF_P_/D;
         1 of 16516 endpoints miss, by 0.2544 ns in all

The placement split this cone of FFT stage 2's twiddle between the north
band (y about 1,010 µm) and the channel below the north tier (y about
800 µm), on both sides of the sample ring (x 337 to 754 µm, y 839 to
958 µm). Three of its nets run round the ring's west end, with their
repeaters at x of about 300 µm, and single-size cells drive them
(``sg13g2_xor2_1`` into 84 fF with a 1.1 ns edge, ``sg13g2_xnor2_1`` and
``sg13g2_a22oi_1`` into 46 fF). The launch clock arrives at 2.914 ns and the
capture clock at 2.214 ns, so 0.70 ns of the period go to skew. The
placement had -0.337 ns with ideal clocks (release 2.0: +0.223 ns), global
route -4.191 ns before repair and -0.251 ns after (release 2.0: -1.240 and
+0.001), the extracted route before the ECO -1.142 ns and after its repair
-0.208 ns.

The capture register's own paths had 0.59 ns to spare. A first try that
buffered the single-size drivers on the failing path left the ECO's repair
at -0.273 ns, so it was dropped. The fix kept in the ECO stage gives a flop
that still misses, and that is no port flop, a delay cell on its clock pin,
the smallest of the tree stage's three that covers the miss plus 0.1 ns and
fits in its spare slack::

   eco: u_fft.g_stage[2].g_twiddle.u_twiddle.product_re_low$_DFF_P_ misses by 0.208 ns
        with 0.587 ns to spare after it, clocked through sg13g2_dlygate4sd2_1
   timing after repair slow: setup WNS 0.022 ns TNS 0.000 ns, hold WNS 0.157 ns

On run 29's routed database at 6 threads, sign-off's ``slack``,
``parasitics``, ``electrical`` and ``clocks`` then passed: setup +0.020 ns
at the slow corner, hold +0.069 ns.

.. list-table:: Sign-off figures before and after the ECO changes (scratch runs on run 29's routed databases)
   :header-rows: 1

   * - Figure
     - ``ddm``, run 29
     - ``ddm``, with the changes
     - ``ddm256``, run 29
     - ``ddm256``, with the changes
   * - parasitics
     - FAIL, 1 open net
     - PASS
     - PASS
     - PASS
   * - setup, func, slow (ns)
     - +0.222
     - +0.253
     - -0.254
     - +0.020
   * - hold, worst corner (ns)
     - +0.070
     - +0.070
     - +0.069
     - +0.069

Run 29's slack of ``ddm`` comes from extracted parasitics that miss the
open net's pin. The scratch runs judged only the checks named, on the ECO's
database before fill, so the whole sign-off of the changed flow is run 30.
