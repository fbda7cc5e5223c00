Lourmarin-DDM integration notes
===============================

Lourmarin-DDM is the delay-Doppler map processor of the receiver, hardened on
IHP SG13G2 as one flat block, ``ddm``, that the chip places four times beside
the channel hub. Each copy takes samples on ``smp_*`` and replicas and
configuration on ``rep_*`` from the hub and sends map frames back on
``map_*``, all on the one clock ``clk`` at 122.76 MHz (8.145 ns). The block
holds 46,127 placed cells (0.805 mm²) and eight SRAM macros of the kit (run
30). A second macro, ``ddm256``, runs 256-point transforms behind the same
pins. It is described under ddm256, and every other section gives the
figures of ``ddm``.

Every figure of ``ddm`` below comes from run 30, the release build of 2.1,
which ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone
of commit f2a43c5 with an empty build folder. Run 35, the release build of
2.2 (the same command on commit c5de3ff), rebuilt that layout of ``ddm``
byte for byte and signed it off again, and gave ``ddm256`` a new layout,
whose figures come from run 35. Both macros are signed off in it (SIGNOFF
PASS, with 0 DRC markers and a clean LVS for each), and release 2.2
records the run. Where a figure of release 1.1 helps the comparison, it is
given with its run, run 18, built from commit 961520f.
``make handoff`` collects the files of ``ddm`` that these notes describe into
``build/handoff``, and ``make handoff-ddm256`` those of ``ddm256`` (see
Views).

