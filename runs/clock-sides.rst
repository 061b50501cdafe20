Clock tree by side of the macro columns
=======================================

The layout of release 1.2 with spare cells (whole-6) missed the plan's clk_core skew budget
(0.323 ns slow, 0.170 ns fast against 0.30 and 0.15 ns) and drew 19.026 mW against release
1.1's 18.946 mW. Its latest registers were fill registers placed across a frame buffer
macro from the branch of their bank gate, and three attempts on the tree builder did not
move them (``clock-tree-spares.rst``). This change removes the class of fault at placement
and then follows the tree's error from the estimate to the extraction.

The class
---------

A clk_core load (register, gate or tree cell) lies across a macro from its driver when the
shortest north-south or east-west run between them that clears every macro needs more
than 100 um of wire beyond the straight run. The floorplan check's ``clock-detours`` rule
counts them (``make check-clock-detours`` on the placed, tree and global route layouts). On
whole-6, rebuilt from 09725bf in a scratch checkout with the same thread count:

==============  =====  =========================================  ===========================
Layout          Loads  By unit                                    Worst
==============  =====  =========================================  ===========================
placed          22     u_cancel 7, u_fill 15                      1,110 um, ``u_fill.data_q[63]`` from ``clockgate$_289``
tree            8      u_align 1, u_cube 2, u_fb 3, u_fill 2      1,174 um, a leaf of ``clockgate$_289``'s branch
global route    8      as the tree                                as the tree
final           8      as the tree                                as the tree
==============  =====  =========================================  ===========================

At placement the loads were ten bank gates of the fill and seven of the cancellation,
hung from their unit gates in frame buffer channel B while they sat in channel A, and
five sample word registers (``data_q[60..63]``, ``data_q[0]``) that synthesis had put on
bank gates with beat count bits in channel B. The tree's eight were the two detoured fill
branches, a link of the mixer gate's branch (whose registers there are the aligner's), and
five links of the memory clock tree, which ran its L paths straight across the columns.

Runs
----

Each run is a layout built to the tree stage or further in a scratch folder from the same
synthesized netlist, eight threads. Skew is the spread of every clk_core register's
arrival from ``make check-clock-tree``, on the stage's own estimate where marked, and on
sign-off's extraction of the final layout otherwise.

=====  ====================================================  ==============  ==============  ==============
Run    Change                                                tree estimate   global route    extracted
=====  ====================================================  ==============  ==============  ==============
cs-1   gates split by side, repeaters at the open column     0.217 (1)       not measured    0.365 / 0.209
cs-2   tree estimates on the kit's extraction rules          0.249 (1)       not measured    0.422 / 0.211
cs-3   review fixes K3 to K10                                0.269 / 0.150   0.504 / (2)     not routed
cs-4   a tap for each macro channel, among its loads         0.159 / 0.089   0.300 / 0.218   not routed
cs-5   tree evened out again at global route                 as cs-4         0.266 / 0.195   not routed
cs-6   channel taps at the channel mouths                    0.143 / 0.081   0.233 / 0.159   0.253 / 0.133
=====  ====================================================  ==============  ==============  ==============

(1) the tree builder's own figure after the tree repair, slow corner only.
(2) not read before the run's folder was removed.

cs-1. The split at placement made four gate copies (``u_fill_gate.u_cell_side_1`` with 12
bank gates, ``u_cancel_gate.u_cell_side_1`` with 7, ``clockgate$_289_side_1`` with four
sample word registers and ``clockgate$_278_side_1`` with one). No register moved: the
sample word registers would have cost 5.7 ns against 4.2 ns of slack, and from cs-3 on
they are kept at their port in any case. The placed class fell to zero. The tree builder
then left five of its own cells across a macro (four in the root tree, one in the mixer
branch), which got repeaters, and the class was zero at the tree and global route. The
extracted skew rose to 0.365/0.209 ns, though: the latest registers were now the read
data registers at FB2's pins in channel B.

cs-2. The estimates of the tree stage took the kit's extraction rules. The tree repair
then worked from a 0.497 ns spread down to 0.249 ns, but the extraction still read
0.422/0.211 ns, so the estimate was not the only cause.

cs-3. With the review's fixes in, the report on the tree and global route estimates
showed where the spread came from: 0.269 ns on the tree estimate became 0.504 ns on the
global routes. A trace of the latest register's clock path (``u_fb.bank[2]`` data,
channel B) gave the cause. The tree builder's branch for that part of the core held
registers of both frame buffer channels, so the path ran from channel B to channel A and
back round the column through two repeaters::

    clkbuf_6_6__f_clk_core   (700, 522)   channel B    0.986 ns
    clock_column_3_buffer    (915, 798)   open column  1.123 ns
    clkbuf_leaf_9_clk_core   (125, 1074)  channel A    1.320 ns
    clkbuf_8_8_0_clk_core    (598, 1036)  channel A    1.526 ns
    clock_column_6_buffer    (917, 782)   open column  1.816 ns
    clkbuf_leaf_45_clk_core  (670, 522)   channel B    1.977 ns

cs-4. Each channel between two macros of a column got a tap buffer for its clk_core
loads, so that the builder made it a branch of its own: five taps with 60 to 136 loads.
The tree estimate fell to 0.159/0.089 ns, and the global route estimate to 0.300/0.218 ns.
The latest registers were the cube bank 0 read data, reached from a root branch in cube
channel B through a repeater, and the long links came out slower on the global routes than
on the placement estimate (0.290 ns against 0.204 ns for the 1,870 um link from the root
buffer).

