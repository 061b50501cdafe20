Cost-down derivative of release 1.6
===================================

The derivative (plan, The cost-down derivative of release 1.6) builds release 1.3's
patched sources from synthesis to GDS at 8.68 ns in a die of 2,493.60 x 1,326.78 um
(``make small-final``). Seven runs decided its settings. Each was judged at placement
(``3_place_timing.rpt``, ideal clocks, slow corner, scan flops and gates in), at global
route (the router's overflow count and congestion report, and ``make
small-check-clock-tree-grt`` on the global route estimate), and the routed ones on the
routed ECO stage's timing and ``make small-check-clock-tree`` on the final layout. small-1
and small-5 were taken through sign-off. small-2 to small-7 ran in build folders of their
own, small-3 to small-7 with seven threads on cores 8 to 14; small-5 was then rebuilt with
the flow's eight threads in ``build/small``, and its global route and final DEF
(``f4f0255f``) came out the same as in its own folder.

small-1: the outline and the review's settings
-----------------------------------------------

The first run had the derivative's outline, pin register regions of six rows (review D1),
a placement density of 0.62 and the grade's port buffers, gate copies and routed evening.
Synthesis gave 43,935 cells, the same netlist as release 1.3's patched sources. The
floorplan check passed all nine rules on the placed layout::

    PASS outline: core 2473.44 x 1304.10 um, utilization 69.1% (start 66%, most 70%)
    PASS spares: 88 clusters of the mix, 1408 spare cells, 17244.1 um2, ... every design cell within 177.1 um of a cluster (most 200)
    PASS clock-detours: no clk_core load of 6338 behind 930 gate and tree nets lies across a macro from its driver

The channels took less than release 1.3's, and cube channel B about 15,000 um2 less,
which went to the middle region at its mouth (review D1). The cell area and crossing nets
per channel below are those that ``make channel-counts`` writes for the placed layouts of
release 1.2, whose cells release 1.3 keeps where they were, and of small-1 (the same
placement as small-5 and small-8), in ``build/checks/channels/release-1.2.txt`` and
``small-1.txt``:

=======================  ===================  ===================  ==============  ==============
Channel                  Release 1.2 cells    small-1 cells        Release 1.2     small-1
                                                                   crossings       crossings
=======================  ===================  ===================  ==============  ==============
frame buffer A           98,957 um2           87,392 um2           407             420
frame buffer B           97,901 um2           96,678 um2           446             331
cube A                   110,702 um2          102,153 um2          174             228
cube B                   117,335 um2          102,604 um2          523             515
=======================  ===================  ===================  ==============  ==============

