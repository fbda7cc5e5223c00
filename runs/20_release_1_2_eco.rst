Run 20: the ECO of release 1.2 worked out on run 18's database
==============================================================

Run 20 is the set of ECO sessions (``openroad eco/eco1.tcl`` with
``FLOW_BUILD`` on run 18's build, 6 threads) that shaped the script of
release 1.2, from commit 312b94d to bb52a84, with partial sign-off runs of
``ddm_eco1`` on their layouts. Each session starts again from run 18's final
database (SHA-256 ``72e7b68f...``), so none of their results is the release;
run 21 builds that from the committed script.

The first sign-off of the bench on the patched copy (``--only
lock,design,bench,mutants,coverage``) passed every check: 15 of 15 bench
items, coverage 6 of 6 with the two exclusions of release 1.1, and mutants 2
of 2 with three survivors, the same three mutations as in release 1.1 under
the numbers of the new draw (28, 91 and 93; verification plan, Mutants).

Equivalence held from the first layout: on the layout of the first session,
``--only equiv,rtl,structure,crossings`` passed (equiv 31 s, rtl 168 s), so the
cones were mapped onto the spare kinds correctly at once.

.. image:: 20_eco_trial.png
   :width: 800
   :alt: routed block after ECO session 6 of run 20, on run 18's database

The picture is the layout of session 6, the last that wrote a GDS: the same
spares as run 21, the scan link of ``settings_written`` still between the
early SRAM strobes, and two nets still over the antenna rule.

What each session showed
------------------------

.. list-table::
   :header-rows: 1

   * - Session
     - What it tried
     - What happened
   * - 1
     - spares by nearest leaf, free flop in cluster 14 through a buffer
     - stop: the free tree's leaves for logic sit behind delay cells, and
       the nearest was 646 um away; its buffer input read 0.358 ns
       estimated against 0.145 ns (``eco1: STOP clock pin ... at 0.357776
       ns``)
   * - 2
     - ``settings_written`` on the early free leaf beside cluster 27
     - routed with 0 markers, 2 nets over the antenna rule; Metal5 and Via4
       changed on 6 nets (``[frozen]``: ``layer/Metal5: 6 changes``)
   * - 3
     - ``set_routing_layers -signal Metal2-Metal4`` for the changed nets
     - stop: ``[ERROR DRT-0155] Guide in net net7154 uses layer Metal5 ...
       outside the allowed routing range``
   * - 4
     - no global-route capacity on Metal5, and later Metal3 at 0.9
     - stop: ``[ERROR DRT-1231] Pin spare_27_a22oi_9/A1 does not have
       access point``, with 1,761 violations at 30% of the first pass
   * - 5
     - ``repair_antennas -jumper_only`` after detailed routing, with and
       without new global routes of the two nets, and with
       ``-ratio_margin 30`` before detailed routing
     - no jumper was inserted (``GRT-0012 Found 2 antenna violations`` and
       nothing after it); before detailed routing the margin also broke
       pin access as in session 4
   * - 6
     - the two antenna nets routed again with Metal2 free and Metal4 and
       Metal5 scarce
     - one of three nets mended per round; ``eco1_settings_written``
       (ratio 420.92 at ``eco1_mixed_held/A2``, at most 200) and
       ``eco1_finished_mixed`` (251.57 at ``eco1_not_finished/A``) stayed
   * - 7
     - the four inputs of the unused ``a22oi`` next to each pin still over
       the rule
     - loads taken in clusters 21 and 15 (10 and 24 um from the pins); the
       detailed router then stopped on ``DRT-0297 inst spare_21_a22oi_9 not
       found in db``, because the loads had been renamed after its first
       run. The script renames them after the last detailed route.

Timing of the second session's layout, signed off with ``--only
timing``, met every setup path and every hold path but one: the scan link
into ``settings_written`` from ``u_correlate.u_spectrum.read_issued`` missed
hold by 0.077 ns at the fast corner in both modes, because that link came
from another early leaf that is ahead of the register's own. Two spare
buffers on the scan path mended it (``slack`` 39 of 39). The chain link of
that register now joins two flops of the sample input on the free tree
(``u_sample_in.ring_write`` to ``u_sample_in.ring_enable``), 300 um away
instead of 600, one delay cell later than its own leaf, with the two
buffers between its output and the next flop; the 600 um scan wire had
broken the antenna rule too.

The clock of each used spare flop, as the ECO logs it (slow corner,
placement estimate, tree stage's wire settings)::

   eco1: 7 clock nets touched, worst estimated clock-pin slew 0.127 ns

Metal5 and Via4 cannot be held. Two nets of release 1.1 that the change must
touch carry Metal5: the enable of the shadow registers' clock gate
(``_058996_``), whose only net gives ``shadow_load``, and the early free leaf
``clock_split_net11372``. Each loses its Metal5 pieces when routed again, and
the two ways of keeping the router off Metal5 stopped it (sessions 3 and 4).
The ``[frozen]`` table of ``ddm_eco1`` therefore holds TopMetal1 and TopVia1
only, and says why.

Not run in these sessions: DRC, LVS, IR, power and gate-level simulation of
the changed layout (run 21 runs them).
