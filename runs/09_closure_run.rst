Run 09: make signoff from a clean clone with the new free tree
==============================================================

A fresh ``git clone`` of commit 8ced7e6 (the free tree of run 08's attempt
6, the frozen outline as flow settings), with ``build/`` linked to an empty
folder, ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from 07:37 UTC.
The flow took 38 minutes: synthesis 86 s, placement 207 s, clock tree 210 s,
routing 1,421 s (detailed route 661 s, 0 router markers, 0 antenna nets), ECO
351 s, finish and views 2.5 minutes. The tree stage gave the same balance log
and clock report, to the digit, as attempt 6 of run 08 at 6 threads.

.. image:: 09_routed.png
   :width: 800
   :alt: routed block of run 09

Results
-------

The own checks passed, the power check included:

.. list-table:: Power, cells only, typical corner, final netlist and extracted parasitics (mW)
   :header-rows: 1

   * - Run
     - Sequential
     - Combinational
     - Clock
     - Total
     - Share of full load
   * - full load
     - 12.681
     - 9.529
     - 7.821
     - 30.032
     - 100%
   * - open service
     - 8.711
     - 6.330
     - 5.953
     - 20.994
     - 69.9% (limit 70%)
   * - idle
     - 0.541
     - 0.337
     - 1.779
     - 2.657
     - 8.8% (limit 15%)

Scan flush passed (8 chains of 687), the four-state check passed, 99.3% of
the flops are gated (5,457 of 5,496), and the floorplan check passed with the
frozen die and core.

``signoff`` passed every check but one (28 passed, DRC with 0 markers in
2,874 s, LVS clean, timing slack at every corner and mode with setup +0.056 ns
and hold +0.040 ns):

::

   FAIL  clocks       8 of 10 items passed, 137 s
           fail slew/func/typ_1p20V_25C: 155.75 ps (at most 150), u_zoom.bin_phase[11]$_DFF_P_/CLK; 2 of 5496 pins over
   SIGNOFF FAIL ddm (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

Both pins (``u_zoom.bin_phase[10]`` and ``[11]``) sit about 280 µm from their
leaf driver, an ``sg13g2_buf_16`` with a 0.035 ns edge at its output, so the
edge is lost on the wire. At the slow corner they read 0.194 ns, under the
ECO's limit of 0.2 ns, which assumed the typical slew would be lower by more.
The review of the tree change had raised the same risk (CT8).

Fix
---

Two attempts on the ECO went wrong before the third held, each judged with the
typical-corner slew of every flop clock pin on the finished layout (an
OpenSTA session with the typical Liberty and the nominal parasitics, which
read 156.5 ps where sign-off read 155.75 ps):

.. list-table::
   :header-rows: 1

   * - Commit
     - ECO rule for flop clock pins
     - Worst typical slew
   * - 8ced7e6 (run 09)
     - driver to ``sg13g2_buf_16`` from 0.2 ns at the slow corner
     - 156.5 ps
   * - 113ac7f
     - the same from 0.185 ns, a buffer beside the pins where the driver is
       already the largest
     - 165.0 ps (the rerouted nets got longer)
   * - df52c04
     - every leaf net with a pin from 0.17 ns rebuilt, a buffer beside each
       group over 100 µm from the driver, no larger driver
     - 178.4 ps (weak drivers left for the near sinks)
   * - d518a94
     - as df52c04, and the driver becomes an ``sg13g2_buf_16``
     - under 140 ps on every flop (19 nets, 35 buffers)

Run 10 is the sign-off of commit d518a94.