A channel is the width of its column between the pin edges of a face-to-face macro pair.
Its area is that of every standard cell whose centre lies in it, pin registers, spare and
tie cells included, and the placed layouts hold no fill. A crossing net joins a cell in
the channel or within 25 um of it, which takes in the pair's two macros, to a cell, macro
or port whose centre lies outside the column's span. Placed setup was +0.313 ns
(release 1.2's placement: +0.358 ns), so the
tree and routing followed. Routed, the ECO stage ended at +0.700 ns setup and +0.135 ns hold with no
violation. Sign-off (run small-1, ``--out build/signoff/small-1``) passed every group but
``record``, since the derivative had no row in runs/signoff.csv yet, with 18.284 mW and
0.089% of IR drop.

Two targets were missed:

* Global route: 18 gcell edges over the adjusted capacity by 19 tracks, none short of
  real tracks. All lie at the inner corners of the back-to-back pairs where channel B of
  each column and channel A of the frame buffer open into the middle region (x 770 to
  814 um and 1,663 to 1,713 um, y 396 to 468 um and 850 to 886 um). The nets on them
  carry the read data of cube banks 0 and 1 from their registers in cube channel A round
  the pair to the peak search in cube channel B, and the frame buffer's read data of
  banks 0 and 1 to the aligner and the cancellation in channel B. Release 1.2 had 10
  edges over at the same corners.
* The clock tree: 0.431 ns slow and 0.252 ns fast on the final layout, against 0.30 and
  0.15 ns. The latest registers were the cube's read registers behind about 40 bank
  gates (``clockgate$_31`` to ``_48`` and ``_77`` to ``_96``), 2.50 to 2.59 ns against a
  mean of 2.35 ns, all below the tap of cube channel B::

    clock tree: clkbuf_leaf_5_clk_core/A lies 970 um round a macro from its driver on clknet_2_1__f_clk_core, and no net of its branch on its side can take it within 0.10 ns of its arrival
    clock tree: clock_column_0_buffer on clknet_2_1__f_clk_core takes clkbuf_leaf_5_clk_core/A round a macro at x 1671 um

  The tree builder had hung the branch to cube channel B below a buffer in cube channel
  A, and the column's repeater then added 0.29 ns to that branch, which the evening of the
  tree at the tree stage, at global route and on the routed wires could not take back.
  The same gates sat 0.0 to 0.07 ns above the mean in release 1.2.

small-2 to small-7
------------------

=======  ==============================================  ===============  ===============  ==========
Run      Change from small-1                             Global route     Tree at global   Placed
                                                         over capacity    route (routed)   setup
=======  ==============================================  ===============  ===============  ==========
small-1  none                                            18 edges,        0.497 / 0.324    +0.313
                                                         19 tracks        (0.431 / 0.252)
small-2  mouth blockages reaching 60 um into the         stopped in       not built        not
         channels                                        placement                         reached
small-3  back-to-back pairs 8 rows higher, channels B    27 edges,        0.427 / 0.331    -0.966
         296 um and A 235 um                             27 tracks
small-4  hard blockages 35 um round the four inner       8 edges,         0.400 / 0.304    +0.318
         corners after global placement                  9 tracks
small-5  the column repeater fed one cell higher         9 edges,         0.249 / 0.139    +0.313
         (``CLOCK_REPEATER_UPSTREAM``)                   9 tracks         (0.280 / 0.130)
small-6  small-4 and small-5                             19 edges,        0.252 / 0.178    +0.318
                                                         22 tracks        (0.276 / 0.141)
small-7  small-6 with 100 rounds of the final global     19 edges,        not measured     +0.318
         route in place of 30                            22 tracks
=======  ==============================================  ===============  ===============  ==========

Tree figures are slow / fast in ns, over all 5,835 clk_core registers.

small-2 stopped in global placement. The gate-side step found an aligner register
(``u_align.rotation_1[0]``) that global placement had left over frame buffer bank 1, at
(659, 732) um, whose run to itself counted as 272 um round a macro, so its group of loads
came out empty. The blockage was taken out again rather than the step changed, because
the step is shared with the other levels.

small-3 gave the lower channels, which carry more of the crossings (446 and 523 nets
against 407 and 174 in release 1.3), 30 um more. The overflow moved to the corners of cube
channel A, which had lost that height, and one path missed by 0.966 ns at placement.
The total height of the channels is what binds.

small-4 cleared cells from the four corners, and the overflow fell to 8 edges. The edges
that stayed lie inside the cleared squares: they are wires, not cells. Combined with
small-5's tree (small-6) the same corners came to 19 edges, and more rounds of the
router (small-7) left them as they were. The count swings between 8 and 22 edges with
changes that do not touch the corners' wires, so no setting that was tried clears them.

small-5 fixed the tree. Its repeater takes its input from the net above the buffer that
the builder chose, 0.34 ns earlier, so that the branch keeps its planned arrival, and the
routed tree spreads over 0.280 ns slow and 0.130 ns fast. The other levels do not set it,
and their layouts rebuild as before.

small-5's routed ECO stage ended at +0.825 ns setup and +0.109 ns hold (open tool's
extraction), adding 669 cells.

small-whole and small-8: the hand-off
-------------------------------------

``make small-signoff`` on the small-5 layout at commit 1e34712 (small-whole) gave::

    SIGNOFF PASS grillet_small: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the record of small-rec, and ``eq-final`` EQUIVALENT against the patched RTL, the
