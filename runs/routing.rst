Clock tree and routing
======================

Runs 1 to 15 took the placed block (commit 79d9c70's placement scripts, 6 lanes) through
the clock tree, repair at both corners, global and detailed routing, fill and the GDS
stream. Slack here is the flow's own until the sign-off subset, which is extracted and
timed one corner at a time.

SRAM clock advance
------------------

Tapping the register tree did not give the advance. The tree's latency is 1.74 to 1.82 ns
at the slow corner, and only its root nets at the west edge were early enough, 0.4 to
2.9 mm from the macros::

    advance slow u_cube.bank[3] 0.747   fast 0.206
    advance slow u_fb.bank[1]   1.390   fast 0.690

Crossing the die costs about 0.3 ns per mm at the slow corner on any branch, so the east
column could not gain 0.9 ns. The twelve SRAM clock pins now get their own tree from the
clock port (buf_16 repeaters every 500 um), and the register tree is delayed behind the
port by a chain of eleven buf_16 cells, the fast corner setting the count. The SRAM inputs
then need no hold cells. The project's own measurement on the routed, extracted layout
(``make check-advance``, one corner per session, nominal extraction):

======  ==============  =======
Corner  Worst advance   Limit
======  ==============  =======
slow    1.219 ns        0.9 ns
fast    0.545 ns        0.35 ns
======  ==============  =======

The worst pin is cube bank 3 at both corners. The check fails on the placed layout, which
has no tree (10 of 12 pins under the limit at the slow corner).

Global route
------------

The first global route overflowed by 927 tracks, all in the 10 um strips between the die
edge and the back-to-back macro pairs::

    bbox = (0.0000, 583.2000) - (7.2000, 590.4000)  capacity:18 usage:26 congestion:8
    nets: u_fb.bank[3].u_mem.data_q[0..14], u_cancel.sample_word[28], ...

The macros block Metal2 to Metal4, so write data for the lower banks took the edge strip,
the shortest way from channel A to channel B. Closing the strips sent that traffic round
the inner ends of the pairs, where it overflowed next. Partial placement blockages (40%
density, 120 um deep) beside each pair and layer adjustments of 0.5, 0.3, 0.1 and 0.1 on
Metal2 to Metal5 brought it down step by step.

=====  ==========================================  =====================================
Run    Change                                      Overflow
=====  ==========================================  =====================================
2      stock strips, adjustments 0.65/0.5/0.15     927 tracks (Metal2 821)
3      edge strips closed to Metal2 and Metal4     299
4      partial blockages beside the pairs          172
6      edge strips open on Metal4                  563 (taken back)
8      clock from the port, more vertical layers   40
12     Metal2 0.5, Metal3 0.3                      3, then one gcell edge 2 tracks over
=====  ==========================================  =====================================

Run 12 started detailed routing with one gcell edge two tracks over its adjusted capacity
at the north-east corner of frame buffer bank 1 (x 792, y 972 um), which the router
reports as having free tracks (GRT-9010). This breaks the rule of no overflow before
detailed routing, and it stays open. Detailed routing then ended with no violation (592
on its first pass).

Sign-off subset
---------------

On run 12's layout: placement, grid, antenna, macros, electrical, slack, clocks and routing
all pass. The first subset run failed ``electrical`` on the eight ``scan_out`` ports, which
had no buffer because the flow holds ``test_mode`` at 0 and port buffering passed over the
gates. The clock tree hook now puts a buffer before each ``scan_out``.

=======================  =================  =================
Figure                   run 10             run 12
=======================  =================  =================
setup slack (slow)       +0.381 ns          +0.655 ns
hold slack (fast)        +0.021 ns          +0.031 ns
clock latency            2.62 ns            2.62 ns
clock skew               not recorded       0.85 ns
port skew                0.16 ns            0.144 ns
router violations        0                  0
placed cells             not recorded       61,931
utilization              59.8%              59.9%
=======================  =================  =================

The worst hold is the ``scan_in[0]`` port into the first flop of chain 0 in func mode.

.. image:: grillet_congestion.png
   :width: 600

.. image:: grillet_routed.png
   :width: 600
