Run 13: fixes for release 1.1, judged before routing
=====================================================

Run 12 showed where release 1.0 spends its cells, buffers and shared power.
Each fix below answers one of its lines and was judged at placement, at the
clock-tree stage or at global route, before the whole run of release 1.1
(run 14). Each attempt started from release 1.0's build with only its own
change, so the figures of one table compare with each other and with that
table's baseline, not across tables: the thread count differs (3, 4 or 8),
and results repeat exactly only at a fixed count. Power is ``make
power-tree`` (the power check on the tree-stage netlist with placement
estimates of its wires), and the excess is open service less 0.695 times
full load.

Shared ties and spare cells
---------------------------

Placement now shares tie cells after scan stitching (flow/ties.tcl): flop
reset pins in groups of at most 8 within 50 µm of half perimeter, macro
constant pins of one value in groups of at most 8 within 60 µm along the
pin edge. The specification (Tie cells) gives the rule and its reasons.
``make place THREADS=4`` on commit 5df3ccf:

.. list-table::
   :header-rows: 1

   * - Load
     - Run 10 ties
     - Shared ties
     - Shared half perimeter, median / max (µm)
   * - flop reset, 4,624 pins
     - 4,624
     - 869
     - 46.6 / 57.2
   * - macro constant pins, 1,854
     - 1,854
     - 270
     - 78.1 / 108.1
   * - flop data input
     - 1
     - 1
     - 16.4 / 16.4
   * - total
     - 6,479
     - 1,140
     -

Spare cells follow the ties (flow/spares.tcl). The first version (commit
f40424e) carried one tied-off flop in each of 30 clusters. Our own flow check
failed on it (``check_setup``: ``There are 30 unclocked register/latch
pins``), and the ECO's mean clock arrival stopped on the flops without an
arrival, so commit d41e57c dropped the flops. ``signoff run --early`` on that
placement had accepted them (``clock/func: 0 register clock pins have no
clock``), and on the placed database with flops ``signoff run --only
equiv,structure,crossings`` passed (equiv 6 of 6, structure 6 of 6). Commits
a4eaefc and e36d75e therefore put the flops back and changed our own two
steps instead: the flow check takes a spare flop's clock pin out of the
unclocked list only where it is tied low, and the list of working flops used
by the tree stage and the ECO leaves ``spare_*`` out. ``make ci-flow
THREADS=4`` on e36d75e: FLOW CHECK and FLOORPLAN PASS, 360 spare cells (30
flops) and 150 spare ties in 30 clusters, tie fanout at most 8. The flow
check's new line was seen to fail once, on a copy of that placement with
``spare_03_flop_11`` clocked from ``clk``.

A layout trial of the logic-only spares (``make finish THREADS=4`` on
d41e57c, then ``signoff run --only
structure,equiv,placement,routing,lvs,electrical``) passed all six checks,
with 45,285 placed cells against run 10's 50,209. The other checks were not
run on that trial.

.. image:: 13_spare_trial.png
   :width: 800
   :alt: routed layout of the spare-cell trial on commit d41e57c

Hold repair by kind and scan chain order
----------------------------------------

The scan flop's hold checks on ``D`` and ``SCD`` have no condition in the
kit's Liberty, so shift paths are timed whatever ``scan_en`` holds. With
``scan_en`` free, ``repair_timing -hold`` put cells where it liked, such as
``hold13272`` on the shared ``Q`` net of ``u_zoom.u_mac_a.power_sum[2]``
(run 12). flow/scan_hold.tcl now gives each scan input under the 0.05 ns
margin its own delay cell right at its ``SCD`` pin (``scan_hold*``), then
runs ``repair_timing -hold`` with ``scan_en`` low, then checks the scan
inputs again (commit 3fd10ff). The chains are then ordered so that
neighbours share a clock branch where they can (commit be9bfa4): each half
strip is a climbing walk to the nearest flop left, where a flop on the same
branch counts 80 µm nearer. Tree stage and global route at 3 threads on run
10's placement; the hold cells were counted by an OpenROAD session script
that was not committed, so run 14 counts them again with ``make
repair-report``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10's scripts
     - Scan cells at SCD
     - and chain order
   * - chain links between clock branches
     - 3,035
     - 3,035
     - 1,112
   * - scan links, straight-line length
     - 121,020 µm
     - 121,020 µm
     - 162,897 µm
   * - tree stage, ``hold*`` / ``scan_hold*``
     - 246 / 0
     - 127 / 167
     - 41 / 69
   * - global route, ``hold*`` / ``scan_hold*``
     - 532 / 0
     - 249 / 382
     - 134 / 128
   * - global route, setup WNS slow (``route.log``)
     - -0.183 ns
     - +0.006 ns
     - 0.000 ns
   * - global route, hold WNS fast
     - +0.021 ns
     - +0.036 ns
     - +0.046 ns
   * - ``power_sum[2]`` to ``write_data_a[4]``, slow, global route
     - +0.238 ns
     - +1.601 ns
     - +1.524 ns

The cells at the scan inputs alone raise the count (631 against 532); the
chain order brings it to 262. Part of the drop in functional hold cells
comes from the tree, which moved with the new placement. The scan links grow
by 35%.

Clock tree stage
----------------

Three changes at their cause, at 3 threads on run 10's placement (commits
c05c016, 5a2a0b2, a880556 and 2043f69):

