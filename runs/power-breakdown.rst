Power breakdown of release 1.0
==============================

Sign-off gives one power figure for the block, 25.87 mW at the typical corner (1.20 V,
25 C) in func mode with the activity of the bench's ``workload`` run. The breakdown
(``make power-breakdown``, ``scripts/power_breakdown.tcl``) splits the same figure by
kind of cell and by unit. It was run on release 1.0 (commit 9ee7230) with the final DEF
and the sign-off run of clean checkout A: its typical SPEF and its activity file, read as
data. Every one of the 218,699 connected leaf pins got an activity from the file, and
clk_core came out at 230.4 MHz of transitions and clk_reg at 96.0 MHz. A run takes
100 to 140 s on one core and 1.2 GB.

By group
--------

===============================  ==========  ======
Group                            Power (mW)  Share
===============================  ==========  ======
register clock pins              10.760      41.7%
clock network, register tree     4.645       18.0%
other combinational logic        4.618       17.9%
register data side               2.911       11.3%
SRAM macros                      1.664       6.4%
clock network, SRAM clock tree   0.928       3.6%
hold multiplexers                0.184       0.7%
clock network, delay chain       0.098       0.4%
clock network, clock gates       0.019       0.1%
total                            25.826
===============================  ==========  ======

The clock network is found from the ports by following buffers, inverters and the clock
pins of the integrated clock gates down to register and SRAM clock pins. Of its 1,127
cells, 1,087 reach register clock pins (the register tree and the delay chain), 32 reach
SRAM clock pins only, and 8 are clock gates. The delay chain is the five sg13g2_buf_16
in series between clk_core and the root of the register tree. It is taken as two or more
buffers of one cell type, each driving only the next, so the tree builder's top buffers
are not part of it.

A register's clock pin is charged with its internal power when its data is held still,
recomputed with every pin but the clock at zero transitions and its own duty, and with
its pin capacitance's share of the switching power of the clock net that feeds it. The
rest of that switching power, mostly wire, stays with the clock network. The data side
is the rest of the register's power.

A hold multiplexer is a combinational cell that reads its register's own Q, directly or
through an inverter that feeds only that cell, and that is found walking back from D
through cells whose output has a single load, at most three cells deep. This found
5,365 cells on 5,257 of the 5,922 registers. A register whose Q reaches its multiplexer
through a buffer is not matched.

Other combinational logic includes the tie and antenna cells and the 110,181 fill
cells (sg13g2_fill_1, 2, 4 and 8), which draw nothing.

By unit
-------

A cell's unit is the first component of its instance name. Clock network cells go to
the unit that owns 80% or more of the registers below them (for the SRAM clock tree,
the SRAMs), and otherwise to "shared". A hold multiplexer goes to its register's unit.
Synthesis renamed every combinational cell, so all of the other combinational logic is
left in "top".

============  =====  ==========  =========  =====  =====  =====  =====
Unit          Clock  Reg. clock  Reg. data  Hold   Other  SRAM   Total
============  =====  ==========  =========  =====  =====  =====  =====
u_fb          1.371  2.640       0.324      0.019         1.224  5.577
top                                                4.618         4.618
u_cube        1.457  2.770       0.057      0.003         0.095  4.383
u_mix         0.233  0.931       1.044      0.056                2.264
u_chip        0.410  0.759       0.105      0.007         0.345  1.626
u_integrator  0.197  0.747       0.539      0.036                1.518
u_despread    0.228  0.713       0.297      0.022                1.261
shared        1.186                                              1.186
u_align       0.151  0.634       0.265      0.023                1.072
u_cancel      0.119  0.330       0.252      0.016                0.718
eight others  0.338  1.237       0.028      0.001                1.604
============  =====  ==========  =========  =====  =====  =====  =====

Power in mW. The clock column holds all four clock network groups. The eight others are
u_ctrl, u_regs, u_front, u_fill, u_peak, u_report, u_core_reset and u_reg_reset.

Against sign-off
----------------

The total is 25.826 mW, 0.045 mW (0.17%) under sign-off's 25.871 mW. By cell type the
two agree within 0.001 mW except for three:

================================  ==========  =========
Cell                              Sign-off    Here
================================  ==========  =========
RM_IHPSG13_1P_512x64_c2_bm_bist   1.3431      1.3191
RM_IHPSG13_2P_256x32_c2_bm_bist   0.3495      0.3446
sg13g2_buf_1                      0.7406      0.7263
================================  ==========  =========

