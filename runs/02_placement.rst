Run 02: placement at 128 points, before and after the pipelining
================================================================

The flow was run with ``make place THREADS=8`` twice: on the RTL of commit
313ceb7 with the flow of commit 3a6e929, and on commit b0c95c1 (the RTL
pipelining, same flow but for the pattern of the conjugate-multiplier class).
Timing is at the slow corner in mode func with scan flops, clock gates, 5%
derates and 0.25 ns of uncertainty in, ideal clocks and placement parasitics
(``timing_place_summary.rpt``).

.. image:: 02_placement.png
   :width: 800
   :alt: placed cells coloured by unit; macros dark grey, ports red

Cells are coloured by unit: FFT engine red, correlator salmon, sample input
pale pink, replica input light blue, lag buffers mid blue, zoom dark blue, map
green, sequencer purple, and gates that synthesis left without a unit name in
grey.

.. list-table::
   :header-rows: 1

   * - Worst path by class
     - Before (313ceb7)
     - After (b0c95c1)
   * - all (setup WNS)
     - -0.706 ns, zoom squarer from its operand select
     - +0.282 ns, ring word of FFT stage 2
   * - TNS
     - -173.3 ns
     - 0.0 ns
   * - twiddle multipliers
     - -0.564 ns
     - +0.586 ns
   * - conjugate multipliers
     - -0.081 ns
     - +1.099 ns
   * - SRAM reads (ideal clock, no macro advance)
     - +0.303 ns
     - +0.608 ns
   * - clock-gate enables
     - +3.161 ns
     - +2.875 ns
   * - input ports
     - -0.186 ns (rep_valid)
     - +1.928 ns (map_ready)
   * - output ports
     - +2.364 ns
     - +1.401 ns
   * - hold before the tree, fast corner
     - -0.271 ns
     - -0.266 ns

The cause of the misses was deep arithmetic behind high-fanout selects: the
stage-2 ring's 32:1 read mux in front of the butterfly, 12x12 products fed
straight from the isolation gating, and a squarer behind its re/im select.
Reading the ring a cycle ahead and registering every multiplier's Booth rows
as carry-save words fixed them (commit b0c95c1) without moving any latency
that the schedule uses.

Figures of the run after the change:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - logic cells at synthesis, buffers and ties aside
     - 35,752
   * - placed cells (logic 28,857, flops 5,494, buffers 5,645, ties 6,478,
       clock gates 132)
     - 46,606
   * - placed cell area
     - 0.764 mm²
   * - core (die)
     - 2551.20 x 1273.86 um (2571.36 x 1296.54 um)
   * - starting utilization
     - 53.1%
   * - scan chains
     - 8, of 686 and 687 flops
   * - flow check and floorplan check (``make ci-flow``)
     - FLOW CHECK PASS, FLOORPLAN PASS
   * - ``signoff run --early`` on the placed database
     - PARTIAL: lock, constrained, exceptions and sdc pass

Left open here: hold is repaired only after the clock tree; 6,478 tie cells
hold the resets of flops that have none, one tie a flop.
