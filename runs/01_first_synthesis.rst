Run 01: first synthesis and the FFT length
==========================================

Both sizes of the RTL at commit 313ceb7 were synthesized with the flow at
commit 3a6e929 (``make synth FLOW_BUILD=build/size256 FFT_POINTS=256`` and the
same with 128), with scan flops mapped and the slow-corner Liberty. The cell
report of each run (``synth_cells.rpt``):

.. list-table::
   :header-rows: 1

   * - Group
     - 256 points
     - 128 points
   * - all cells
     - 106,861
     - 89,652
   * - synthesis buffers
     - 45,580
     - 39,301
   * - ties (of which on scan inputs)
     - 16,829 (7,955)
     - 12,045 (5,525)
   * - scan flops
     - 7,955
     - 5,525
   * - clock gates
     - 224
     - 127
   * - logic without buffers and ties
     - 44,444
     - 38,298
   * - logic area, flops included
     - 0.915 mm²
     - 0.700 mm²

The plan asks for the size nearest 32,000 placed cells. The synthesis buffers
are ABC's and are removed before placement, and the ties on the scan inputs
go when the chains are stitched, so the placed count is the logic plus the
remaining ties, the repair buffers and the clock tree. Both sizes land above
32,000, and 128 points lands nearer by either count, so the block is built
with ``FFT_POINTS = 128`` (commit 313ceb7). The 256-point RTL stays in the
repository and passes the same bench with 256-point cases, as a check of the
parameter.

The plan's estimate (about 32,000 cells and 7,000 flops at 256 points) was
low by about 40% in logic. A separate synthesis of the engine alone at 256
points gave about 23,500 logic cells, of which each twiddle multiplier takes
about 3,100, since the kit has no full-adder cell.

Not checked here: timing, which the placement runs judge.
