Clock tree skew
===============

Sign-off read 0.85 ns of clock skew on route-12's layout (subset-2), with the register
tree built by the stock tree step. The clock tree report (``make check-clock-tree``,
``scripts/clock_tree_report.tcl``) reads the routed layout with sign-off's extraction at
each corner in a session of its own and gives insertion delay and skew for each clock and
each group of sinks: the ungated clk_core registers, each unit clock gate's branch, all
clk_core registers, clk_reg, and the SRAM clock pins, whose advance is intended and is
listed apart. It fails where a group's skew exceeds the budget of doc/plan.rst (Clock
tree), 0.30 ns at the slow corner and 0.15 ns at the fast one, where a clock has no sinks
or no wires, or where a section is missing. On route-12's layout it fails, and on the placed
layout, which has no tree, it fails as it must (``make check-clock-tree-case``)::

    no tree: clk_core drives 1568 pins, over the limit of 8

Cause
-----

Of 5,835 clk_core registers, 5,814 arrived within 2.545 to 2.788 ns at the slow corner.
The other 21, all data, mask and read registers of the frame buffer wrappers, arrived at
3.08 to 3.39 ns, under one ungated branch. Buffer ``clkbuf_7_1_0`` in the channel below
FB2 (52.8, 555.7 um) drives ``clkbuf_8_2__f`` above FB1 (29.3, 1013.0 um), which drives
two leaves above FB1 and ``clkbuf_leaf_7`` back below FB2 (56.6, 551.9 um). FB1 and FB2
are a back-to-back pair 784 um wide that closes Metal2 to Metal4, and the edge strip
beside it is closed to the vertical layers, so both wires went round the pair's east end:
2,804 um routed against 863 um of half perimeter, and 2,514 against 522. Each of the two
buffers then took 0.52 ns. The tree builder's own estimate draws those wires straight, and
read 64 ps of skew. The SRAM advance, the gated branches (each within 0.10 ns), the delay
chain in front of the register tree and clk_reg (0.010 ns) were not the cause.

Fix
---

After the tree is built, the clock tree hook moves every tree buffer or register whose
driver sits across a macro from it, with more than 100 um of detour, onto a net of the same
gate branch and polarity on its own side, with fewer than eight loads and the estimated
arrival nearest to the tree builder's plan. In the trial build it moved two loads, each
saving about 1,470 um of wire. One crossing of 425 um stays, in the cancellation gate's
branch, which has no net on the far side (warning FLW-0961); it sets the slow maximum but
lies within the budget.

.. list-table::
   :header-rows: 1

   * - Group (registers)
     - Slow before
     - Slow after
     - Fast before
     - Fast after
   * - clk_core ungated (1,548)
     - 0.841
     - 0.147
     - 0.540
     - 0.068
   * - gate u_cancel (1,262)
     - 0.104
     - 0.115
     - 0.044
     - 0.047
   * - gate u_mix (885)
     - 0.098
     - 0.100
     - 0.029
     - 0.029
   * - other six gates
     - 0.028 to 0.060
     - 0.027 to 0.057
     - 0.017 to 0.043
     - 0.016 to 0.043
   * - clk_core, all registers (5,835)
     - 0.841
     - 0.209
     - 0.540
     - 0.118
   * - clk_reg (87)
     - 0.009
     - 0.007
     - 0.005
     - 0.006

Skew in ns. Insertion delay of clk_core went from 2.550 / 2.651 / 3.392 ns (minimum,
mean, maximum) to 2.542 / 2.641 / 2.751 ns at the slow corner, and from 1.139 / 1.206 /
1.679 to 1.132 / 1.197 / 1.250 ns at the fast one. Sign-off's clocks and slack groups on the
trial build (clk-1) read a clock skew of 0.205 ns (was 0.849), port skew 0.088 ns (0.144)
and fast hold +0.049 ns (+0.030). Setup fell from +0.655 to +0.602 ns, on a path from the
register port's request synchronizer into ``u_regs.read_data[15]`` whose repair differed
between the two builds, which the skew does not explain and which was not traced further.
Closed layout
-------------

The first builds with the fix on the layout of global-route.rst showed two faults of the
move itself. One moved a clk_core buffer onto a clk_reg leaf, which left clk_core registers
without an arrival and stopped the tree stage (FLW-0951), so a load now moves only within
its own clock. The next moved a level-4 buffer onto a leaf 1.3 ns later, so the planned
arrival now bounds the move to 0.1 ns. The build after that (int-3) still failed the
report at the slow corner, 0.456 ns over all clk_core registers: leaf 138, moved onto a
net driven by a buf_1 that already fed two leaves 393 um apart, slowed all three by about
0.3 ns. Each move is now tried on the estimate and kept only if the moved load arrives
within 0.1 ns of its plan and the net's other loads are delayed by no more than 0.1 ns.

On the closed layout (int-4) the hook moved two loads and left one, 167 um round a
macro, whose branch has no net on its side within 0.1 ns::

    clock tree: clkbuf_11_14__f_clk_core/A moved from clknet_10_4_0_clk_core to clknet_11_5_0_clk_core (1268 um round a macro saved, arrival 0.036 ns off the plan, other loads 0.015 ns later)
    clock tree: clkbuf_leaf_138_clk_core/A moved from clknet_11_35__f_clk_core to clknet_12_22__f_clk_core (1382 um round a macro saved, arrival 0.005 ns off the plan, other loads 0.044 ns later)

.. list-table::
   :header-rows: 1

   * - Group
     - Slow, int-3
     - Slow, int-4
     - Fast, int-4
   * - clk_core ungated registers
     - 0.393
     - 0.211
     - 0.064
   * - clk_core, all registers
     - 0.456
     - 0.270
     - 0.103
   * - clk_reg
     - 0.028
     - 0.025
     - 0.021

Skew in ns from ``make check-clock-tree``, which passes on int-4 at both corners.
Insertion delay of clk_core on int-4 is 2.521 / 2.657 / 2.792 ns at the slow corner and
1.090 / 1.152 / 1.193 ns at the fast one. Sign-off's figures of the closed layout are in
signoff.rst.
