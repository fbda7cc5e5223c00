Run 23: first synthesis, outline and placement of ddm256
========================================================

Run 23 is the first synthesis of the 256-point derivative ``ddm256`` and the
floorplan and placement that fix its outline. The sources are those that make
writes under ``build/ddm256``: the released RTL with the change of release 1.2,
layout revision 2 and the top ``ddm256`` at 256 points. Synthesis, floorplan
and placement ran with the flow of ddm and the settings of the derivative
(``flow/ddm256.tcl``), at 6 threads::

   make FLOW_BUILD=build/ddm256/flow DESIGN_JSON=build/ddm256/design.json \
     FFT_POINTS=256 THREADS=6 FLOW_LEVEL=ddm256 build/ddm256/flow/3_place.odb

Synthesis took 46 s, floorplan 3 s and placement 154 s. A second placement
from the same inputs gave the same database (SHA-256 ``9cff84b8...``).

First synthesis
---------------

The cell report (``synth_cells.rpt``), beside ddm's first synthesis at 128
points (run 01, an older RTL without the ten flops of release 1.1 and the six
of release 1.2):

.. list-table::
   :header-rows: 1

   * - Group
     - ddm256 (run 23)
     - 128 points (run 01)
   * - all cells
     - 101,201
     - 89,652
   * - synthesis buffers
     - 42,737
     - 39,301
   * - ties (of which on scan inputs)
     - 16,786 (7,943)
     - 12,045 (5,525)
   * - scan flops
     - 7,943
     - 5,525
   * - clock gates
     - 243
     - 127
   * - logic without buffers and ties
     - 41,670
     - 38,298
   * - logic area, flops included
     - 0.899 mm²
     - 0.700 mm²

The flops are 44% more than at 128 points, as the review of the derivative
expected: eight engine stages instead of seven, and the 64- and 32-word
delays and both lag buffers twice as long.

Outline
-------

The floorplan stage counts the cells after the synthesis buffers are removed,
and leaves out the ties on the scan inputs, which stitching replaces::

   outline: 7943 ties on scan inputs left out
   outline: cells 963613 um2 + macros 993629 um2 = 1957243 um2

With the rule of the specification (core area = cells and macros over 0.53,
width = sqrt(2 · core area), height = width / 2, each rounded to the site and
row grid), the outline of ddm256 is fixed here:

.. list-table::
   :header-rows: 1

   * - Figure
     - ddm256
     - ddm
   * - core
     - 2,717.76 x 1,357.02 µm (5,662 sites by 359 rows), 3.6881 mm²
     - 2,553.12 x 1,277.64 µm, 3.2620 mm²
   * - die, with 10.08 and 11.34 µm margins
     - 2,737.92 x 1,379.70 µm, 3.7775 mm² (3,777,508 µm²)
     - 2,573.28 x 1,300.32 µm, 3.3461 mm²
   * - starting utilization
     - 53.07%
     - 52.95%

The die is 12.9% larger than ddm's. It is a flow setting in
``flow/ddm256.tcl`` and never grows; the floorplan check holds the layout to
it.

Bands
-----

A hierarchical synthesis of the same sources (generic mapping, no scan, for
the shares only) gave the area of each unit:

.. list-table::
   :header-rows: 1

   * - Band
     - Units
     - Share of cell area
   * - north band
     - FFT engine 50.6%, map 5.8%, sequencer 3.5%, replica parser 2.0%, sample input 0.9%
     - 62.9%
   * - middle channel
     - correlator 4.9%, replica writes 0.6%
     - 5.5%
   * - south channel
     - multiply-accumulates and phasor generator 18.6%, lag buffers 13.1%
     - 31.6%

At 65% density over the core's width the middle channel takes its 80 µm
minimum, and the rest of the free height goes to the north band and the
south channel in proportion to their cells. With the 40 µm pin halos the
bands are 409.0, 120.7 and 224.9 µm of the 754.6 µm that the three tiers
leave (ddm takes equal thirds of 225 µm).

Placement
---------

.. image:: 23_placement.png
   :width: 800
   :alt: placed ddm256, cells coloured by unit, the FFT engine in red along the north band

Placement holds 49,409 cells (7,978 scan flops, 35 spare clusters of twelve
cells, 1,538 ties after sharing), 1.954 mm² with the macros, 53% of the core.
The scan chains hold 992 to 993 flops each.

Setup at the slow corner, with scan stitched, the clock gates, 5% OCV and
0.25 ns of uncertainty, on an ideal clock::

   setup WNS 0.223 ns, TNS 0.000 ns at slow
   hold worst -0.261 ns at fast, -0.627 ns at slow, before the clock tree

.. list-table:: Worst path of each class, slow corner (ns)
   :header-rows: 1

   * - Class
     - Endpoint
     - Slack
   * - all
     - ``u_map.write_data_b[17]`` from ``u_sequencer.pass_dump[1]``
     - +0.223
   * - SRAM reads
     - ``u_replica_in.u_bank_b.read_data[18]``
     - +0.272
   * - twiddle multipliers
     - ``u_fft.g_stage[4].g_twiddle.u_twiddle.product_im_low``
     - +0.326
   * - conjugate multiplier
     - ``u_correlate.product_re_carry[11]``
     - +1.266
   * - clock-gate enables
     - ``u_zoom.u_mac_a.u_accumulate_gate``
     - +1.712
   * - input and output ports
     - ``u_map.map_data[0]`` from ``map_ready``; ``scan_out[1]``
     - +1.948, +1.657

Every class meets setup before the tree, so the 256-point engine adds no
path that needs an RTL change. The worst path is the map's write data from
the sequencer's dump state, the same kind of path as ddm's. The picture shows
the engine (red) along the north band and, past the east end of the middle
tier, down into the south channel, while the lag buffers and the
multiply-accumulates fill the south channel between the accumulators.

Not run here: the clock tree, routing and sign-off.
