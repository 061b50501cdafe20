Global route overflow at the inner ends of the back-to-back pairs
===================================================================

Route-12 took one gcell edge into detailed routing that stood 2 tracks over its adjusted
capacity after the global route repairs, at the north-east corner of frame buffer bank 1
(design review R6). These runs found why wires cross there and removed the cause. Each
idea was judged at global route (``make grt``, four threads) and only the last was routed.

Cause
-----

The edge is the vertical one from (792.0, 972.0) to (799.2, 979.2) um, half covered by
FB1: capacity 12, usage 14, with 5 nets on Metal2 and 10 on Metal4::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

The nets that cross the line y = 781 um between x 794 and 1000 um, the inner end of the
FB1 and FB2 pair, were listed with ``scripts/channel_crossings.tcl`` and grouped by the
registers that they join. Of 405 nets, about 113 were write wires of banks 2 and 3, 60
read wires of banks 0 and 1, 58 ran from the cancellation's sample word to the write data,
and about 50 carried read data to the aligner and the cancellation. The 15 nets on the
edge itself were of the same kinds: write registers of banks 2 and 3 (9), read registers
of banks 0 and 1 (3), the sample word (2) and a tie net.

The placer had left each wrapper's pin registers in the wrong channel. The write
registers of FB2 and FB3 sat in channel A (y about 1040 um) while their macro pins are at
y 586 and 203 um, and the read registers of FB0 and FB1 sat partly in channel B beside the
aligner. About 300 of the crossings are inherent, since every unit touches all four banks,
but these wires ran from deep in one channel to deep in the other. The cube side showed the
same pattern, with cube bank 2's read registers stretched to y 1045 um.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow, first route
     - Overflow after repairs
     - Setup at global route (ns)
   * - grt-0
     - route-12's settings
     - 3 tracks
     - 1 edge, 2 tracks (FB1 corner)
     - +1.03
   * - grt-1
     - pin registers of every macro kept in a region in front of its pin edge
     - 2 tracks
     - 5 edges, 1 track each, at cube bank 2's south-west corner
     - +0.80
   * - grt-2
     - grt-1 without the partial blockages at the mouths
     - 4 tracks
     - 11 edges
     - +1.33
   * - grt-3
     - regions for the frame buffer only
     - 12 tracks
     - 2 edges (FB1 corner and cube)
     - +1.06
   * - grt-4
     - grt-1 with regions for the aligner and peak search beside their pairs
     - about 67 tracks
     - 74 edges
     - +0.90
   * - grt-6
     - grt-1 with the report ports at cube channel B beside the register port
     - 0
     - 0
     - +1.24

Grt-5, a rebuild of grt-1, gave the same figures. Grt-1 cleared the frame buffer corner, and the crossing report then showed the cube side.
Across y = 590 um at cube bank 2's corner, 402 nets crossed, of which 24 ran from the report
queue to the report data registers and 16 from those registers to the ports. The report
unit reads all four cube banks, so the placer puts it with the other cube readers in cube
channel B, but its ports lay in the span of channel A. Moving the ports to channel B costs
less wire than pulling the unit to channel A, which would draw about 128 read data nets of
banks 2 and 3 round the pair instead. Grt-2 shows that the partial blockages at the mouths
still help, and grt-4 that packing readers beside a pair chokes its corner.

In grt-6 the last track of overflow cleared at the router's 19th extra iteration of the
first route, and no later repair brought any back. Total demand fell from 606,268 to
575,286 tracks and the fullest region from 110% to 108%. ``make check-floorplan`` passes
with every port on its edge and within its channel.

Routed with four threads, the layout of grt-6 ended detailed routing with no violation,
and sign-off's placement, electrical and routing groups passed. Slack failed on one shift
mode recovery check, 1.8 ps short from ``rst_core_n`` to ``u_regs.active_codes[21]``. In
shift mode the reset port drives the flops through the synchronizer's test mux, and the
placement had left the far pins 16 buffers behind the mux, the last ten of them buf_1 with
eight loads each. Such chains grow on any high-fanout net during timing-driven placement,
as on ``scan_en`` before, so the two resets behind their muxes are now rebuilt as the same
location-split trees (830 core reset pins in three levels, in place of 165 buffers). The
layout with both changes is the one closed in signoff.rst.

Not judged here: the picture of each attempt was read but is not kept, and the crossing
figures of grt-1 at the frame buffer corner were not recorded before its database was
overwritten.