Release 2.1 gave both macros new layouts, each a full run of the flow from
one set of sources; release 2.2 keeps that layout of ``ddm`` and gives
``ddm256`` a new one with antenna diodes at its SRAMs (see ddm256). The RTL carries the function of release 1.2, so bit 3 of
header 2 marks a frame with mixed settings and bits 1:0 give the layout
revision, which is 1 for ``ddm`` (Lourmarin-DDM interface, section "Layout
revision"). A replica whose last word is taken in the cycle of its own
window's T0 misses that window and is discarded as it completes
(Lourmarin-DDM interface, section "Replica timing"). The outline, the pins
and the supply pins of ``ddm`` are those of release 1.1 (see Pins). The
placement shares tie cells between up to eight pins and holds 360 spare
cells for metal-only changes (see Spare cells). Run 30 has 146 clock gates
and 5,512 flops on the scan chains, plus 30 spare flops.

The layouts of ``ddm`` in releases 1.0 to 1.2 and of ``ddm256`` in release
2.0 have the late-replica defect. In them a replica whose last word is
taken in the cycle of its T0 stays valid and holds the next header of its
code until the following T0, and the replicas behind it can miss the next
window. A hub that never sends a replica's last word in the cycle of its T0
does not meet the defect. Header 2 bits 1:0 read 1 in release 1.2's layout
of ``ddm`` as in release 2.1's, so the hub cannot tell the two apart on the
port, and the chip must know which one it places.

Outline and placement
---------------------

The outline is the one frozen with the RTL (Lourmarin-DDM specification,
section "Outline at RTL freeze"), and the LEF of run 30 has the same size.

.. list-table:: Outline of run 30
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 2,573.28 x 1,300.32 µm (3.3461 mm²), origin at the lower left corner
   * - core
     - 2,553.12 x 1,277.64 µm (3.2620 mm²), lower left corner at
       (10.08, 11.34) µm
   * - margins between die and core
     - 10.08 µm west and east, 11.34 µm south and north
   * - orientation
     - R0, long edge and stream pins to the north
   * - routing of the block
     - signals on Metal2 to Metal5, supply grid up to TopMetal1
   * - free for the chip
     - TopMetal2 over the whole block

The LEF obstructs Metal1 to TopMetal1 over the whole height of the block from
x = 10.08 µm to x = 2,563.20 µm, so the chip may route over the block on
TopMetal2 only. The block has no TopMetal2 shape of its own. In run 30
sign-off counts 2.58 m of signal wire, all on Metal2 to Metal5, and none on
TopMetal1 or TopMetal2. The two strips of 10.08 µm along the west and east
edges carry no obstruction in the LEF. Signal pins are reached on Metal2 from
outside the north and south edges.

We built and checked the block in R0 only. The LEF has no ``SYMMETRY``
statement, so a mirrored or rotated copy needs checks of its own at chip
level. We found no rule in the project for the spacing between the four copies
or between a copy and the hub, so that is left to the chip floorplan.

Pins
----

The block has 87 signal pins, all on Metal2, each 0.20 x 1.00 µm and touching
the die edge. The 67 pins of the three streams are on the north edge, from
west to east samples, replica stream and map stream, at a pitch of 36.48 µm.
The 20 clock, reset, test and scan pins are on the south edge between the two
south-tier macros, at a pitch of 44.64 µm. Order counts along each edge from
the west, starting at 1. The supply pins are listed under Power. The LEF of
run 30 is byte for byte that of releases 1.1 and 1.2 (SHA-256
``83ad7ba8...``), whose pins are those of release 1.0, so no pin has moved
since release 1.0.

.. The table below is generated from the LEF of run 30 by
   python3 scripts/handoff.py pins build/flow/views/ddm.lef --caption "Signal
   pins of run 30, generated by ``scripts/handoff.py pins`` from run 30's LEF".
   Regenerate it rather than edit it.

.. csv-table:: Signal pins of run 30, generated by ``scripts/handoff.py pins`` from run 30's LEF
   :header: "Interface", "Port", "Direction", "Edge", "Order", "Layer", "x1, y1, x2, y2 (µm)"
   :widths: 14, 14, 8, 8, 7, 9, 30

   "samples", "``smp_data[0]``", "in", "north", "1", "Metal2", "82.46, 1299.32, 82.66, 1300.32"
   "", "``smp_data[1]``", "in", "north", "2", "Metal2", "118.94, 1299.32, 119.14, 1300.32"
   "", "``smp_data[2]``", "in", "north", "3", "Metal2", "155.42, 1299.32, 155.62, 1300.32"
   "", "``smp_data[3]``", "in", "north", "4", "Metal2", "191.90, 1299.32, 192.10, 1300.32"
   "", "``smp_data[4]``", "in", "north", "5", "Metal2", "228.38, 1299.32, 228.58, 1300.32"
   "", "``smp_data[5]``", "in", "north", "6", "Metal2", "264.86, 1299.32, 265.06, 1300.32"
   "", "``smp_data[6]``", "in", "north", "7", "Metal2", "301.34, 1299.32, 301.54, 1300.32"
   "", "``smp_data[7]``", "in", "north", "8", "Metal2", "337.82, 1299.32, 338.02, 1300.32"
   "", "``smp_valid``", "in", "north", "9", "Metal2", "374.30, 1299.32, 374.50, 1300.32"
   "replica stream", "``rep_data[0]``", "in", "north", "10", "Metal2", "410.78, 1299.32, 410.98, 1300.32"
   "", "``rep_data[1]``", "in", "north", "11", "Metal2", "447.26, 1299.32, 447.46, 1300.32"
   "", "``rep_data[2]``", "in", "north", "12", "Metal2", "483.74, 1299.32, 483.94, 1300.32"
   "", "``rep_data[3]``", "in", "north", "13", "Metal2", "520.22, 1299.32, 520.42, 1300.32"
   "", "``rep_data[4]``", "in", "north", "14", "Metal2", "556.70, 1299.32, 556.90, 1300.32"
   "", "``rep_data[5]``", "in", "north", "15", "Metal2", "593.18, 1299.32, 593.38, 1300.32"
   "", "``rep_data[6]``", "in", "north", "16", "Metal2", "629.66, 1299.32, 629.86, 1300.32"
   "", "``rep_data[7]``", "in", "north", "17", "Metal2", "666.14, 1299.32, 666.34, 1300.32"
   "", "``rep_data[8]``", "in", "north", "18", "Metal2", "702.62, 1299.32, 702.82, 1300.32"
   "", "``rep_data[9]``", "in", "north", "19", "Metal2", "739.10, 1299.32, 739.30, 1300.32"
   "", "``rep_data[10]``", "in", "north", "20", "Metal2", "775.58, 1299.32, 775.78, 1300.32"
   "", "``rep_data[11]``", "in", "north", "21", "Metal2", "812.06, 1299.32, 812.26, 1300.32"
   "", "``rep_data[12]``", "in", "north", "22", "Metal2", "848.54, 1299.32, 848.74, 1300.32"
   "", "``rep_data[13]``", "in", "north", "23", "Metal2", "885.02, 1299.32, 885.22, 1300.32"
   "", "``rep_data[14]``", "in", "north", "24", "Metal2", "921.50, 1299.32, 921.70, 1300.32"
   "", "``rep_data[15]``", "in", "north", "25", "Metal2", "957.98, 1299.32, 958.18, 1300.32"
   "", "``rep_data[16]``", "in", "north", "26", "Metal2", "994.46, 1299.32, 994.66, 1300.32"
   "", "``rep_data[17]``", "in", "north", "27", "Metal2", "1030.94, 1299.32, 1031.14, 1300.32"
   "", "``rep_data[18]``", "in", "north", "28", "Metal2", "1067.42, 1299.32, 1067.62, 1300.32"
   "", "``rep_data[19]``", "in", "north", "29", "Metal2", "1103.90, 1299.32, 1104.10, 1300.32"
   "", "``rep_valid``", "in", "north", "30", "Metal2", "1140.38, 1299.32, 1140.58, 1300.32"
   "", "``rep_last``", "in", "north", "31", "Metal2", "1176.86, 1299.32, 1177.06, 1300.32"
   "", "``rep_ready``", "out", "north", "32", "Metal2", "1213.34, 1299.32, 1213.54, 1300.32"
   "map stream", "``map_data[0]``", "out", "north", "33", "Metal2", "1249.82, 1299.32, 1250.02, 1300.32"
   "", "``map_data[1]``", "out", "north", "34", "Metal2", "1286.30, 1299.32, 1286.50, 1300.32"
   "", "``map_data[2]``", "out", "north", "35", "Metal2", "1322.78, 1299.32, 1322.98, 1300.32"
   "", "``map_data[3]``", "out", "north", "36", "Metal2", "1359.26, 1299.32, 1359.46, 1300.32"
   "", "``map_data[4]``", "out", "north", "37", "Metal2", "1395.74, 1299.32, 1395.94, 1300.32"
   "", "``map_data[5]``", "out", "north", "38", "Metal2", "1432.22, 1299.32, 1432.42, 1300.32"
   "", "``map_data[6]``", "out", "north", "39", "Metal2", "1468.70, 1299.32, 1468.90, 1300.32"
   "", "``map_data[7]``", "out", "north", "40", "Metal2", "1505.18, 1299.32, 1505.38, 1300.32"
   "", "``map_data[8]``", "out", "north", "41", "Metal2", "1541.66, 1299.32, 1541.86, 1300.32"
   "", "``map_data[9]``", "out", "north", "42", "Metal2", "1578.14, 1299.32, 1578.34, 1300.32"
   "", "``map_data[10]``", "out", "north", "43", "Metal2", "1614.62, 1299.32, 1614.82, 1300.32"
   "", "``map_data[11]``", "out", "north", "44", "Metal2", "1651.10, 1299.32, 1651.30, 1300.32"
   "", "``map_data[12]``", "out", "north", "45", "Metal2", "1687.58, 1299.32, 1687.78, 1300.32"
   "", "``map_data[13]``", "out", "north", "46", "Metal2", "1724.06, 1299.32, 1724.26, 1300.32"
   "", "``map_data[14]``", "out", "north", "47", "Metal2", "1760.54, 1299.32, 1760.74, 1300.32"
   "", "``map_data[15]``", "out", "north", "48", "Metal2", "1797.02, 1299.32, 1797.22, 1300.32"
   "", "``map_data[16]``", "out", "north", "49", "Metal2", "1833.50, 1299.32, 1833.70, 1300.32"
   "", "``map_data[17]``", "out", "north", "50", "Metal2", "1869.98, 1299.32, 1870.18, 1300.32"
   "", "``map_data[18]``", "out", "north", "51", "Metal2", "1906.46, 1299.32, 1906.66, 1300.32"
   "", "``map_data[19]``", "out", "north", "52", "Metal2", "1942.94, 1299.32, 1943.14, 1300.32"
   "", "``map_data[20]``", "out", "north", "53", "Metal2", "1979.42, 1299.32, 1979.62, 1300.32"
   "", "``map_data[21]``", "out", "north", "54", "Metal2", "2015.90, 1299.32, 2016.10, 1300.32"
   "", "``map_data[22]``", "out", "north", "55", "Metal2", "2052.38, 1299.32, 2052.58, 1300.32"
   "", "``map_data[23]``", "out", "north", "56", "Metal2", "2088.86, 1299.32, 2089.06, 1300.32"
   "", "``map_data[24]``", "out", "north", "57", "Metal2", "2125.34, 1299.32, 2125.54, 1300.32"
   "", "``map_data[25]``", "out", "north", "58", "Metal2", "2161.82, 1299.32, 2162.02, 1300.32"
   "", "``map_data[26]``", "out", "north", "59", "Metal2", "2198.30, 1299.32, 2198.50, 1300.32"
   "", "``map_data[27]``", "out", "north", "60", "Metal2", "2234.78, 1299.32, 2234.98, 1300.32"
   "", "``map_data[28]``", "out", "north", "61", "Metal2", "2271.26, 1299.32, 2271.46, 1300.32"
   "", "``map_data[29]``", "out", "north", "62", "Metal2", "2307.74, 1299.32, 2307.94, 1300.32"
   "", "``map_data[30]``", "out", "north", "63", "Metal2", "2344.22, 1299.32, 2344.42, 1300.32"
   "", "``map_data[31]``", "out", "north", "64", "Metal2", "2380.70, 1299.32, 2380.90, 1300.32"
   "", "``map_valid``", "out", "north", "65", "Metal2", "2417.18, 1299.32, 2417.38, 1300.32"
   "", "``map_last``", "out", "north", "66", "Metal2", "2453.66, 1299.32, 2453.86, 1300.32"
   "", "``map_ready``", "in", "north", "67", "Metal2", "2490.14, 1299.32, 2490.34, 1300.32"
   "clock", "``clk``", "in", "south", "11", "Metal2", "1308.38, 0.00, 1308.58, 1.00"
   "reset", "``rst_n``", "in", "south", "12", "Metal2", "1353.02, 0.00, 1353.22, 1.00"
   "test and scan", "``scan_in[0]``", "in", "south", "1", "Metal2", "861.98, 0.00, 862.18, 1.00"
   "", "``scan_in[1]``", "in", "south", "2", "Metal2", "906.62, 0.00, 906.82, 1.00"
   "", "``scan_in[2]``", "in", "south", "3", "Metal2", "951.26, 0.00, 951.46, 1.00"
   "", "``scan_in[3]``", "in", "south", "4", "Metal2", "995.90, 0.00, 996.10, 1.00"
   "", "``scan_in[4]``", "in", "south", "5", "Metal2", "1040.54, 0.00, 1040.74, 1.00"
   "", "``scan_in[5]``", "in", "south", "6", "Metal2", "1085.18, 0.00, 1085.38, 1.00"
   "", "``scan_in[6]``", "in", "south", "7", "Metal2", "1129.82, 0.00, 1130.02, 1.00"
   "", "``scan_in[7]``", "in", "south", "8", "Metal2", "1174.46, 0.00, 1174.66, 1.00"
   "", "``scan_en``", "in", "south", "9", "Metal2", "1219.10, 0.00, 1219.30, 1.00"
   "", "``test_mode``", "in", "south", "10", "Metal2", "1263.74, 0.00, 1263.94, 1.00"
   "", "``scan_out[0]``", "out", "south", "13", "Metal2", "1397.66, 0.00, 1397.86, 1.00"
   "", "``scan_out[1]``", "out", "south", "14", "Metal2", "1442.30, 0.00, 1442.50, 1.00"
   "", "``scan_out[2]``", "out", "south", "15", "Metal2", "1486.94, 0.00, 1487.14, 1.00"
   "", "``scan_out[3]``", "out", "south", "16", "Metal2", "1531.58, 0.00, 1531.78, 1.00"
   "", "``scan_out[4]``", "out", "south", "17", "Metal2", "1576.22, 0.00, 1576.42, 1.00"
   "", "``scan_out[5]``", "out", "south", "18", "Metal2", "1620.86, 0.00, 1621.06, 1.00"
   "", "``scan_out[6]``", "out", "south", "19", "Metal2", "1665.50, 0.00, 1665.70, 1.00"
   "", "``scan_out[7]``", "out", "south", "20", "Metal2", "1710.14, 0.00, 1710.34, 1.00"

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The SRAM array supply
joins ``VDD`` inside the block, so the chip feeds one ``VDD``. The nominal
supply is 1.20 V, and timing is signed off at 1.08 V (slow) and 1.32 V (fast).
There is no ring and there are no supply pins at the edges. The grid is fed
from above, over TopMetal1 stripes that run north to south and are the block's
supply pins:

.. list-table:: Supply pins of run 30, from the LEF
   :header-rows: 1

   * - Net
     - Stripes
     - Layer
     - Width
     - Pitch
     - Left edges (x)
     - Extent (y)
   * - ``VDD``
     - 33
     - TopMetal1
     - 2.2 µm
     - 75.6 µm
     - 84.58 to 2,503.78 µm
     - 11.12 to 1,289.20 µm
   * - ``VSS``
     - 34
     - TopMetal1
     - 2.2 µm
     - 75.6 µm
     - 46.78 to 2,541.58 µm
     - 10.71 to 1,289.61 µm

``VDD`` and ``VSS`` stripes alternate every 37.8 µm. The chip grid connects on
TopMetal2, whose preferred direction in the kit is horizontal. Chip straps
that cross the block from west to east drop TopVia2 onto every TopMetal1
stripe of their own net.

.. list-table:: Supply figures of run 30
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - static IR drop, ``VDD``
     - 0.054% (0.646 mV), limit 2.5%
     - sign-off report
   * - static IR drop, ``VSS``
     - 0.054% (0.643 mV), limit 2.5%
     - sign-off report
   * - load of the IR analysis
     - 40.87 mW at 1.20 V, 34.1 mA a rail (SRAMs 19.97 mW)
     - sign-off report
   * - steady full load
     - 59.96 mW at 1.20 V, 50.0 mA a rail (cells 30.433 mW, SRAMs 29.525 mW)
     - power check

The IR analysis loads the grid with the power of the sign-off's own
``workload`` run at the typical corner, averaged over the whole bench run from
reset to its quiet end (246.4 µs), with the SRAMs at their Liberty figures. It
takes every TopMetal1 pin shape as an ideal source along its whole length, so
the drop holds for a chip grid that feeds every stripe. A sparser feed has not
been analysed. The steady full load of the power check is higher, and we
suggest that the chip's supply budget use it. Static drop scales with current,
so at that load it would be about 0.08%. That is a scaling, not an analysis.

Clock
-----

The block has one clock, ``clk``, with one tree for every register and macro.
The ``clk`` pin drives a single root buffer placed beside it. Above the clock
gates the tree holds only that buffer, the tree builder's repeaters on long
wires and a buffer for each group of up to eight sinks. Below the gates the
builder makes a tree for each gate, and delay cells right under the gates
balance the branches. The flow measures the tree on the final layout at both
corners:

.. list-table:: Clock arrival at the 5,512 flops, run 30, flow's clock reports (ns)
   :header-rows: 1

   * - Corner
     - Min
     - Mean
     - Max
     - Skew
     - Port registers, worst from the mean
   * - slow
     - 1.270
     - 3.185
     - 3.841
     - 2.571
     - 0.369
   * - fast
     - 0.501
     - 1.324
     - 1.565
     - 1.063
     - 0.168

The tree builder keeps ungated flops whose loads are only gate enables, reset
pins and scan inputs out of the branch balance, so they take the early clock
of the tree above the gates (Lourmarin-DDM specification, section "Clocking
and clock gating"). In run 30 these are the read strobes of the eight SRAM
wrappers (``read_issued``), and the minimum and the skew of the table come
from them. In the sign-off's timing of run 30 the other 5,504 flops arrive
between 2.704 and 3.842 ns at the slow corner and between 1.101 and 1.566 ns
at the fast corner, a spread of 1.139 and 0.465 ns.

The port budgets are counted from the mean arrival at the block's registers
(see Port timing). The chip tree must therefore bring the edge to the ``clk``
pin of each copy earlier than to the hub's registers, by 3.19 ns at the slow
corner and 1.32 ns at the fast corner (the mean arrival in sign-off of run
30), so that both see the edge at the same time. The layout of release 1.1,
which release 1.2 kept, had 2.82 and 1.17 ns (run 18), so a chip tree built
for it needs 0.37 ns (slow) and 0.15 ns (fast) more advance. Sign-off counts
83 registers that launch to or capture from a port (the flow's report counts
85) and finds them within 0.369 ns of the mean at the slow corner, against a
limit of 0.5 ns. Its 83 leave out the synchronizer's first stage, whose input
``rst_n`` has no port budget and is timed by its maximum delay alone.
Sign-off also gives a skew of 2.572 ns over all flops at the slow corner, the
early flops included, and a worst clock slew at a flop of 97.1 ps at the
typical corner, against 150 ps.

The SRAM clock pins take the edge ahead of their interface flops, by 0.935 to
1.357 ns at the slow corner and 0.406 to 0.585 ns at the fast corner in run 30
(flow's clock reports), each macro by the advance that its input hold needs
(Lourmarin-DDM specification, section "Chosen advance").

The Liberty views carry the insertion as clock tree path arcs on ``clk``
(1.228 to 3.849 ns slow, 0.484 to 1.578 ns fast, rising edge, in run 30).
Since the root buffer is the only load on the pin, ``clk`` loads the chip tree
with 0.0100 pF (slow view) or 0.0111 pF (fast view) in run 30.

Scan shift uses the same pin and the same tree at 50 ns (20 MHz), with
``scan_en`` and ``test_mode`` high. In shift mode every input and output has a
budget of 20 ns.

Reset
-----

``rst_n`` is active low. It is asserted asynchronously and released through a
two-flop synchronizer on ``clk``, and reset returns every register, including
the shadow configuration, to its default (Lourmarin-DDM specification, section
"Reset"). The constraints bound the path from the pin to the synchronizer to
one clock period with no hold check, and run 30 keeps +0.268 ns of recovery
slack there at the slow corner.

The ports during and after reset, the first transfers after ``rst_n``
rises and the values that reset leaves are given in the Lourmarin-DDM
interface, section "Reset". No frame is sent until the hub enables a code.

A reset in mid-traffic loses the packet in progress on ``rep_*``, and a frame
in progress on ``map_*`` ends without a trailer. The first frame after the
reset is frame 0 (Lourmarin-DDM interface, section "Where requests meet").

With ``test_mode`` high the synchronizer is bypassed and ``rst_n`` reaches
every flop directly. This is for scan test only, and ``test_mode`` must be
held low in functional use.

Port timing
-----------

The functional constraints give each interface a budget outside the block. An
input delay is the time that the hub and the wires take after the clock edge,
and an output delay is the time that they need before the next edge. Both are
counted from the mean clock arrival at the block's registers.

.. list-table:: Port budgets in functional mode, 8.145 ns (ns, max / min)
   :header-rows: 1

   * - Interface
     - Inputs
     - Input delay
     - Outputs
     - Output delay
   * - samples
     - ``smp_data``, ``smp_valid``
     - 3.7 / 0.0
     -
     -
   * - replica stream
     - ``rep_data``, ``rep_valid``, ``rep_last``
     - 4.1 / 0.0
     - ``rep_ready``
     - 4.1 / 0.0
   * - map stream
     - ``map_ready``
     - 3.3 / 0.0
     - ``map_data``, ``map_valid``, ``map_last``
     - 3.3 / 0.0
   * - reset, test and scan
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``
     - 4.1 / 0.0
     - ``scan_out``
     - 4.1 / 0.0

The budgets assume that an ``sg13g2_buf_4`` drives every input and that every
output drives 20 fF. The clock carries an uncertainty of 0.25 ns for setup and
0.05 ns for hold, and cells and nets are derated by 5% either way. In run 30
the worst output keeps +0.851 ns of setup slack (``scan_out[1]``, slow) and
+0.070 ns of hold slack (``scan_out[5]``, fast). ``test_mode`` and
``scan_en`` are held at 0 in functional mode, so the chip must tie or drive
them low.

The block itself closes with these budgets at every corner and in both modes:

.. list-table:: Worst slack of run 30 in sign-off (ns)
   :header-rows: 1

   * - Corner
     - Functional setup or recovery
     - Functional hold
     - Shift setup or recovery
     - Shift hold
   * - slow (1.08 V, 125 °C)
     - +0.253
     - +0.178
     - +20.915
     - +0.178
   * - typical (1.20 V, 25 °C)
     - +1.685
     - +0.116
     - +24.453
     - +0.116
   * - fast (1.32 V, -40 °C)
     - +2.486
     - +0.070
     - +26.467
     - +0.070

In functional mode at the slow corner the worst setup path is inside the FFT
(twiddle product of stage 4). At the typical and fast corners the worst check
is the recovery of the synchronizer from ``rst_n``, and in shift mode it is a
recovery check from ``rst_n`` at every corner.

Hold has the least margin. At the fast corner the worst hold check in both
modes is the output ``scan_out[5]`` at +0.070 ns, and inside the block the
worst hold paths end on scan inputs (``SCD``). The kit's Liberty gives the
scan flop's hold checks no condition, so they are timed in functional mode
too. The worst inside the block is +0.072 ns at the fast corner in both
modes, from ``u_fft.g_stage[2].g_ring.u_delay.g_word[8].word[11]`` to the
scan input of ``u_fft.g_stage[2].g_ring.u_delay.g_word[11].word[11]``. At the
slow corner it is +0.178 ns in both modes, into the scan input of
``u_replica_in.shadow_enables[1]``. In functional mode the least hold slack
at an SRAM pin is +0.103 ns (fast, ``A_DIN[17]``) and +0.251 ns (slow,
``A_DIN[29]``), both on ``u_zoom.u_acc_b``, whose hold time comes from the
kit's Liberty.

The hub must follow the valid and ready rules of the Lourmarin-DDM interface,
sections "Flow control" under "Packets on rep_*" and under "Map frames on
map_*".

Scan
----

Scan is full, with eight chains of 689 flops, 5,512 flops in all (run 30).
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. The 30 spare flops
are on no chain.

.. list-table:: Test pins
   :header-rows: 1

   * - Port
     - Shift
     - Functional use
     - Effect
   * - ``scan_en``
     - 1
     - 0
     - when high, every flop takes its scan input, clock gates open through
       their test enable, and SRAM enables are held low
   * - ``test_mode``
     - 1
     - 0
     - when high, the reset synchronizer is bypassed and ``rst_n`` reaches
       every flop
   * - ``clk``
     - 50 ns (20 MHz)
     - 8.145 ns
     - one pin and one tree in both modes

The chains are checked by the project's scan flush (``make check-scan``) on
the final netlist. It traces every chain from its input to its output, checks
that every flop is on a chain and takes its scan enable from ``scan_en``, that
the chains are balanced within 10% and that none ends on the synchronizer's
first stage. It then simulates the netlist shifting for 2,099 cycles at 50 ns
with ``scan_en`` and ``test_mode`` high, and compares what leaves each chain
with what entered it. Run 30 passes, with 8 chains of 689 flops shifting
through at 50 ns. Shift mode is also signed off at three corners, with
+0.070 ns of hold slack at the fast corner. No capture patterns and no fault
coverage exist for the block, because no ATPG was run.

Spare cells
-----------

Run 30 carries 360 spare cells for metal-only changes, in 30 clusters of 12
spread over the logic bands in proportion to the logic (Lourmarin-DDM
specification, section "Spare cells"). None is in use. Each cluster holds the
cells below, four ``sg13g2_tielo`` that hold every spare input low and one
``sg13g2_tiehi`` on the flop's reset. Every spare output is open. The spare
flop's clock, scan enable and scan input are tied low, so it is on no scan
chain and no clock tree. The names below are those of run 30's
``6_final.def``.

.. list-table:: Spare cells of one cluster
   :header-rows: 1

   * - Cell
     - Count
     - Instance names
   * - ``sg13g2_inv_2``
     - 2
     - ``spare_NN_inv_2_0``, ``spare_NN_inv_2_1``
   * - ``sg13g2_buf_2``
     - 2
     - ``spare_NN_buf_2_2``, ``spare_NN_buf_2_3``
   * - ``sg13g2_nand2_1``
     - 2
     - ``spare_NN_nand2_4``, ``spare_NN_nand2_5``
   * - ``sg13g2_nor2_1``
     - 2
     - ``spare_NN_nor2_6``, ``spare_NN_nor2_7``
   * - ``sg13g2_a21oi_1``
     - 1
     - ``spare_NN_a21oi_8``
   * - ``sg13g2_a22oi_1``
     - 1
     - ``spare_NN_a22oi_9``
   * - ``sg13g2_mux2_1``
     - 1
     - ``spare_NN_mux2_10``
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - ``spare_NN_flop_11``
   * - ``sg13g2_tiehi``
     - 1
     - ``spare_NN_tiehi``, driving ``spare_NN_tiehi_net`` (the flop's ``RESET_B``)
   * - ``sg13g2_tielo``
     - 4
     - ``spare_NN_tielo_0``, ``_1``, ``_2`` and ``_4``, each driving the net
       of its name with ``_net`` added

``NN`` is the cluster, from 00 to 29. Every spare is found by its name, in the
netlist and the DEF (``grep spare_``) or in OpenROAD, where
``[[ord::get_db_block] findInst spare_07_nand2_4] getLocation`` gives where
it stands. ``ddm_spares.csv`` of the hand-off lists every spare and spare tie
with its cell, place and the net on each pin (see Views). The cluster nearest
the logic to be changed is the one to use.

Tie cells are shared as well. Run 30 has 1,289 tie cells, each driving at
most 8 pins: 867 on the 4,626 flop reset pins, 271 on the 1,854 constant pins
of the macros, 150 in the spare clusters and 1 other (the flow's tie report
and the final netlist). One of the macro ties, ``open_tie_0``, drives only
``B_DIN[26]`` of ``u_fft.u_delay128.u_macro``. The timing ECO gave that pin a
tie of its own because the extraction did not join it to the shared tie net
that the router had reached it from.

A change that takes a spare into use runs as follows:

1. Disconnect the inputs that the new function needs from the cluster's tie
   net and connect them to the logic nets. The inputs it does not need stay
   tied.
2. Connect the open output to the pins that the spare should drive, after
   disconnecting those pins from their old driver.
3. If a pin of the existing logic must be held constant, connect it to the
   tie net of the nearest cluster that has fewer than 8 loads. Every input
   taken off a tie in step 1 frees one load.
4. A spare flop taken into use gets ``CLK`` from the nearest leaf net of the
   clock tree (a buffer output named ``clkbuf_*`` or ``clock_*``) and keeps
   ``SCE`` and ``SCD`` tied, so it stays off the chains, and its ``RESET_B``
   either stays tied high or moves to the reset net of its neighbours.
5. Rename the spare without its ``spare_`` prefix. The name does not reach
   the masks, and the checks then count the cell as logic again.
6. Route the changed nets on Metal2 to Metal5, and run the timing at both
   corners and modes, DRC, LVS and the project's scan, gated-flop and
   floorplan checks again.

The logic spares are dont-touch, which keeps repair from resizing or removing
them. The flops are not, because the clock tree builder stops on a dont-touch
flop. The floorplan check fails on a cell named ``spare_*`` that has an input
off its tie or a connected output, on a spare flop whose clock, scan or reset
pin is off its tie, and on any tie that drives more than 8 pins.

Release 1.2
-----------

Release 1.2 put the mixed-settings bit and layout revision 1 into release
1.1's layout of ``ddm`` by a change of the metal layers only, with 27 of its
spare cells. That layout is kept buildable at commit b6ff666, and the
commit and runs 20 to 22 give its details. At that commit ``make
handoff-eco1`` collects its hand-off set. Release 1.1's layout is kept the
same way at commit 86c3815. In release 2.1 the function is part of the RTL
of ``ddm``, so run 30 places and routes it with the rest of the logic and
leaves every spare cell free.

ddm256
------

``ddm256`` is built from the same RTL as ``ddm`` but with 256-point
transforms (Lourmarin-DDM specification, section "Release 2.0: the 256-point
derivative ddm256"). It makes a map of 32 lags by 16 Doppler bins for each
code, where ``ddm`` makes 16 lags, and it takes one window every 1,344 cycles
instead of 672. Its layout of release 2.2 is a new one from the sources of
``ddm``, in the outline of release 2.0 (commit 07e8665). Every input of its
SRAMs has a diffusion beside it, and every gate that an SRAM output drives
a diode beside its cell, against the antenna fault that release 2.1's
layout of ``ddm256`` has inside its spectrum SRAM (see Not run or
estimated). The diodes are inside the block and change nothing that the
chip sees. The chip can place
either macro beside a port of the hub.

.. list-table:: The two macros
   :header-rows: 1

   * - Figure
     - ``ddm``
     - ``ddm256``
   * - cell name (GDS top cell, LEF macro, Liberty cell)
     - ``ddm``
     - ``ddm256``
   * - transform length, lags
     - 128 points, 16 lags
     - 256 points, 32 lags
   * - frame on ``map_*``
     - 515 words
     - 1,027 words
   * - header 2 bits 1:0 (layout revision)
     - 1
     - 2
   * - die
     - 2,573.28 x 1,300.32 µm (3.3461 mm²)
     - 2,737.92 x 1,379.70 µm (3.7775 mm²)
   * - core, lower left corner at (10.08, 11.34) µm
     - 2,553.12 x 1,277.64 µm (3.2620 mm²)
     - 2,717.76 x 1,357.02 µm (3.6881 mm²)
   * - utilization of the core by cells and macros (runs 30 and 35)
     - 55.15%
     - 55.02%
   * - SRAM macros
     - eight
     - the same eight
   * - spare cells
     - 30 clusters, 360 cells
     - 35 clusters, 420 cells
   * - hand-off
     - ``make handoff``
     - ``make handoff-ddm256``

Run 35 signs off ``ddm256`` with 54,906 placed cells (1.035 mm², 710 SRAM
diodes included), a static IR drop of 0.140% on ``VDD`` and 0.082% on
``VSS`` and, at the typical corner, 37.131 mW of cell power at full load,
with open service at 68.6% and idle at 7.0% of it. It has 243 clock gates
and eight scan chains of 992 or 993 flops, 7,943 in all, with the 35 spare
flops on no chain.

.. list-table:: Worst slack of ddm256, run 35 in sign-off (ns)
   :header-rows: 1

   * - Corner
     - Functional setup or recovery
     - Functional hold
     - Shift setup or recovery
     - Shift hold
   * - slow (1.08 V, 125 °C)
     - +0.206
     - +0.112
     - +21.268
     - +0.112
   * - typical (1.20 V, 25 °C)
     - +2.028
     - +0.081
     - +24.661
     - +0.081
   * - fast (1.32 V, -40 °C)
     - +2.708
     - +0.060
     - +26.586
     - +0.060

The clock reaches the registers of ``ddm256`` 2.64 ns after ``clk`` on
average at the slow corner and 1.11 ns at the fast corner, and its port
registers lie within 0.293 ns of that mean at the slow corner (sign-off of
run 35). A port of the hub that serves a ``ddm256`` therefore needs an
advance of its own, 0.54 ns (slow) and 0.21 ns (fast) less than a port that
serves a ``ddm``.

Some flops of ``ddm256`` take their clock later or earlier than their
neighbours. The timing ECO gives 16 flops a clock through a delay cell of
their own (``sg13g2_dlygate4sd1_1`` to ``sd3_1``, named ``useful_skew*``),
so that they capture later: seven product registers of FFT stage 2's
twiddle, eight of FFT stage 4's and ``u_zoom.bin_phase[13]``. Two output
registers of FFT stage 2, ``out_re[5]`` and ``out_im[5]``, take their clock
from a buffer higher up their own tree, about 0.18 ns earlier at the slow
corner (run 35). The twiddle paths of those stages cross the sample ring,
and these clocks give them the time that they lacked. None of these flops
is a port register, so they matter to no port budget.

The outline of ``ddm256`` was fixed at its first synthesis (run 23) and does
not grow. Its die is 12.9% larger than that of ``ddm``, 164.64 µm wider and
79.38 µm higher, with the same margins between die and core.

Everything else that the chip sees is the same for both macros:

* the 87 signal pins, their names, layer (Metal2), size (0.20 x 1.00 µm),
  edges and order along each edge, the 67 stream pins on the north edge and
  the 20 clock, reset, test and scan pins on the south edge between the
  two south-tier macros
* orientation R0, with the long edge and the stream pins to the north
* signal routing on Metal2 to Metal5 and the supply grid up to TopMetal1,
  with TopMetal2 free for the chip over the whole block
* one supply pair, fed from above through TopMetal1 stripes 2.2 µm wide at
  a pitch of 75.6 µm, with ``VDD`` and ``VSS`` alternating every 37.8 µm
* the clock ``clk`` at 8.145 ns in functional mode and 50 ns in scan shift,
  the port budgets and the drive and load assumptions under Port timing
* eight scan chains between ``scan_in`` and ``scan_out``, and the test pins
  and reset behaviour described above

The flow spreads the pins along the longer edges by the same rule, so their
coordinates and pitch differ from those of ``ddm``, and so do the number and
places of the supply stripes (35 for ``VDD`` and 36 for ``VSS``). The LEF of
``ddm256`` gives them, and ``scripts/handoff.py pins`` prints the pin table
from it as it does for ``ddm``. The spare cells follow the names and rules
of ``ddm`` (see Spare cells), with clusters ``spare_00`` to ``spare_34``.
None is in use.

The hub tells the macros apart by bits 1:0 of header 2, which read 2 in
every frame of ``ddm256`` (Lourmarin-DDM interface, section "Layout
revision"). The revision arrives only with the first frame, so the hub must
know from the chip which macro sits on each port before it sends replicas
and configuration. A ``ddm256`` takes 256-word replicas and lag offsets up
to 223.

Views of ddm256
~~~~~~~~~~~~~~~

``make handoff-ddm256`` collects the hand-off set of ``ddm256`` into
``build/handoff_ddm256``. It needs the power report that ``make
ddm256-checks`` or ``make signoff`` writes, and stops without it. The set
holds the same kinds of file as that of ``ddm`` (see Views), named after the
cell:

.. list-table:: Hand-off set of ddm256
   :header-rows: 1

   * - File
     - Content
   * - ``ddm256.gds``
     - final layout with fill, streamed with the kit's cell and SRAM layouts
   * - ``ddm256.lef``
     - abstract of the final layout
   * - ``ddm256.v``
     - final netlist with the scan chains, fill cells removed
   * - ``ddm256_slow.lib``, ``ddm256_fast.lib``
     - timing model of the final layout at the slow and fast corners,
       functional mode
   * - ``ddm256_slow.spef``, ``ddm256_fast.spef``
     - extraction of the final layout at the slow and fast corners
   * - ``ddm256_func.sdc``, ``ddm256_shift.sdc``
     - constraints of the functional (8.145 ns) and shift (50 ns) modes
   * - ``power/workload.saif``, ``power/open_service.saif``,
       ``power/idle.saif``
     - activity of the three power runs on the final netlist at 256 points
   * - ``power/power.rpt``, ``power/figures.txt``
     - the power of full load, open service and idle at the typical corner,
       and the verdict on the two ratios
   * - ``ddm256_spares.csv``
     - the 420 spare cells and their 175 ties, with cell, place and the tie
       net on each pin
   * - ``MANIFEST``
     - size, SHA-256 and source of every file, and the release commit

The power runs are the three workloads of Power figures, taken at 256
points. Their window follows the 256-point schedule and opens after the
first frame of the full-load run is out (Lourmarin-DDM design review,
section "Review of the release 2.0 job", L3). In run 35 the two halves of
the full-load window are 0.64% apart.

The sign-off report of run 35 names the GDS of ``ddm256`` that it checked
(``354eedcd...``), and it is the file of run 35's build. The limits listed
under Not run or estimated hold for ``ddm256`` as well, because it is built
and checked by the same flow with the same kit.

Power figures
-------------

The project's power check simulates three bench runs on the final netlist and
computes the standard-cell power of 16 windows of steady traffic at the
typical corner (1.20 V, 25 °C). It reads the slow SPEF of the views with its
capacitance set back to nominal. The workloads are those of the specification
(section "Power estimate"):

* full load (``workload``): both codes enabled, ``N = M = 1``, a replica for
  each code in every window, and one frame a window taken at one word a cycle
* open service (``open_service``): code A only, otherwise as full load
* idle (``idle``): both codes disabled, samples keep arriving, and the hub
  sends no replicas

.. list-table:: Power of run 30 at the typical corner (mW)
   :header-rows: 1

   * - Run
     - Sequential
     - Combinational
     - Clock
     - Cells
     - Share of full load
     - SRAMs, estimate
   * - full load
     - 12.753
     - 9.378
     - 8.302
     - 30.433
     - 100%
     - 29.525
   * - open service
     - 8.610
     - 6.092
     - 6.122
     - 20.824
     - 68.4% (limit 70%)
     - 19.844
   * - idle
     - 0.549
     - 0.312
     - 1.849
     - 2.710
     - 8.9% (limit 15%)
     - 1.782

Both ratios meet the specification in run 30. Open service takes 68.4% of
full load, against at most 70% (0.479 mW under the limit), and idle takes
8.9%, against at most 15%. The ratios count the cells only, and the SRAM
column is an estimate from the kit's Liberty.

Views
-----

``make handoff`` builds whatever is missing with the flow's and the checks'
own targets and collects the files below into ``build/handoff``, with a
``MANIFEST`` that gives the size, SHA-256 and source of each file. It reruns
the power check whenever the views are newer than its report, and a failed
ratio does not stop the hand-off, since ``power/figures.txt`` carries the
verdict. ``make handoff-collect`` copies files built before, and
``FLOW_BUILD`` and ``CHECKS_BUILD`` tell it where they are.

.. list-table:: Hand-off views of ``ddm``, from run 30's build (release 2.1) and run 35's (release 2.2), whose layouts are the same
   :header-rows: 1

   * - File
     - Built by
     - Corner and mode
     - Origin
   * - ``ddm.gds``
     - ``make flow``
     -
     - finish stage of run 30, fill and the DEF streamed with the kit's cell
       and SRAM layouts
   * - ``ddm.lef``
     - ``make views``
     -
     - views stage of run 30, abstract of the final database
   * - ``ddm.v``
     - ``make views``
     -
     - views stage of run 30, final netlist with the scan chains, fill
       cells removed
   * - ``ddm_slow.lib``, ``ddm_fast.lib``
     - ``make views``
     - slow 1.08 V 125 °C, fast 1.32 V -40 °C, functional mode
     - views stage of run 30, timing model of the final layout with its SPEF
   * - ``ddm_slow.spef``, ``ddm_fast.spef``
     - ``make views``
     - slow and fast
     - views stage of run 30, extraction of the final layout
   * - ``ddm_func.sdc``, ``ddm_shift.sdc``
     - ``make views``
     - functional (8.145 ns) and shift (50 ns)
     - views stage of run 30, the constraints as read on the final layout
   * - ``power/*.saif``
     - ``make power``
     - typical, functional
     - power check of run 30, gate-level bench runs on the final netlist
   * - ``power/power.rpt``
     - ``make power``
     - typical, functional
     - power check of run 30, report of the three runs
   * - ``power/figures.txt``
     - ``make handoff``
     - typical, functional
     - hand-off, the power check's figures and verdict, judged again from
       the collected report
   * - ``ddm_spares.csv``
     - ``make handoff``
     -
     - finish stage of run 30, the spare cells and spare ties of the final
       layout (name, cell, place and the tie net on each pin), listed by
       ``scripts/handoff.py spares`` from ``6_final.def``
   * - ``MANIFEST``
     - ``make handoff``
     -
     - hand-off, size, SHA-256 and source of every file above

The set holds 16 files, the 14 that the hand-off copies from the build and
the two that it writes (``power/figures.txt`` and ``MANIFEST``). The
``MANIFEST`` of release 2.1 names commit 8ecb39c (run 31, where ``make
handoff`` and ``make handoff-ddm256`` collected the two sets and rebuilt no
stage). The
``ddm_spares.csv`` of run 30 lists 510 cells, the 360 spares and their 150
ties.

The sign-off report of run 30 records the SHA-256 of the GDS and the final
database that it checked (``020a223a...`` and ``120da6d4...``), and they
match the files of run 30's build, so a hand-off collected from that build
carries the GDS that was signed off. The constraints that the views stage
writes refer their port budgets to the clock pin of one register at the mean
arrival, so they suit timing of the block with its netlist and SPEF. Where the
chip times the block as a Liberty cell, it computes the paths to the hub
itself, and the budgets under Port timing are what the block was closed
against.

Not run or estimated
~~~~~~~~~~~~~~~~~~~~

* SRAM power and timing come from the kit's Liberty and are estimates. DRC
  and LVS treat the SRAMs as black boxes and do not check inside them.
* Sign-off's antenna check reads OpenROAD's ``check_antennas``, which does
  not see the metal and gates inside the SRAMs. The project's antenna check
  reads each GDS whole, by a stricter copy of the kit's deck (Lourmarin-DDM
  verification plan, section "Antennas of the GDS"), and lets a ratio up
  to 220 stand. On release 2.2's layouts (run 35) it passes both macros,
  with two gates inside ``ddm``'s spectrum SRAM at 202.0 on Metal3 and two
  gates of one ``sg13g2_nor4_1`` of ``ddm256`` at 200.2 on Metal4 standing,
  over the kit's 200. Release 2.1's layout of ``ddm256`` fails it: two gates
  inside its spectrum SRAM, beside the address pins ``A_ADDR[2]``,
  ``A_ADDR[7]`` and ``A_ADDR[6]``, reach 257.3 on Metal3 (run 32). Release
  2.2 replaces that layout.
* The kit has nominal extraction rules only. The slow and fast SPEF are the
  nominal extraction with its capacitance scaled by 1.12 and 0.88.
* The fast corner uses cells at -40 °C and SRAMs at -55 °C, because the kit
  has no SRAM Liberty at -40 °C.
* There is no typical-corner Liberty or SPEF view, and no Liberty view of
  shift mode. ``scan_en`` and ``test_mode`` have no arcs in the Liberty views.
* DRC did not check density.
* The IR analysis is static, with ideal sources on every TopMetal1 pin.
  Dynamic drop and electromigration were not judged.
* The power figures leave out glitch power, since the activity comes from
  simulation without cell delays.
* Scan is checked for shift only. No ATPG was run.
