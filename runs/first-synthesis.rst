First synthesis and the choice of LANES
=======================================

The plan sets ``LANES`` from the first synthesis, to come nearest 32,000 placed cells
within 6 to 12 lanes. The IHP block was synthesized at the slow corner at 8 lanes and
then at 6, from the same RTL (commit 4c9692c), with registers kept and the clock gates
instantiated. Scan flops are not in these counts.

=====  ===========  ======================  ==========  ===============================
LANES  Cells        Without buffers, ties   Registers   Cell area without macros (mm2)
=====  ===========  ======================  ==========  ===============================
8      58,704       55,452                  6,042       0.788
6      54,084       51,035                  5,858       0.737
=====  ===========  ======================  ==========  ===============================

Each lane costs about 2,310 cells. Both counts lie far above 32,000, so 6 lanes is the
nearest setting and is the top's default. The count per unit at 8 lanes (hierarchy kept)
shows where the cells are: the cancellation 16,480, the eight mixer lanes 11,900, the
despreader 6,930, the chip integrator 5,790, the sample aligner 4,480 and the memory
wrappers 4,770. The plan's count of flops and arithmetic (37,000 to 39,500 at 8 lanes)
was low by about half, mostly in the cancellation's eight 32x8 products and the
despreader's sixteen 32-bit accumulators.

At 6 lanes the cycle budget of the plan is about 53,000 cycles for four pens against the
bound of 55,000. The despreader's 192 cycles per electrode fit under the 344 cycles of
mixing (R11).

The sky130 reference at 6 lanes has 27,952 cells and 18 SRAMs, with 0.349 mm2 of
standard cells at the typical corner (the sky130 SRAMs have a typical view only).

The specification's cell figure of 64,000 is a ceiling at twice the estimate of about
32,000 placed cells, and the size check holds the synthesized count to 1.5 times that
ceiling. Both counts above lie under the ceiling itself.