Sign-off reads its own copies of the two SRAM views, in which the clock-to-output arcs
are combinational rather than rising_edge. With the kit's views the SRAM outputs carry
no switching power, and the buffers that they drive see other input slews. A session with
sign-off's copies in place of the kit's gave sign-off's figures exactly for the two SRAM
instances compared and for the sg13g2_buf_1 total.

What the figures point at
-------------------------

The register clock pins are the largest item. The 1,457 registers of u_fb, u_cube,
u_chip and u_ctrl all run on the ungated clk_core at 230.4 MHz of transitions and draw
6.66 mW at their clock pins, 62% of the group, against 0.49 mW on their data side. Their
part of the register tree adds 2.44 mW. A register's clock pin draws 4.6 uW in these
units, about 1.8 uW in u_mix, u_integrator and u_align behind their clock gates, and
0.26 uW in u_cancel. The data side of u_fb and u_cube is small, which points to registers
that hold their value for most cycles on a clock that never stops.

The other combinational logic is mostly switching (3.36 of 4.62 mW), that is wire and
pin load. The SRAM macros draw 1.66 mW, of which the four frame buffer banks take
1.22 mW. The top of the register tree (1.03 mW), the delay chain and the SRAM clock
root are shared by all units. The hold multiplexers draw little (0.18 mW).

What is estimated
-----------------

The clock pin figure is an estimate. The held-data power is what the Liberty tables give
for a clock edge without a Q change, and the clock net's switching power is shared in
proportion to pin capacitance. Only the flip-flops' own clock pins are split this way.
The SRAM clock pins' share stays with the SRAM clock tree. The breakdown uses one
activity file, from one bench run, and the typical corner only.

Release 1.1 candidate
---------------------

The same breakdown on the gated layout of commit e16d781, with the activity and typical
parasitics of whole-4 (``make power-breakdown``; 185,008 of 185,008 connected leaf pins
annotated). Its total is 18.824 mW against sign-off's 18.946 mW (0.6% under, for the
same SRAM view difference as above).

===============================  ===========  ===========
Group                            1.0 (mW)     gated (mW)
===============================  ===========  ===========
register clock pins              10.760       4.181
clock network, register tree     4.645        3.667
other combinational logic        4.618        4.006
register data side               2.911        3.008
SRAM macros                      1.664        1.664
clock network, SRAM clock tree   0.928        0.992
hold multiplexers                0.184        0.003
clock network, delay chain       0.098        0.192
clock network, clock gates       0.019        1.112
total                            25.826       18.824
===============================  ===========  ===========

The register clock pins fell by 6.58 mW and the register tree by 0.98 mW, since the leaf
nets behind a closed gate stop too. The 933 gates take back 1.09 mW. The hold
multiplexer rule now finds 607 cells on 600 registers, the banks under four bits and the
registers without an enable. The delay chain grew from five to nine buffers
(``clock-gating.rst``). By unit, u_fb fell from 5.58 to 3.01 mW and u_cube from 4.38 to
1.67 mW, where the wrapper registers hold for most cycles. u_mix rose from 2.26 to
2.59 mW, since its registers load nearly every cycle of a pass and its gates add their
own clock power. The SRAM clock tree (5.3%) and the delay chain (1.0%) remain; neither was
changed.

Release 1.2
-----------

The same breakdown on the release 1.2 layout (commit e16bde2), with the activity and
typical parasitics of whole-7 (``make power-breakdown``; 188,996 of 188,996 connected leaf
pins annotated). Its total is 18.287 mW against sign-off's 18.409 mW (0.7% under, for the
same SRAM view difference as above).

===============================  ===========  ===========
Group                            gated (mW)   1.2 (mW)
===============================  ===========  ===========
register clock pins              4.181        4.162
clock network, register tree     3.667        3.427
other combinational logic        4.006        4.013
register data side               3.008        2.965
SRAM macros                      1.664        1.664
clock network, SRAM clock tree   0.992        0.931
hold multiplexers                0.003        0.003
clock network, delay chain       0.192        0.038
clock network, clock gates       1.112        1.083
spare cells                      none         0.0002
total                            18.824       18.287
===============================  ===========  ===========

The register tree fell by 0.24 mW against release 1.1 and by 0.33 mW against whole-6
(3.761 mW), and the delay chain by 0.15 mW, since it now has two buffers where release 1.1
had nine: the tree by side of the macro columns (``clock-sides.rst``) puts more delay in
the register tree itself, so the SRAM clock advance needs less of the chain. The 112 spare
clusters draw 0.0002 mW, their leakage. By unit, u_fb draws 2.78 mW, u_mix 2.43 mW and
u_cube 1.73 mW; the shared clock cells (root tree, taps, repeaters and delay chain) draw
0.79 mW.
