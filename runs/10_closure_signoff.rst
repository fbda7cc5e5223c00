Run 10: sign-off after the ECO's clock-slew fix
===============================================

Run 10 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on commit d518a94
(the ECO rule of run 09's fix), in a clone whose ``build/`` held a copy of run
09's build. Every stage before the ECO had the same inputs as in run 09, so
their stamps matched and only the ECO, finish, views, the own checks and the
whole ``signoff`` run were redone, in 3,837 s (64 minutes) from 08:52 UTC,
of which the sign-off run took 52 minutes. Run 09 had built those earlier
stages from an empty ``build/`` on commit 8ced7e6, with the same scripts.

.. image:: 10_routed.png
   :width: 800
   :alt: routed block of run 10

Verdict: **SIGNOFF PASS**, with the own checks passing. The ECO rebuilt 19
leaf nets with a slow clock edge (35 buffers), and the clock-pin slew at the
typical corner came to 108 ps.

.. list-table:: Sign-off timing (ns)
   :header-rows: 1

   * - Mode and corner
     - Setup or recovery
     - Hold
   * - func, slow
     - +0.102
     - +0.056
   * - func, typical
     - +1.942
     - +0.082
   * - func, fast
     - +2.589
     - +0.027
   * - shift, slow
     - +20.988
     - +0.184
   * - shift, typical
     - +24.505
     - +0.082
   * - shift, fast
     - +26.513
     - +0.027

Clock: insertion 2.60 ns mean at the slow corner, skew 0.78 ns, port
registers within 0.27 ns of the mean. Layout: 50,209 placed cells,
0.829 mm², DRC 0 markers, LVS clean, IR drop 0.072%.

Power
-----

.. list-table:: Cells only, typical corner, final netlist and extracted parasitics (mW)
   :header-rows: 1

   * - Run
     - Run 06
     - Run 10
     - Share of full load, run 10
   * - full load
     - 31.369
     - 30.157
     - 100%
   * - open service
     - 22.233
     - 21.086
     - 69.9% (limit 70%; run 06 70.9%)
   * - idle
     - 3.655
     - 2.662
     - 8.8% (limit 15%; run 06 11.7%)

``make power-breakdown`` on run 10 (the same report as run 07) gives:

.. list-table:: By kind (mW; excess is open - 0.695 x full)
   :header-rows: 1

   * - Kind
     - Run 06 open
     - Run 10 open
     - Run 06 excess
     - Run 10 excess
   * - free clock tree
     - 2.512
     - 1.494
     - 0.766
     - 0.456
   * - gated clock trees
     - 4.459
     - 4.249
     - 0.037
     - 0.030
   * - clock gates
     - 0.279
     - 0.300
     - 0.038
     - 0.037
   * - flops
     - 8.715
     - 8.712
     - -0.102
     - -0.103
   * - repair and hold buffers
     - 2.556
     - 2.620
     - -0.115
     - -0.100
   * - logic
     - 3.712
     - 3.711
     - -0.192
     - -0.193
   * - total
     - 22.233
     - 21.086
     - 0.431
     - 0.127

The free tree is 1.02 mW cheaper in every workload, which brings open service
under its limit by 0.1 points. The largest ratio-one items left are the free
tree (145 cells: 49 ``sg13g2_buf_2`` splits, 32 delay cells that bring the
ungated flops to the balance target, the trunk's repeaters and the macro
clock heads and tails), code A's zoom path (excess 0.53 mW) and the map
(0.26 mW). Open service sits 0.1 points under its limit, not the half point
that would leave room for later changes.

Margins
-------

Setup at the slow corner is +0.102 ns, against +0.279 ns in run 06.
The free tree that follows its sinks gives the gates their clock earlier
(design review, CT4), and the worst paths are the reset synchronizer into
gate enables and code A's zoom results into the map's write data, whose hold
buffers (added for the scan path from the same flop) sit on the setup path.
Hold is +0.027 ns at the fast corner.