cs-5. The register tree was evened out again on the global routes. With the memory pins
on the tree the repair judged a 2.2 ns spread, their advance, and changed nothing of use,
so they leave the tree while it runs: 0.266/0.195 ns.

cs-6. The taps moved from their loads' centre to the channel mouth, on the open side of
the column, so that the root tree meets them in the open middle region. The class stayed
at zero from placement to the final layout, and the extracted spread came within the
budget at both corners: 0.253 ns slow, 0.133 ns fast.

Timing and power of cs-6
------------------------

``signoff run --only timing,power`` on the cs-6 layout (the layout of 6fd63dc)::

    PASS  slack        39 of 39 items passed, 154 s
    PASS  power        4 of 4 items passed, 312 s
    figures: power_mw=18.409 period_ns=8.68 setup_slack_ns=0.54365 hold_slack_ns=0.13547

==========================  ============  ============  ====================
Figure                      whole-6       cs-6          release 1.1 bar
==========================  ============  ============  ====================
skew slow, fast (ns)        0.323, 0.170  0.253, 0.133  0.30, 0.15
loads across a macro        22 / 8 / 8    0 / 0 / 0     none (placed / tree / final)
power (mW)                  19.026        18.409        18.946 + 0.0002
setup slack (ns)            +1.056        +0.544        met
hold slack (ns)             +0.130        +0.135        met
==========================  ============  ============  ====================

The worst setup path of cs-6 is the clock gating check of the fill's unit gate copy,
whose enable comes from the fill's control in channel B and runs round the column
(``u_fill_gate.u_cell_side_1/GATE``, +0.55 ns in the flow's routed timing, and
+0.69 ns at the gate itself). That is review finding K1, and sign-off times it. The
cube window and peak paths that set whole-6's figure keep +0.78 ns and more.

Global route of cs-6
--------------------

The final global route of cs-6 ends with 10 gcell edges over the router's adjusted
capacity by 11 tracks in all, and none short of real tracks (whole-6: none over). The
router's congestion report puts them at the corners of the back-to-back pairs of both
columns where channel B opens into the middle region (x 770 to 800 um, y 547 to 590 um in
the frame buffer column, and x 1,677 to 1,699 um, y 583 to 590 um in the cube column),
with one pair of edges at the upper corner of the frame buffer pair (y 965 to 979 um).
Most of their nets are those of repair buffers; the rest are read data of FB2 and
operands of the cancellation. Without the second evening out at global route the same
layout had 9 such edges, so that step is not their cause. Detailed routing of cs-6 ends with no
violation, and sign-off's routing check passes. The plan's target is no overflow at all,
so this is a miss against whole-6.

Three trials went after those edges, each judged at global route with ``make
check-clock-tree-grt`` (the tree on the global route estimate) beside the router's count:

=====  ==========================================================  ==============  ===============
Trial  Change                                                      Edges over      Tree estimate
=====  ==========================================================  ==============  ===============
cs-6   none                                                        10, 11 tracks   0.233 / 0.159
gr-1   partial blockages at the pairs' ends reach 60 um into each  1, 1 track      0.281 / 0.212
       channel, so global placement keeps the channel side of the
       corner at 40% density too
gr-2   hard blockages 35 um each way round the four inner corners  1, 1 track      0.281 / 0.238
       after global placement, so detailed placement moves the
       cells there out
gr-3   the same blockages on the cs-6 layout after the tree was    1, 1 track      0.268 / 0.200
       evened out at global route, before its final route (cells
       moved 22 um at most, 517 um in all)
=====  ==========================================================  ==============  ===============

Every trial left the same single edge, vertical, at x 792 to 799 um and y 576 to 583 um:
the gcell just below the south-east corner of FB2, whose capacity the macro cuts to 12
tracks, crossed by 13 nets that run between channels B and A round the inner end of the
pair (most of them repair buffers). The router ends with it over its own margin and with
free tracks on it. The class of detours stayed at zero in each trial, at placement, tree
and global route (``make check-clock-detours``). gr-1 was routed, and its tree spread 0.337/0.195 ns on
the extraction of its final layout: the latest registers were the aligner's, on a leaf of
their unit gate's branch, and the earliest the despreader's, on another unit gate's
branch, with no detour between them.

gr-3 changed nothing before the final global route but the cells at the corners, and the
tree's estimate still moved from 0.233/0.159 ns to 0.268/0.200 ns, its latest registers
now on a leaf of the cube channel A tap. So the spread follows the global routes of the
clock nets as well as the placement, and the evening out before the final route does not
hold it there. No trial was taken further, and cs-6 stays the layout of release 1.2, with
the global route target missed by 10 edges.

What is open: the tree meets its budget on the cs-6 placement and routes, which a
metal-only change keeps, but not over a new placement or a new global route of its clock
nets; and the last global route edge waits on that, since each placement that removed
the other nine moved the spread over the budget.

What was not done
-----------------

No register was moved to its gate's side: every load across a macro was a bank gate or a
port register. The gate copies are not in the sky130 reference, which has no layout.
cs-1 to cs-5 were not taken through sign-off, and cs-3 to cs-5 were not routed.