power breakdown, the own checks and their planted faults, the SRAM clock advance (1.337
and 0.542 ns), the clock tree, the clock-detour rule on the placed, tree and global route
layouts and the bench mutants all passed. Two project checks failed:

* ``reset-windows`` stopped on the derivative's layout, which has a tie cell named after
  the first synchronizer stage (``u_core_reset.stage$_DFF_PN0__4292``), so the script's
  name pattern matched two cells. It now takes the one flop with a reset pin among them,
  and release 1.3's windows came out as before.
* The slow hand-off Liberty missed the block's own ``smp_ready`` arc by 5.6 ps against
  the check's 5 ps::

    FAIL clock-to-output late: 202 arcs, worst +5.6 ps at smp_ready rise (Liberty 5.1499, block 5.1443 ns), mean +1.1 ps, 1 over 5.0 ps: smp_ready rise +5.6

  The ``smp_ready`` register sits in the middle region at (1,470, 616) um, and a buf_1 at
  (1,008, 771) um drove the 1,000 um towards the port buffer at (12, 915) um with a
  1.54 ns edge. Release 1.3's slowest edge on an output port path is 0.88 ns. The
  derivative's routed ECO stage now sizes up each buffer on such a path whose net has a
  slower edge than 0.9 ns (``PORT_PATH_MAX_SLEW``).

small-8 is small-5 with that stage: it sized two buffers, on ``smp_ready`` (1.541 to
0.813 ns) and ``rpt_valid`` (1.204 to 0.618 ns), and its slow Liberty's worst arc is
+2.2 ps (``make small-handoff``, every view written and checked). Setup stayed at
+0.827 ns and hold at +0.109 ns. Its final DEF is ``494b06dd``, and its record row was
renewed (small-rec2: 18.250 mW). small-8 is the derivative's release layout.

Global route
------------

Three different attempts (small-3, small-4 and small-5 with small-6 and small-7) did not
reach a global route with no edge over its adjusted capacity, the target of review R6.
The best was small-4 with 8 edges and 9 tracks; small-5 and the released small-8, whose
global route is small-5's, have 9 edges over by one track each, all with free real tracks,
and detailed routing ends with no violation.
Release 1.2 had 10 edges over by 11 tracks at the same corners. What limits it is the
number of wires that turn round the inner ends of the back-to-back pairs, against the
channel height that the die area leaves (265 um against release 1.3's 386 um). What would
clear it is fewer such wires: a peak search that reduces each pair of cube banks in the
pair's own channel before the final compare, and the same for the frame buffer's readers,
which is an RTL change that this job does not make; or about 20 um more channel height at
each corner, which the die area does not allow.

Worst paths by class
--------------------

Setup slack in ns at the slow corner in ``func``, from sign-off's timing tables (the worst
end whose start or end matches the class). Release 1.3 is eco1-rec, and small-8 is the
release run of checkout O (``--release``).

=========================================  ===========  ==========  ==========
Class                                      Release 1.3  small-1     small-8
=========================================  ===========  ==========  ==========
``smp_valid`` into the fill gates          +0.542       +1.556      +1.265
SRAM read data into the read registers     +1.900       +1.870      +1.867
peak search                                +0.783       +1.497      +1.150
cancellation                               +0.890       +1.134      +0.936
register file                              +1.053       +2.000      +2.333
held access into clk_core (bound)          +0.967       +0.836      +1.066
read data into clk_reg (bound)             +6.817       +6.657      +7.143
every setup end                            +0.542       +0.699      +0.824
hold, fast corner                          +0.135       +0.135      +0.109
=========================================  ===========  ==========  ==========

The sample stream's port buffer now sits beside its pin in channel A, at (36, 971) um,
with the fill gate at (320, 922) um, and the path no longer runs round the frame buffer
pair (review D5). The worst end of small-8 is cube bank 3's address register at (2,047,
238) um in cube channel B, from the cancellation's electrode count at (1,553, 673) um in
the middle region beside the cube pair.

Not done
--------

The layouts of small-2 to small-4, small-6 and small-7 were not routed or signed off, and
their pictures were read but are not kept.