* Leaf rule. On run 10's routed block, leaf nets with a sink over 200 µm from
  the driver across a macro or its pin halo reached up to 2.6 times their
  estimated slew (``u_zoom.bin_phase[11]``: 0.162 ns estimated, 0.428 ns
  routed at the slow corner), every other leaf net at most 1.12 times, and
  the typical corner gave at most 0.84 of the slow one. Such nets are now
  split into groups of at most 150 µm, each with a buffer, and leaves are
  sized to 0.15 ns at the slow corner (0.15 x 1.12 = 0.168 ns routed, under
  the ECO's 0.17 ns, and 0.141 ns typical).
* Early flops. The reset synchronizer, the eight SRAM read strobes and the
  replica parser's ``config_last`` drive only gate enables, reset pins or
  scan inputs, and stay out of the branch balance. Synchronizer into gate
  enables: +0.12 to +1.23 ns at slow after repair; removal at fast +0.49 to
  +0.045 ns, with one hold cell on the synchronizer output.
* Advance per macro, derived in the specification (Chosen advance): the
  least advance that each macro's input hold needs, never below the kit's
  least advance of its type, plus the tap tolerance of 0.15 ns.

.. list-table:: Tree stage, 3 threads
   :header-rows: 1

   * - Attempt
     - Full / open / idle (mW)
     - Open / full
     - Setup WNS slow (ns)
     - Free-tree cells (delay cells)
   * - run 10's scripts
     - 29.978 / 20.916 / 2.513
     - 69.77%
     - +0.112
     - 145 (47)
   * - leaf rule, free tree split too (dropped)
     - 30.258 / 21.126 / 2.545
     - 69.82%
     - +0.018
     - 161 (54)
   * - leaf rule
     - 30.287 / 21.150 / 2.549
     - 69.83%
     - +0.086
     - 146 (48)
   * - and early flops
     - 30.171 / 21.028 / 2.416
     - 69.70%
     - +0.086
     - 120 (23)
   * - and advance per macro
     - 30.157 / 21.014 / 2.400
     - 69.68%
     - +0.105
     - 120 (23)
   * - and a buffer for the near group of a split net
     - 30.211 / 21.045 / 2.403
     - 69.66%
     - +0.091
     - 120 (23)

The leaf rule costs power (excess +0.020 mW), and the early flops pay for it
by taking 25 delay cells off the free tree. With global-route parasitics of
the final tree, no flop clock pin reaches 0.17 ns at the slow corner (run 10's
tree: 58). Read setup asks for no advance, and the read data holds by 1.3 ns
or more at the fast corner, so no hold cell sat on a macro output path
before or after the advance change.

Code B's own gates (RTL)
------------------------

Two RTL changes answer the map and zoom lines of the breakdown (commits
41310a9 and 74e7a28, reviewed in the design review, section "Review of code
B's own gates in the map and zoom"). Tree stage, 4 threads:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Full / open / idle (mW)
     - Open / full
     - Excess against baseline (mW)
     - Setup / hold WNS (ns)
   * - RTL of 49308b4
     - 29.978 / 20.916 / 2.513
     - 69.77%
     - 0
     - +0.11 / +0.04
   * - map alone
     - tree stage stopped (gate count)
     -
     -
     -
   * - map, zoom and separate bank write registers
     - 29.646 / 20.336 / 2.441
     - 68.60%
     - -0.349
     - +0.08 / +0.03
   * - map and zoom (kept)
     - 29.571 / 20.205 / 2.474
     - 68.33%
     - -0.428
     - -0.04 / +0.04

The map-alone attempt stopped because setup repair cloned
``u_correlate.u_read_gate`` and the tree stage's gate count failed (146 left
of 145). Setup repair now runs without gate cloning (commit 0b0577b). The
separate bank write registers saved about 0.006 mW and were dropped. The
-0.04 ns of the kept attempt is on ``power_sum`` into the map's adder, the
path that the hold repair by kind frees.

Together
--------

All of the above except commit 2043f69 (the near-group buffer) and the ECO
comment, at commit 11cc34d, placed and taken through the tree stage at 8
threads (``make cts`` and ``make power-tree``):

* placement: 8 chains of 688 or 689 flops with 1,083 links between clock
  branches, 854 reset ties and 270 macro ties, 360 spare cells;
* tree stage: setup WNS 0.00 ns (twiddle products of FFT stages 2 and 4,
  repaired to the margin of 0), hold WNS +0.05 ns, 101 delay cells at scan
  inputs;
* power: full 29.704, open service 20.267, idle 2.402 mW, open service 68.2%
  and idle 8.1% of full load.

.. list-table:: Running excess budget (mW)
   :header-rows: 1

   * - Step
     - Excess
     - Change
   * - run 10, routed (run 12)
     - +0.127
     -
   * - run 10's scripts, tree stage
     - +0.081
     -
   * - leaf rule (3 threads)
     - +0.101
     - +0.020
   * - early flops (3 threads)
     - +0.059
     - -0.042
   * - advance per macro (3 threads)
     - +0.055
     - -0.004
   * - code B's gates (4 threads)
     - -0.347
     - -0.428 against its own baseline
   * - everything, tree stage (8 threads)
     - -0.377
     - -0.458

The whole run of release 1.1 (run 14) then starts from an empty build on
commit a33a89d, which adds commit 2043f69 and the ECO comment.

Not done or not checked here: no attempt was routed except the logic-only
spare trial; the hold and clock-tree counts come from session scripts that
were not committed (run 14 counts with ``make repair-report``); the power
figures are tree-stage estimates and compare only with each other.
