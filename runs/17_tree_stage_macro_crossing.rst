Run 17: the tree stage with macro crossings split and leaves sized to 0.145 ns
==============================================================================

Commit 961520f changes the tree stage (``flow/cts.tcl``; specification,
Clocking and clock gating):

* a leaf net below a gate with a flop or gate pin on the far side of a macro
  from its driver is split like a far net, whatever the distance. A pin is
  on the far side when the box between it and the driver overlaps the macro,
  with one end beyond an edge and the other past the macro's middle, since
  the tree builder's buffers stand unlegalized over macro edges at that point
  (run 16);
* leaf buffers are sized so that the estimated slew at their flop and gate
  pins stays within 0.145 ns at the slow corner (0.15 before), so that
  0.145 x 1.16 = 0.168 ns routed stays under the ECO's 0.17 ns.

Run 17 is ``make cts THREADS=8`` on commit 961520f's flow with run 16's
placement (``3_place.odb``, md5 17401dca, the same file that run 18 built
later from an empty build), and ``make power-tree`` on the tree-stage
database, beside the same on run 16's. Its ``4_cts.odb`` (md5 57e1de82) is
byte for byte the one that run 18 built, so these figures are run 18's tree
stage too.

.. list-table:: Tree stage, run 16 (commit db30d13) and run 17 (commit 961520f), 8 threads
   :header-rows: 1

   * - Figure (tree-stage log, ``make power-tree``)
     - Run 16
     - Run 17
   * - leaf nets split, first pass / second pass
     - 43 / 2
     - 49 / 2
   * - leaf buffers sg13g2_buf_2 / buf_4 / buf_8 / buf_16
     - 7 / 959 / 157 / 1
     - 7 / 953 / 174 / 1
   * - slowest estimated flop clock pin, slow corner
     - 0.154 ns, 23 flops over 0.15 ns
     - 0.149 ns, none over 0.15 ns
   * - setup / hold after the tree stage's repairs (estimate)
     - 0.00 / +0.04 ns
     - -0.04 / +0.05 ns (``u_map.write_data_a[19]``, code A's zoom into the map)
   * - power, full load / open service / idle (mW)
     - 29.770 / 20.305 / 2.403
     - 29.861 / 20.369 / 2.408
   * - open service / idle, of full load
     - 68.2% / 8.1%
     - 68.2% / 8.1%

The change spends 0.091 mW at full load and 0.064 mW in open service, an
excess (Δopen − 0.695 × Δfull) of +0.001 mW against the running budget of
release 1.1, which ended at −0.374 mW in run 14. The setup miss of 0.04 ns
at the tree stage lies on the group that the ECO repairs after routing
(run 16: −0.404 ns before the ECO, +0.026 ns after it, +0.238 ns at
sign-off), so the change went on to a whole run (run 18).
