Grillet-PSE plan
================

Grillet-PSE is the multi-pen frequency survey engine of the touch controller. Once per
1.2 ms touch frame it takes a pen window of 256 samples on each of 32 receive channels,
mixes every channel against eight candidate frequencies, despreads the chip values
against eight 16-chip pen ID codes, and finds up to four pens by repeated peak search
and cancellation. It is one flat hard block, ``grillet``, on IHP SG13G2 at 115.2 MHz with
ten SRAM macros. The same RTL, with the sky130 memory wrappers, clock-gate wrapper and
constraints, is synthesized for sky130 at 76.8 MHz as the reference netlist of the port.

What the block does at its ports and registers is specified in the interface
specification (doc/interface.rst). This plan gives the structure, the schedule, the
memories, the clocks and the floorplan, with the sizes and margins derived.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - sample input
     - ``frame_fill``
     - takes sample beats, checks framing and writes each beat into the frame buffer
   * - frame buffer
     - ``frame_buffer``
     - four 512x64 single-port macros
   * - sample aligner
     - ``sample_align``
     - reads 16 samples of one channel per access and presents ``LANES`` of them per cycle
   * - mixer array
     - ``mixer_array``, ``mixer_lane``
     - each lane multiplies one sample by the 8-bit cosine and sine of the current frequency
   * - chip integrator
     - ``chip_integrator``
     - sums the products of 16 samples into one I and one Q chip value
   * - chip buffer
     - ``chip_buffer``
     - two 256x32 two-port macros, banked by electrode
   * - despreader
     - ``despreader``
     - correlates the 16 chips of each frequency with eight codes
   * - correlation cube
     - ``cube``
     - four 512x64 single-port macros and their access arbiter
   * - peak search
     - ``peak_search``
     - largest ``|I|+|Q|`` and its index
   * - cancellation
     - ``cancel_unit``
     - rebuilds the pen and subtracts it in the frame buffer
   * - report output
     - ``report_tx``
     - pen reports and summaries
   * - sequencer
     - ``survey_ctrl``
     - runs fill, passes, peak searches, cancellations and reports
   * - register port
     - ``reg_front`` (clk_reg), ``reg_file`` (clk_core)
     - handshake, configuration, status and the cube read window
   * - kit boundary
     - ``mem_1p_512x64``, ``mem_2p_256x32``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - memories, clock gates and synchronizers

Only ``mem_1p_512x64``, ``mem_2p_256x32`` and ``clock_gate`` have a version per kit
(rtl/kit/ihp and rtl/kit/sky130). Every other file is shared by both builds.

Data flow and schedule
----------------------

Frame buffer
~~~~~~~~~~~~

A window is 2,048 beats of four samples. A frame buffer word holds four consecutive
samples of one channel. Word ``w = n/4`` of channel ``e`` is stored in macro
``(w + e) % 4`` at address ``e*16 + w/4``. The four channels of one beat share ``w``
and differ in ``e % 4``, so they fall into four different macros, and each beat is
written in one cycle with one 16-bit lane of each macro's write mask. One parallel read
of the four macros at address ``e*16 + q`` returns samples ``16q`` to ``16q + 15`` of
channel ``e``, which is one chip.

Survey pass
~~~~~~~~~~~

A pass runs electrode by electrode and, inside an electrode, frequency by frequency. For
one (electrode, frequency) the aligner presents ``LANES`` consecutive samples per cycle, so
it takes ``ceil(256/LANES)`` cycles. Each lane holds a quarter-wave ROM of
``round(127*cos)`` indexed by its phase ``(bin*n) % 256``. The sine is the cosine at the
phase minus 64. Products are 24 bits and chip values 28 bits. Because ``LANES`` is at most
12, one cycle's samples straddle at most one chip boundary, so at most one chip value
completes per cycle.

Chip values of electrode ``e`` are written to chip buffer bank ``e % 2`` (128 entries:
frequency by 16 chips) while the despreader reads bank ``(e-1) % 2``. For each frequency
it reads the 16 chips, one a cycle, and updates eight I and eight Q accumulators at once,
then writes the eight results to the cube, one a cycle. That is 8 x (16 + 8) = 192
cycles per electrode against ``8*ceil(256/LANES)`` cycles of mixing, which covers it up
to 11 lanes. The sequencer starts electrode ``e+1`` only after the despreader has
finished electrode ``e-1``.

Cube and peak search
~~~~~~~~~~~~~~~~~~~~

Entry (electrode ``e``, frequency ``f``, code ``c``) lies in cube macro ``e % 4`` at
address ``(f*8 + c)*8 + e/4``, I in bits 63:32 and Q in bits 31:0. A parallel read of the
four macros at address ``a`` returns the entries of index ``4a`` to ``4a + 3``, so the
scan order of the peak search is the index order and the first of equal maxima is the
lowest index. The peak search reads all 512 addresses, forms ``|I|+|Q|`` (33 bits) of
the four candidates, reduces them in a pipelined tree, and compares the winner with the
running maximum in one cycle (a 33-bit compare and select). Entries whose bin is 0 or
whose (frequency, code) pair was reported earlier in the window are masked before the
tree.

Cancellation
~~~~~~~~~~~~

The cancellation rebuilds the reported pen electrode by electrode. At the start of each
electrode it reads that electrode's entry from the idle cube and scales I and Q by the
bin's gain, so no copy of the 32 amplitudes is kept. It then moves one frame buffer
word per cycle. It reads word ``w`` while it writes word ``w-6``, and these lie in macros
two apart (one apart across an electrode boundary), so no single-port macro sees a read
and a write in one cycle. The gains and rounding are those of the interface
specification. The table energy ``sum(round(127*cos)^2)`` over a window depends only on
the number of trailing zeros of the bin, so there are seven gains. A single gain of
2^-21 would leave 1.3% to 1.6% of a pen, which the next pass would find again.

Sequencing and backpressure
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pass starts only when the previous cancellation has finished and the report output
has fetched all 32 entries of the previous pen from the cube. A stalled report stream
therefore stalls the survey and then holds ``smp_ready`` low, and the search time below is
defined for a sink that is always ready. The fourth pen is not cancelled.

Cycle budget
~~~~~~~~~~~~

From the window's last beat to the last summary beat, four pens, sink always ready. A
pass takes ``32 * max(8*ceil(256/LANES), 192)`` cycles, the larger of mixing and
despreading per electrode, plus about 40 cycles of pipeline. Mixing sets it up to 11
lanes and the despreader at 12 (Survey pass). A peak search is 512 reads plus about 8
cycles of pipeline. A cancellation is 2,048 words plus about 22 cycles for the
per-electrode amplitude fetch and the pipeline. The last pen's report and the summary
add about 80 cycles.

=======  ========  ======  ================  ===============
LANES    pass      peak    three cancels     four-pen total
=======  ========  ======  ================  ===============
6        11,048    520     6,210             about 52,600
7        9,512     520     6,210             about 46,400
8        8,232     520     6,210             about 41,300
12       6,184     520     6,210             about 33,100
=======  ========  ======  ================  ===============

The bound is 55,000 cycles. Six lanes meet it with about 4% to spare, and that margin is
not spent: the cancellation stays at one word per cycle, since two cycles per word would
give about 58,700 cycles at six lanes.

Size and outline
----------------

The first synthesis set the size. At the slow corner, with registers kept and before
scan, the block has 58,704 cells (0.788 mm2 of standard cells) at 8 lanes and 54,084
(0.737 mm2) at 6. Each lane costs about 2,310 cells, and no setting from 6 to 12 comes
near the 32,000 cells first estimated, so ``LANES`` is 6, the smallest setting that meets
the cycle bound. The estimate was low mainly in the cancellation (eight 32x8 products)
and the despreader (sixteen 32-bit accumulators). The record is in runs/.

The outline is sized from the synthesis of the frozen RTL at 56% starting utilization:

* macros 1,393,352 um2 and cells 742,841 um2, 2,136,193 um2 in all;
* core area 2,136,193 / 0.56 = 3,814,600 um2 at 1.6:1, which gives a core of
  2,473.44 x 1,542.24 um on the row and site grid (408 rows of 5,153 sites);
* a margin of 10.08 um (x) and 11.34 um (y), which puts the core on the routing tracks,
  and a die of 2,493.60 x 1,564.92 um (3,902,305 um2).

The outline was frozen with the RTL at these figures: die 2,493.60 x 1,564.92 um, core
from (10.08, 11.34) to (2,483.52, 1,553.58) um. The floorplan script still derives the
outline from each netlist and reports it beside the frozen one.

The frame buffer column is then 4 x 191.34 um of macros and two channels of about 380 um,
which fills the core's height, and the middle region is 2,473.44 - 2 x 784.48 = 904 um
wide, enough for the 702.83 um chip buffers with room beside them to open the region
from north to south. Scan flops (about 15 um2 more per flop), the clock tree and repair
bring the utilization to about 60% after placement.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - IHP macro
     - Count
     - sky130 reference
   * - ``u_fb.bank[0..3]``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4
     - two sky130_sram_2kbyte_1rw1r_32x512_8 each
   * - ``u_chip.i_mem``, ``u_chip.q_mem``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 2
     - sky130_sram_1kbyte_1rw1r_32x256_8 each
   * - ``u_cube.bank[0..3]``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4
     - two sky130_sram_2kbyte_1rw1r_32x512_8 each

Every wrapper has the same contract on both kits. Address, enable, write data and mask
come straight from core registers. The read data is captured by a register in the
wrapper with no logic in front of it, and the core uses it two cycles after the request.
That register loads only in the cycle after a read and then holds, on both kits, because
the sky130 model drives its output unknown shortly after each rising edge. The IHP 512x64
has a clock-to-output of about 6.5 ns at the slow corner and the 256x32 about 5.3 ns, so
the capture register must sit at the macro's pins. The sky130 parts give data after the
falling edge and are captured at the next rising edge, which gives the same latency.
BIST pins are tied inactive and ``A_DLY`` and ``B_DLY`` are tied to 1. The core never reads
and writes one address of a two-port macro in one cycle, and never issues two accesses to
one single-port macro in one cycle. The wrappers assert both rules.

Clocks, resets and modes
------------------------

===========  ===========  ==========  ==========  =======================================
Clock        Port         func        shift       Domain
===========  ===========  ==========  ==========  =======================================
clk_core     clk_core     8.68 ns     40 ns       everything but the register front end
clk_reg      clk_reg      20.83 ns    40 ns       ``reg_front``, asynchronous to clk_core
===========  ===========  ==========  ==========  =======================================

Each domain has its own active-low reset, asserted asynchronously and released through
a ``reset_sync``. In test mode the synchronizers are bypassed. The register port crosses
by a four-phase handshake on two level signals, a request from clk_reg and an
acknowledge from clk_core, each through a ``sync_2ff``. Address, write flag and data are
held in clk_reg registers while the request is high, and read data in a clk_core register
while the acknowledge is high, so both are qualified by the synchronized level. The core
reset touches no clk_reg register, so it cannot clear part of a running clk_reg
handshake. The acknowledge synchronizer has no reset, so it always follows the core's
acknowledge. A request pending at a core reset is therefore served after it, and an
acknowledge that has reached the clk_reg synchronizer when the reset starts completes its
access. One that the reset clears leaves the access pending, to be performed again
(interface specification, Resets and modes).

There is one ``clock_gate`` per unit enable: fill, mixers, integrator, despreader, peak
search, cancellation, report and configuration registers (IHP sg13g2_slgcp_1, sky130
sdlclkp). The test enable of each gate is ``scan_en``. The SRAM clocks are not gated.
In the IHP layout a gate whose loads lie on both sides of a macro column has a copy on
each further side (Clock tree).

There are two sign-off modes. In ``func`` both clocks run at speed and ``scan_en`` and
``test_mode`` are 0 by case analysis. In ``shift`` both clock ports carry the 25 MHz tester
clock and ``test_mode`` is 1 by case analysis, since it changes only on entry to test.
``scan_en`` is an input in ``shift``, because the tester lowers it for each capture cycle and
raises it again for the next shift. Full scan covers every flop in eight chains,
chain 7 for the clk_reg domain and chains 0 to 6 for clk_core. No chain mixes domains.
Each synchronizer is stitched as a fixed pair, and no chain ends on a first stage.
``scan_en`` and the two resets behind their test muxes reach their pins through buffer
trees that split the pins by location into groups of eight, the library's fanout limit,
because timing-driven placement grows a deep chain of small buffers on such nets.

Scan enable and capture
~~~~~~~~~~~~~~~~~~~~~~~

``scan_en`` has the scan port budget, 8 ns of the 40 ns shift period in both directions
of its change, against the mean clk_core register arrival. The tester launches it on the
same clock that both clock ports carry. About 6,800 of its pins are on clk_core flops and
gates, and the 87 flops of chain 7 are on clk_reg, whose tree is about 2 ns shorter at
the slow corner (mean arrivals 2.7 and 0.6 ns in whole-4). Against clk_core, a change of
``scan_en`` reaches a clk_reg flop after that flop's own clock edge, so hold is met there
by the difference of the trees, and setup keeps more than 25 ns. Given against clk_reg
as well, the same change would count as reaching the clk_core flops 2 ns before their
edge, and no input timing at the port could meet that. The
shift mode therefore times, at both corners:

* the scan enable of every flop and the test enable of every clock gate, for setup and
  hold, from ``scan_en``;
* the shift paths (``scan_in`` to the first flop, flop to flop, last flop to ``scan_out``);
* the capture paths with ``scan_en`` low, each at the tester clock, with the same
  register-to-register, memory and gate enable checks as in ``func`` but at 40 ns;
* the raw resets behind the test bypass, bounded to one core period.

A capture between a clk_core and a clk_reg register is a path of the register port
handshake, and only these cross: the request level into its synchronizer, the held
access into the core's registers, the acknowledge level into its synchronizer and the
read data into the clk_reg read data registers. Their func bound of one core period
holds in ``shift`` too, and is less than the tester period, so the value launched at one
tester edge has settled at the capture register before the next. The two crossings from
clk_core to clk_reg also keep their hold checks in ``shift``, since a capture edge reaches
their clk_reg ends about 2 ns before it launches anything in clk_core. The two from
clk_reg to clk_core have no hold check, because their clk_core ends are clocked about
2 ns after the same edge launches their clk_reg starts, and such a register can take the
value launched at the capture edge instead of the one before. Test patterns must
therefore treat these endpoints as unknown after a capture cycle that pulses both
clocks, or pulse one clock in each capture cycle. They are the 349 data inputs in the
core that the held access and the request level reach (the request synchronizer's first
stage, the staging, pair and cube address registers among them).

Capture runs at the tester clock, and no at-speed capture is timed. The integration
notes say what the chip would need to add it.

Clock tree
----------

The clk_core register tree is built on the placed registers with the memory clock pins
taken off it, and each branch behind a unit clock gate or a bank clock gate is balanced
against the ungated registers. Synthesis puts a gate on every bank of four register bits
or more that share an enable (925 gates over 5,357 bits), and the tree builder adds cells
behind a gate where its branch needs them. The tree is built with no skew on purpose, because the spread that the tree
builder and the repair otherwise choose took the registers over the budget below. It is
built of buffers alone, and the register tree is evened out before the memory pins join
it.

The macros close Metal2 to Metal4, so a clock wire between the channels above and below a
macro runs round the end of its column, which the tree builder's estimate does not see. A
wire that must do so costs about 0.3 ns at the slow corner, the whole skew budget, so no
clk_core load may lie across a macro from its driver. A load counts as across when the
shortest north-south run between it and its driver that clears every macro needs more
than 100 um of wire beyond the straight run. The floorplan check holds this rule on the
placed layout, and again on the tree and global route layouts.

The fill and the cancellation write into all four frame buffer macros, so their registers
and bank gates lie in both frame buffer channels while each unit has one unit clock gate.
Some bank gates also mix the bits of two registers, such as the beat count and the sample
word, which placement puts in different channels. Before the tree is built, every clock
gate is compared with its loads, from the leaves up, so that a copy of a bank gate is itself
placed on the right side of its unit gate. A register across a macro from its gate is
moved beside the nearest load on the gate's side if its worst data path keeps 1.0 ns of
setup slack beyond the cost of the move (1.7 ps/um on each of its data nets). The margin
is the largest loss of slack seen from the tree stage to sign-off's extraction (0.91 ns).
Every other load across a macro, a bank gate among them, moves to a copy of its gate that
is placed among the loads on its own side. The copy takes the gate's enable, test enable
and clock net, and is named after the gate with ``_side_N``. The loads that lay across a
macro were bank gates, which carry whole banks on their side and can't move, and sample
stream registers next to the west edge, whose move to their gate's channel would cost
5.7 ns against 4.2 ns of slack. So all of them went to gate copies. A gate copy has the
function of its gate, and equivalence checking proves the layout netlist against the RTL
with it.

The scan enable and reset trees are rebuilt from their pins by location after the split,
seven pins a leaf, so every copy and moved register joins a leaf on its own side.

The tree builder divides the core into boxes without regard to the macro columns, and in
a trial one of its branches served registers of both frame buffer channels and ran
between them round the column several times on its way down. So before the tree is built,
the clk_core loads in each channel between two macros of a column get a tap buffer of
their own at the channel's mouth, and the builder makes each channel a branch that it
reaches from the open side of the column. The estimates of the tree stage take the kit's
extraction rules and cut resistances, as sign-off does.

After the tree is built, these steps follow in this order:

#. A tree cell or register that the builder still leaves across a macro from its driver
   moves to a net of the same branch on its own side whose arrival is within 0.1 ns of
   the one that the builder planned.
#. The registers behind each copy are compared with those of its gate at both corners.
   Where their mean arrivals differ by more than 0.1 ns slow or 0.05 ns fast, a third of
   each budget, the copy's clock pin moves to the net of the same branch that brings them
   nearest, so that its tap follows the registers' planned arrival and not the gate's.
   The new tap must lie on the copy's side and keep at most seven loads.
#. A load that no net on its own side can take gets a repeater beside the open column
   that its wire must take, midway along the run, so that the estimate sees the wire that
   routing will draw.
#. The register tree is evened out, and the memory clock pins then join the memory clock
   tree, whose links run by the open columns in the same way.

On the global routes, long clock wires came out 30 to 40% slower than on the
placement estimate, so the register tree is evened out again there, with the memory pins
off it meanwhile, before the final global route.

Skew moves slack between the two checks of a register pair. A capture clock that is
later than the launch clock costs hold, and an earlier one costs setup. The budget bounds
the spread of arrivals over all registers of a clock, gated or not. At the fast corner a
register that feeds its neighbour directly, as a scan hop does, must hold without a delay
cell. Its clock-to-output is at least 0.112 ns (0.118 ns in the Liberty at the lightest
load, with the early derate of 0.95), its hold time is at most -0.093 ns, and the hold
uncertainty is 0.05 ns, which leaves 0.155 ns. The fast budget is 0.15 ns. At the slow
corner the same hop leaves 0.258 + 0.230 - 0.05 = 0.44 ns, so setup sets the budget there.
The closest clk_core register path keeps 0.60 ns of setup slack beyond the 0.26 ns
uncertainty, and the slow budget is 0.30 ns, half of that. The memory clock pins are
outside the budget, since their advance is intended (SRAM clock advance).

Timing repair and the routed ECO
--------------------------------

The flow repairs on estimated wires up to global routing, with margins of 0.2 ns for
setup and 0.1 ns for hold. After detailed routing a scripted ECO stage extracts the routed
layout with the kit's rules at each corner (capacitance scaled by 1.12 at the slow corner
and 0.88 at the fast one), times both modes at both corners, and repairs every end that
misses or lies within those margins, with the changed nets routed again. Its timing on
that extraction is the figure that sign-off is compared with.

Spare cells
-----------

A change after the base layers are fixed must be made in the metal layers alone, with
cells that are already placed. The block carries spare cells for such a change. The
expected changes are in the register port, the sequencer and the report path: a new
configuration field, a changed state decode or a new report flag. Each needs a few
registers with their reset, their load enables and muxes, and some decode logic.

Every cluster holds the same mix, with all inputs tied low by tie cells of its own
cluster (each tie cell drives at most eight inputs, the library's fanout limit) and
every output open:

==================  =====  ===============================================
Cell                Count  Use
==================  =====  ===============================================
sg13g2_inv_2        2      inversion, a local buffer
sg13g2_buf_2        1      a buffer for a longer wire
sg13g2_nand2_1      2      decode
sg13g2_nor2_1       2      decode
sg13g2_a21oi_1      1      decode and select
sg13g2_o21ai_1      1      decode and select
sg13g2_mux2_1       1      a load enable or a select
sg13g2_xor2_1       1      compare, parity
sg13g2_sdfrbpq_1    1      a register bit, with its reset and scan pins
sg13g2_tielo        4      the cluster's 27 inputs
==================  =====  ===============================================

A cluster is 196 um2. The flop's clock, reset and scan pins are tied low like the rest,
so it is held in reset, off every clock net and outside the scan chains. A change that
uses it connects its clock to a leaf net of its clock's tree, its reset to its domain's
reset tree and its scan pins into a chain.

The spacing follows from the wire that a changed path can afford. A gate of the mix at
the slow corner (sg13g2_nand2_1) takes about 0.10 ns plus 4.3 ns per pF of load, and the
signal wire has 0.194 fF per um with the slow corner's capacitance scaled by 1.12, so
each um of wire to and from a spare costs about 1.7 ps. With clusters on a grid of pitch
``P``, a point of a standard-cell area lies within about ``P`` (Manhattan) of a cluster,
and one spare level adds about ``0.10 + 0.0017 d`` ns at a distance ``d``. The inputs of
the register file that a new field touches keep at least 2.28 ns of setup slack at the
slow corner (the configuration staging registers) and 1.26 ns (its read data register),
the sequencer 1.74 ns and the report unit 1.63 ns (whole-4), and the front end on clk_reg
6.8 ns. A pitch of 150 um gives 0.35 ns a level, and a pitch of 300 um 0.61 ns.

A new configuration field of up to eight bits takes a block of clusters, one bit each.
Its write decode is one level (0.41 ns at the farthest design cell, 183 um from its
cluster), a buf_2 of the block drives the load enable to the eight mux selects over
about 1,050 um of wire (0.13 ns plus 2.2 ns per pF, about 0.61 ns), and the mux takes
0.27 ns, which leaves about 1 ns of the staging registers' 2.28 ns. Reading the field
back takes one spare level in front of the read data register (0.41 ns of its 1.26 ns).
At a pitch of 300 um the same field would need about 1.9 ns. Wider fields need a buffer
tree of their own.

The clusters stand on a grid of 150 um centred on the core (16 columns and 10 rows),
which leaves 112 um at the east and west edges and 96 um at the north and south. A
cluster takes three rows of 40 um. Where its grid point is on a macro, in a halo or in a
pin register region, it moves to the nearest place within half a pitch where it fits,
which puts clusters along the channel edges, and a point with no such place gets none.
This gives 112 clusters, 1,792 cells and 21,947 um2, 2.6% of the 843,197 um2 of design
cells. Every design cell lies within 183 um of a cluster (the port buffers on the east
edge are the farthest), and 99% within 139 um. The mix takes two of each decode gate,
since a new field needs both, which puts the area above the 2% of a leaner mix.

The spares serve no function of the block until a change uses them. They are kept for
changes made to the chip in its metal layers after its base layers are fixed, where no
cell can be added.

A spare flop that is taken into use needs its scan enable and reset. The ``scan_en``
tree and the two reset trees give each leaf buffer seven pins, one less than the fanout
limit, so that the leaf nearest a cluster can take one more. Its clock goes to a leaf of
its clock's tree that has fewer than eight loads, and its scan pins into the chain that
passes nearest.

The spares are inserted after global placement and legalized with the design cells.
Every spare but the flop, and every tie net, is dont_touch, so that no repair sizes,
moves or removes them. The flop is left free, since the tree builder stops at a flop
that it may not touch. Spare cells are named ``spare_rRRcCC_KIND_N`` by grid row, grid
column and kind, and are counted apart from the design's cells in every figure.

Metal change of release 1.3
---------------------------

Release 1.3 changes ``FRAMING_ERRORS`` and adds ``REVISION`` (interface, Revisions) on
release 1.2's layout, in the signal metals and their vias alone. Release 1.2's RTL and
bench stay as they are. The change is the patches in ``eco/``, which make applies to a
copy of the sources, and its layout is a stage on release 1.2's final database.

Cones that change
~~~~~~~~~~~~~~~~~

The patched RTL is synthesized, and release 1.2's final netlist is compared with it by
the equivalence checker (``make eco1-cones``). It stops at its first refuted output
(``reg_rdata[0]``) and names the registers whose next state it found to differ: the
sixteen counter bits, and ``copy_start`` and ``framing_error``, which the fill unit's clock
gate clocks. ``window_end`` is clocked by that gate in the same way. The run is a first
refutation and its diagnosis, not a complete list: the proof of the changed netlist
against the patched RTL (``make eco1-eq-final``) covers every point.

In release 1.2 the counter is behind three inferred clock gates, whose enable is the
framing error condition (``count_error``), below the fill gate, and each bit's next state
is the count plus one. The change keeps that structure:

* the three gates' enable becomes ``count_error`` and not saturated, or the clear;
* each bit loads 0 on the clear, and bit 0 loads ``count_error``, so an error in the
  cycle of the clear is counted after it;
* the fill gate's enable, ``accept`` or ``write_q``, also takes the clear, on the
  ``write_q`` side, so the smp_valid path into that gate gains nothing;
* ``read_data[0]`` loads 1 on a read of 0x0005.

Patch logic
~~~~~~~~~~~

The patch uses the spare types alone and reuses release 1.2's nets where the logic is
already there: the carry ``!(&count[14:0])`` into bit 15, the enable of the counter's
gates, the next state of ``apply`` (a write performed) and its ``!perform`` input, and
the address decode of the register read mux (bits 15 to 8 and 3 clear, bits 7 and 6
clear, the low three bits equal to 4 and to 5).

==================  ======================================  ==============================
Function            Spare cells                             Reused nets
==================  ======================================  ==============================
address 0x0004/5    nor2 (bits 5 and 4), nand2, nor2        upper decode, bits 7 and 6
clear               nand2, nor2, buf_2 root                 write performed, low bits = 4
``REVISION``        nor2, nand2, nor2, mux2 (select as      ``!perform``, ``hold_write``,
                    data)                                   low bits = 5, old next state
saturation          inv (bit 15), o21ai                     carry, ``count_error``
counter enable      inv (clear), nand2                      .
counter bits        mux2 with its tied input, or inv or     each bit's next state
                    xor and a nor2                          (xnor inputs for the xor)
clear to the fill   three buf_2, nor2                       ``write_q``
==================  ======================================  ==============================

A bit takes a mux where one is within 40 um of the nearest inv or xor and nor2, and the
pair otherwise. A gate on an existing path (the ``REVISION`` mux) goes
beside its load, so that the path gains no wire. The clear reaches the counter through three buf_2 of at most seven
loads each, under the library's fanout limit of eight. The counter's own gates go to the
middle of the counter, since ``count_error`` already runs there from the fill unit.

Timing of the new paths
~~~~~~~~~~~~~~~~~~~~~~~

With the plan's cost of a spare level (``0.10 + 0.0017 d`` ns at ``d`` um, Spare cells),
and the figures of the changed layout at the slow corner (``make eco1-timing``):

* Clear to the fill gate enable. The write-performed flag is ready about 2.6 ns after
  the register file's clock edge (5.1 ns with its clock latency). Three decode levels and
  the root buffer near the register file take about 0.7 ns by the estimate, three
  repeaters over 1,350 um about 1.2 ns, and the nor2 and the existing nand2 with its
  0.4 pF to the two gate copies about 0.9 ns. The fill gate's clock arrives about 1.0 ns
  before the launching flops' clock, since it is near the root, so the estimate leaves
  about 0.5 ns. The layout gives +0.54 ns into ``u_fill_gate.u_cell_side_1``, the worst
  setup path of the block, and +0.96 ns from the held address in its crossing bound.
* Clear to the counter. The counter lies beside the register file (about 200 um from
  the decode), and each bit's select keeps more than 1 ns.
* Saturation. Two levels (o21ai, nand2) on ``count_error`` into the three gates cost
  about 0.35 ns of their 1.46 ns; the layout gives +0.95 ns.
* Bit next states. One level and up to 250 um each way, at most 0.9 ns of 4.3 ns; the
  worst bit keeps +1.37 ns.
* ``REVISION``. The select comes from the same decode, and the mux stands beside
  ``read_data[0]``, so the old read path gains one mux level; the layout gives +1.29 ns.

Hold is not at risk, since every new path starts at a register and crosses at least
two spare levels and a few hundred um: the new endpoints keep at least 0.38 ns at the
fast corner.

Stage and bounds
~~~~~~~~~~~~~~~~

``make eco1`` runs the stage as a flow variant of its own on release 1.2's final
database: incremental global route, the spares connected and the moved pins, the wires
of every touched net destroyed, the end of the incremental route, and detailed route.
The flow's report and GDS stages follow, and the routed timing of each corner and mode
on the open tool's extraction. The stage's script finds the counter, its clock gates,
the fill gate and the register file's flags from the registers and gates of release
1.2, and checks each net that it takes against that structure. The decode nets are
named. A spare is found by query (``spare_rRRcCC_KIND_N``) and each new gate goes to the
nearest free spare of its type from the mean of the points that it connects. The stage
writes its assignment table and the list of nets that it routed again.

The change touches about 45 new nets (one for each gate), about 25 nets of release 1.2
that gain or lose a pin, and about 40 tie nets of the spares taken into use, so about
110 nets are routed again, and the detailed router may take up a few neighbours. Sign-off's
bound on ``nets_rerouted``, which compares every wire, is 130. No cell is
added, removed, moved or resized; a gate of release 1.2 whose output loses every load
stays placed.

The 125 MHz grade of release 1.4
--------------------------------

Release 1.4 is a faster grade of release 1.3, with the core clock at 8.0 ns in ``func``.
It has release 1.3's function and bench, and its outline, pins, pin layers and shapes,
macro places and orientations, and TopMetal1 supply pins equal release 1.3's, so a chip
can take either one. ``clk_reg``, scan shift and every port budget stay as they are.
The port budgets are absolute times, so a path from or to a sample or report port loses
the whole 0.68 ns from its internal share. The crossing and reset bounds follow the core
period and shrink from 8.68 ns to 8.0 ns. At 52,571 cycles the search ends 421 us after
the window's last sample.

The grade is built from the patched sources of release 1.3, from synthesis to GDS, with
the same floorplan, macro, grid, placement, tree, routing and spare-cell scripts as
release 1.2, as a flow variant of its own (``make fast-final``, build folder
``build/fast``). The pin script still sets the edges and spans, and every pin is then
fixed at release 1.2's place, which is also release 1.3's, because the pin placer would
otherwise follow the new placement. The constraints are the block's file, which takes
the core period from ``CORE_PERIOD``, and each mode of the grade's sign-off sets it to
8.0, so the bounds shrink in ``shift`` too.

Paths at 8.0 ns
~~~~~~~~~~~~~~~

Each class below is taken from sign-off's timing of release 1.3 (eco1-whole-2) at the
slow corner, with 0.68 ns taken off every path that a clk_core edge or a core period
bounds. Clock edges in ``shift`` keep their 40 ns, but the reset and crossing bounds
shrink there as well. Hold does not depend on the period.

=========================================  ==========  ==========  ==============================
Class                                      8.68 ns     8.0 ns      Worst end
=========================================  ==========  ==========  ==============================
inputs into clock gate enables             +0.542      -0.138      ``smp_valid`` to the fill gate
                                                                   copy ``u_fill_gate.u_cell_side_1``
register to register, peak search          +0.783      +0.103      cube read data to
                                                                   ``u_peak.magnitude``
register to register, cancellation         +0.890      +0.210      sample word to write data
register to register, register file        +1.053      +0.373      state to ``read_data``
register to register, mixers               +1.299      +0.619      sine to product
register to register, despreader           +1.307      +0.627      chip Q read data to sum
register to register, cube wrapper         +1.321      +0.641      amplitude state to address
register to register, integrator           +1.360      +0.680      product to group sum
register to register, frame buffer         +1.382      +0.702      sweep to address
register to register, chip buffer          +1.447      +0.767      accumulator to write data
register to register, other units          +1.858      +1.178      sequencer, report, aligner,
                                                                   fill
SRAM read, with the clock advance          +1.900      +1.220      cube bank 2 ``A_DOUT``
SRAM input setup                           +5.282      +4.602      frame buffer bank 1 ``A_WEN``
clock gate enables from registers          +1.408      +0.728      threshold to the
                                                                   cancellation gate
``rpt_ready`` into the report queue        +1.221      +0.541      ``u_report.queue``
``smp_ready`` and report stream outputs    +2.646      +1.966      ``smp_ready``
held access into clk_core (bound)          +1.496      +0.816      ``hold_write`` to
                                                                   ``read_data``
held address into the fill gate (bound)    +0.967      +0.287      the release 1.3 clear
read data into clk_reg (bound)             +6.817      +6.137      ``read_data`` to ``reg_rdata``
reset recovery from the synchronizer        +4.322      +3.642      ``u_core_reset.released``
resets in ``shift`` (bound)                +3.848      +3.168      ``rst_core_n`` through the
                                                                   test bypass
hold, fast corner                          +0.135      +0.135      despreader tags
=========================================  ==========  ==========  ==============================

One class falls short on release 1.3's layout, and the peak search and the cancellation
keep little margin for a new placement.

Sample stream into the fill gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``smp_valid`` enters the west edge at y = 1,010 um in channel A and is not registered at
the boundary: it reaches 22 clock gate enables of the fill unit. Its port buffer and the
two nand2 gates that form the fill gate's enable were placed at about (235, 510) um, in
channel B, across the FB1 and FB2 pair, pulled there by the channel B loads. Both nets
therefore run round the inner end of the column on Metal4. The port wire is 1,987 um
long (367 fF, 0.49 ns), and the enable 2,086 um (407 fF, 1.36 ns, with a slew of 1.99 ns
that raises the gate's setup time to 0.63 ns). The enable's loads lie in three places:
about 12 gate enables in channel A, the fill gate, five bank gates and ``write_q`` in
channel B, and the fill control registers in the middle region. The gate copy in channel
A is clocked from a channel tap at 1.44 ns, and the budget counts from the reference
register's late arrival of 2.48 ns, so its enable has 1.03 ns less than a register's
input would. The repair at 8.68 ns left the path alone because it met timing.

The fixes, in the order in which they are tried at placement:

#. The fill unit against the west pins. The port buffer and the enable logic of the
   channel A gates belong beside the pins in channel A, and the channel B and middle
   loads need a buffered branch of their own, so that no wire of the path runs round
   the column. The cost is a few buffers and a copy of two gates, with no change in
   skew.
#. Synthesis and repair at the new target. Timing-driven placement and repair see the
   8.0 ns, weight the nets of the path and buffer what remains long. Buffering alone
   cannot remove a detour round the column, so this fix serves only after the first.
#. Where the gates and their copies sit in the tree. A gate copy clocked from a later
   tap, with its branch below it shortened to keep its registers' arrival, gives its
   enable the difference. The registers' arrival is held to 0.1 ns of the plan
   (Clock tree), so the skew budget is unchanged, and a shorter branch below the gate
   saves the clock power of the buffers that it loses.

If the class still falls short, the RTL change that closes it is a register on
``smp_valid`` and ``smp_ready`` at the boundary, so that the gate enables start at a
register. That costs one cycle of latency on the stream and no throughput.

Peak search and cancellation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The peak search's worst path is the 33-bit magnitude compare behind the cube bank's
read register: three rebuffers to the four adders (1.1 ns) and about 40 levels (5.4 ns).
The cancellation's is the rebuild's add and saturation into the write data. Both keep
+0.10 to +0.21 ns at 8.0 ns on release 1.3's layout, which synthesis at 8.68 ns built
with 0.14 ns to spare by its own estimate. Synthesis at 8.0 ns restructures the adders for
the new target, and the flow's setup margin of 0.2 ns and the routed ECO stage then hold
them. Faster adders cost area, so synthesis at 8.0 ns is expected to add a few percent of
cells and their power in those two units alone.

Power and clock targets
~~~~~~~~~~~~~~~~~~~~~~~

Dynamic power scales with the clock, so release 1.3's 18.413 mW on the workload becomes
about 19.98 mW at 8.0 ns, and the grade's bound is 20.58 mW (8.68/8.0 of release 1.3,
plus 3%), a goal of its sign-off. About 0.6 mW is therefore left for the cells that the
faster target adds. Leakage and the clk_reg domain (about 0.35 mW together) do not scale,
which leaves the bound about 0.03 mW looser. The workload sends its beats at the
decimator's 3.84 Mbeat/s at any period, so at 8.0 ns they come 32 or 33 cycles apart
(32.55 on average) against 30 at 8.68 ns. Release 1.4's figure came from a bench that sent
a beat every 30 cycles at both periods, and so erred high.

The SRAM clock advance (0.9 ns slow and 0.35 ns fast) and the rule on clock loads across
a macro do not depend on the period, and the read path of the SRAM keeps +1.22 ns with the
advance. The slow skew budget of 0.30 ns was set as half the setup slack of the closest
register path at 8.68 ns (Clock tree). At 8.0 ns the same rule would give 0.05 ns, which
no tree of this block meets. The grade keeps 0.30 ns and 0.15 ns as its targets, and its
closest paths, in the peak search and the cancellation, are closed with the tree's real
arrivals: the repair after the tree, the routed ECO stage and sign-off all time them with
propagated clocks.

The spare-cell grid is release 1.2's (Spare cells). Its pitch was set from the slack at
8.68 ns, and at 8.0 ns a new read-back field through the register file's read mux, with
one spare level 183 um away (0.41 ns), would miss by about 0.04 ns on release 1.3's
figures. The grade's own layout keeps +1.54 ns on those paths at 8.0 ns (fast-6), more
than release 1.3's +1.05 ns at 8.68 ns, so the grid serves the grade as it is.

Settings of the grade
~~~~~~~~~~~~~~~~~~~~~

Each setting that the grade changes from release 1.2's flow is listed here with the
report that called for it. The first run (fast-1) changed only the core period and fixed
the pins. Release 1.2 and 1.3 do not set these, and their layouts rebuild bit for bit.

=================================  ===============================================  ================
Setting                            What it does                                     Called for by
=================================  ===============================================  ================
``CORE_PERIOD`` = 8.0              the functional core period of the constraints,   the grade
                                   with the crossing and reset bounds
``PRE_IO_PLACEMENT_TCL`` =         every pin fixed at release 1.2's place after     the drop-in
``released_pins.tcl``              the pin script's edges and spans                 promise
``PRE_DETAIL_PLACE_TCL`` =         a buffer beside the pin of each data input       fast-1: sign-off's
``port_buffers.tcl``               that placement left without one                  electrical check
                                                                                    on ``rpt_ready``
``CLOCK_GATE_COLUMN_COPIES`` = 1   a unit gate over both channels of a macro        fast-1 to fast-5:
                                   column leaves the loads outside its largest      the cancellation's
                                   channel to a copy                                channel A leaf
``PNR_ROUTED_CLOCK`` = 1           the register tree evened out once more on the    fast-3: 0.343 ns
                                   routed wires before the routed ECO stage         routed against
                                                                                    0.275 ns
=================================  ===============================================  ================

The cancellation's gate sat in the middle region in the grade, from which channel A is
reached without a detour, so the rule of Clock tree made no copy for its seven channel A
loads. The tree builder then hung their leaf below a channel B buffer, whose wire ran
round the frame buffer column, and they were the latest registers by about 0.19 ns. With
the copy, the grade's tree spreads over 0.208 ns slow and 0.094 ns fast (run record "125 MHz grade of release 1.4", fast-6).
The gate copy costs nothing in power, and the routed evening changed about 170 clock
cells and connections.

The cost-down derivative of release 1.6
---------------------------------------

Release 1.6 is a derivative of release 1.3 for the second-source part, which is priced
on die area. It has release 1.3's function and bench, built from the patched sources, and
the same ten macros, with ``clk_core`` at 8.68 ns, ``clk_reg`` at 48 MHz and scan shift at
25 MHz. Every port budget and uncertainty stays as it is. Its die is at most 85% of
release 1.3's 3,902,285 um2, that is 3,316,900 um2, and sign-off's power on the workload
is at most release 1.3's 18.413 mW. It is not a drop-in for release 1.3: the outline, the
pins, the macro places and the supply pins are its own. The sample stream stays on the
west edge, and the report stream and the register port on the east edge.

The derivative is a flow variant of its own (``make small-final``, build folder
``build/small``) that runs release 1.3's patched sources from synthesis to GDS through the
floorplan, macro, pin, grid, placement, tree, routing, spare-cell and ECO scripts of the
other levels. It differs from them only in the settings listed under Settings of the
derivative, which a variant file of the flow holds, so that the other three levels rebuild
bit for bit.

Outline
~~~~~~~

Release 1.3 has macros of 1,393,352 um2 and 0.856 mm2 of cells with spares, in a core of
3,814,600 um2. The cells fill only 35% of the core outside the macros, and the two columns
of face-to-face macro pairs leave channels of 386 um. The derivative keeps the floorplan's
structure and takes the area from the height of the channels.

The width is held by the macros. Each column is 784.48 um wide, and the middle region
holds a chip buffer of 702.83 um with open strips beside it, through which the north-south
signals pass (design review R6). At release 1.3's width the middle region is 904 um, so
the strips are 201 um in all, about 420 Metal2 and 420 Metal4 tracks for the roughly 300
signals that cross between the north and south halves. A narrower core takes those tracks
first, so the width stays at 2,473.44 um (5,153 sites).

The height is four macros of 191.34 um, a gap of two rows between the back-to-back pair,
and two channels. At the die limit and release 1.3's margins of 10.08 um and 11.34 um, the
core can be at most 1,307.49 um high, which is 345 whole rows of 3.78 um. The derivative
therefore has:

==========================  ===========================  ===========================
Figure                      Release 1.3                  Derivative
==========================  ===========================  ===========================
die                         2,493.60 x 1,564.92 um       2,493.60 x 1,326.78 um
die area                    3,902,285 um2                3,308,459 um2 (84.8%)
core                        2,473.44 x 1,542.24 um       2,473.44 x 1,304.10 um
rows of 3.78 um             408                          345
aspect ratio (die)          1.59:1                       1.88:1
channel between a pair      386 um                       265.1 um (A) and 266.0 um (B)
==========================  ===========================  ===========================

The aspect ratio moves away from the 1.6:1 of the specification because no macro can turn:
every pin edge must face its channel, and a column of macros turned on end would close the
middle region.

Utilization
~~~~~~~~~~~

The project's measure is the area of cells and macros over the core, with fill, tap and
decap cells left out, as the floorplan check counts it, and beside it the cell density in
the core outside the macros. From release 1.3's cell areas:

=============================  ====================  ====================
Measure                        Release 1.3           Derivative (planned)
=============================  ====================  ====================
synthesis, macros and cells    56.0%                 66.2%
after placement                58.5%                 69.2%
after routing                  59.0%                 69.7%
cell density off the macros    35.4% (routed)        46.7% (routed)
=============================  ====================  ====================

The halos (20 um) take 0.224 mm2 of the 1.83 mm2 outside the macros, which leaves 1.609 mm2
of rows, so placement works at about 52% in the area that it may fill, against 38% in
release 1.3. The placement density setting rises from 0.55 to 0.62 to leave the placer
room above that average in the channels (below). The floorplan check's upper bound of 70%
applies unchanged, so the repair stages have about half a point of room, and a run that
crosses it is a floorplan to revisit, not a bound to lift.

Channels
~~~~~~~~

Each channel between a face-to-face pair carries the pin registers of both macros and the
wires between them and the middle region. The pin registers of each macro are kept in a
placement region in front of its pin edge, which no other cell enters. In release 1.3
these regions are ten rows (37.8 um) deep and 37% full, so the derivative makes them six
rows deep (22.7 um, 62% full), which gives each channel 30 um back. On release 1.3's placement the nets that join a
channel to the outside of its column are 407 (frame buffer channel A, the sample stream's
included), 446 (frame buffer channel B), 174 (cube channel A) and 523 (cube channel B,
with the report stream and the register port). These leave the channel east-west on
Metal3 and Metal5. A channel of 265.1 um has 631 tracks of 0.42 um on each layer, and
after the global router's adjustments (Metal3 0.3, Metal5 0.1) about 440 and 570, so
cube channel B keeps about half its horizontal capacity for its crossings, against
about two thirds in release 1.3.

Outside the regions, a channel of the derivative keeps 179.7 x 804.5 um (144,600 um2)
between its halos. Release 1.3 placed 80,300 um2 (frame buffer A), 78,500 um2 (B),
89,400 um2 (cube A) and 97,400 um2 (cube B) of other cells in its channels, which would
fill the derivative's to 56%, 54%, 62% and 67%. Cube channel B holds the peak search, the
report output and the register front end, and about 7,800 um2 of them is above the
placement density. That surplus goes to the mouth of the channel in the middle region,
below the mouth blockage of the cube pair (y under 369 um), where the peak search already
reaches the four cube banks. The first placement reports the area per channel.

Release 1.2's global route left 10 gcell edges over the adjusted capacity, by 11 tracks in
all, at the inner corners of the back-to-back pairs, where wires from one channel to the
next turn round the column. The derivative keeps the closed edge strips and the mouth
blockages of release 1.2 at those corners, and the 125 MHz grade, whose settings it takes
(below), routed with no edge over. The channel height does not change the corners' room,
so the corners are judged at the first global route and the congestion map is compared
with release 1.2's.

Pins, grid, spares and clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pin script places each group in the span of its channel, less 20 um at each end:
the 69 sample stream, ``clk_core`` and ``rst_core_n`` pins in about 225 um of the west edge
at frame buffer channel A (y 879 to 1,104 um), the 153 report and register port pins in
about 226 um of the east edge at cube channel B (y 223 to 449 um), on Metal3 at a pitch
of at least 0.84 um (269 places), and the 18 test pins on the south edge between the frame
buffer column and chip Q.

The grid is release 1.2's: Metal1 rails, TopMetal1 straps of 2.2 um every 50.4 um, which
are the block's supply pins, and Metal5 stripes over the macros. Sign-off feeds every strap
as an ideal source, so the drop lies in the Metal1 rails between the straps and grows with
the power per area of rows: 18.4 mW over 1.609 mm2 of rows instead of 2.198 mm2 gives about
0.06%, against release 1.3's 0.043% and the limit of 3%.

The spare clusters stand on the same 150 um grid, now 16 columns and 8 rows. The script's
rules give 84 clusters, since the grid points of row 7 in the middle region fall on chip I
with no place within half a pitch. That is 1,344 cells and 16,461 um2, 1.97% of release
1.3's design cells. The farthest point of a row then lies about 191 um from a cluster, 9 um
inside the floorplan check's reach of 200 um. The clock tree is built by side of the macro
columns as in Clock tree, with a tap at each channel's mouth.

Paths
~~~~~

Each class below is taken from sign-off's timing of release 1.3 (eco1-whole-2) at the slow
corner. The channels are about 120 um lower, so a north-south run from one channel to the
middle region or to the other channel of its column is up to 120 um shorter, about 0.2 ns
on an unbuffered wire of the signal layers. East-west distances do not change, so the cancellation's reads of the cube, across the
die from the cube column to the rebuild, keep their length.

==========================================  ==========  ====================================
Class                                       Release     Effect of the derivative's outline
                                            1.3
==========================================  ==========  ====================================
``smp_valid`` into the fill gate copy       +0.542      the copy in channel A and the loads
                                                        in channel B are 656 um apart
                                                        instead of 775 um; at 8.68 ns the
                                                        port buffer may again sit in
                                                        channel B, with its wire round the
                                                        column's inner end
SRAM read, with the clock advance           +1.900      unchanged, since the read register
                                                        sits in the pin region of its macro
peak search, cube read data to magnitude    +0.783      bank 0's read register is about
                                                        180 um nearer the peak search at
                                                        cube channel B's mouth
cancellation, sample word to write data     +0.890      unchanged; the path lies in the
                                                        middle region next to the frame
                                                        buffer
held access into clk_core (bound)           +1.496      shorter, since the register front
                                                        end is at cube channel B's mouth and
                                                        the register file in the middle
read data into clk_reg (bound)              +6.817      shorter by the same run
==========================================  ==========  ====================================

The risk of the derivative is not distance but density: more cells per channel and more
repair buffers in less room. Timing is judged at placement with the slow corner, scan
flops, clock gates, the sign-off derates and the uncertainty in, and routing starts only
when placed setup is within 5% of the period (-0.43 ns) and global route has no overflow.

Settings of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each setting that the derivative changes from release 1.2's flow is listed here with the
report that called for it. The variant file flow/ihp/small.mk holds all of them but
``PNR_ROUTED_CLOCK``, which the project's make reads and the level's make line sets.

=================================  ===============================================  ================
Setting                            What it does                                     Called for by
=================================  ===============================================  ================
``FROZEN_DIE_AREA``,               the outline above                                the die area
``FROZEN_CORE_AREA``                                                                 target
``CORE_UTILIZATION`` = 66,         the floorplan check's start figure and aspect    the outline
``CORE_ASPECT_RATIO`` = 0.527      ratio of the derivative's core
``PIN_REGION_ROWS`` = 6            depth of each macro's pin register region        review D1
``PLACE_DENSITY`` = 0.62           the placer's target density                      Utilization
``PRE_DETAIL_PLACE_TCL`` =         a buffer beside the pin of each data input       fast-1: sign-off's
``port_buffers.tcl``               that placement left without one                  electrical check
                                                                                    on ``rpt_ready``
``CLOCK_GATE_COLUMN_COPIES`` = 1   a unit gate over both channels of a macro        fast-1 to fast-5:
                                   column leaves the loads outside its largest      the cancellation's
                                   channel to a copy                                channel A leaf
``PNR_ROUTED_CLOCK`` = 1           the register tree evened out once more on the    fast-3: 0.343 ns
                                   routed wires before the routed ECO stage         routed against
                                                                                    0.275 ns
``CLOCK_REPEATER_UPSTREAM`` = 1    a repeater at the end of a macro column takes    small-1: cube
                                   its input from the net one cell above its        read registers
                                   load's driver                                    0.2 ns late,
                                                                                    tree 0.431 ns
                                                                                    routed
``PORT_PATH_MAX_SLEW`` = 0.9       the routed ECO stage sizes up each buffer        small-5: the
                                   between a register and an output port whose      hand-off Liberty
                                   net has a slower edge than 0.9 ns                5.6 ps off on
                                                                                    ``smp_ready``
=================================  ===============================================  ================

Three of them are the grade's, whose causes lie in the tree and the port paths and not in
the grade's period or pins.

The tree builder splits the core through the back-to-back pairs, whose middle lies near
the core's centre line in the lower outline too. In small-1 it hung the tap of cube
channel B below a buffer in cube channel A, and the repeater that the column's end then
needed (Clock tree) put the cube read registers, about 40 bank gates, 0.2 ns behind the
other registers, which the evening of the tree could not take back. Fed from one cell
higher, the repeater keeps the branch's planned arrival.

The hand-off Liberty of each corner must follow the block's own timing within 5 ps. In
small-5 the ``smp_ready`` register sat in the middle region, 1,470 um from its pin, and a
buf_1 drove the wire towards the port buffer with a 1.5 ns edge, which the slow view
followed to only 5.6 ps. Release 1.3's slowest edge on an output port path is 0.88 ns,
with every clock-to-output arc within 3.0 ps, so the derivative's routed ECO stage holds those paths to
0.9 ns. It sized two buffers, on ``smp_ready`` and ``rpt_valid``.

Errata B1, P1 and A1 in the metal layers
----------------------------------------

Release 1.8 fixes errata B1, P1 and A1 (design review) in both parts in production,
release 1.3 and the derivative of release 1.6, in their signal metals and vias alone. Each
keeps every cell, place and fill of its base. For B1 the register port's held write flag,
address and data load only while the port is out of reset (``idle && reg_req && rst_n`` in
``reg_front``, where ``rst_n`` is the port's synchronized reset). For P1 the port's request
to the core falls at the edge at which ``reg_ack`` rises, in place of the edge after
``reg_req`` falls, so an acknowledged access leaves nothing for the core to perform after
a core reset. For A1 the flag ``served_q`` of ``reg_file``, which loads a cube read's data
into ``read_data`` one clk_core edge after the read's acknowledge rises, has no reset, so a
core reset that starts after the acknowledge no longer stops that load. The acknowledge
edge is unchanged. ``REVISION`` reads 3. The change is the patches ``eco/b1_*.patch``,
``eco/p1_*.patch`` and ``eco/a1_*.patch``, which make applies after release 1.3's to a
copy of the sources in ``build/eco2``. Both parts and release 1.8's sky130 reference take
that copy, and the IHP netlist of the copy is synthesized once at 8.68 ns. Release 1.7
was the same change without A1, with ``REVISION`` at 2.

Cones that change
~~~~~~~~~~~~~~~~~

``scripts/eco_patch.py`` compares every register of the base's final netlist with the
same register of the changed synthesis. Both netlists are simulated 16,384 times in
parallel from the same drawn values at the registers, memory outputs and inputs, with
``scan_en`` low, and then on four further draws of the same size. A bus is drawn in words
of 64 bits, small in some values and wide in others, each bus in an order of its own, so
that decodes of an address see their values with wide data behind them. A register differs when its next state (through its scan mux
and clock gates) or its reset differs. On both bases the 49 held registers
(``hold_write``, ``hold_address``, ``hold_data``), ``request`` and ``read_data[1]``
differ in their next state, and ``served_q`` in its reset, and no other. ``read_data[0]``
does not differ, because ``REVISION`` goes from release 1.3's 1 to 3. A register that
loses its reset is mapped to another kind of flop, so it is matched to the base's register
by the name before the flop suffix. Its reset pin moves to the nearest tie-high net of the
base, since every flop without a reset has its pin on a tie cell already. Any other
change of a reset stops the script. The simulation finds the patch, and the proof of the
changed final netlist against the patched RTL judges it.

Patch logic
~~~~~~~~~~~

For each differing register the script looks for a net of the base that can take a new
function, set from nets of the base, and give the changed next state. Forcing the net to
0 and to 1 gives where each value is needed, and nets equal to it or to its complement in
the same cones are forced with it. The largest set of registers first, then the fewest
gates and moved pins, win. The new function is, in that order, a net of the base or its
complement, one nand2, nor2 or xor2 of two nets of the base, or such a gate of the point's
old function and either a net or a gate of two nets, with an inverter where the other
polarity is needed, so only the spare types are used. Divisors come from the cones of
every differing register in both netlists and from the registers' reset nets, and a
constant comes only from a tie cell, and never as an input of a gate. An input port's own
net is never taken, because a gate on it would load the port ahead of its buffer, whose
output carries the same value.
Nets that the changed netlist also has are tried first. Each candidate must agree on the
four further draws before it is taken, and the whole patched base is simulated against
the changed netlist on two more. A load moves only if
it reaches nothing but the patched registers. A point that feeds registers of both
changes mends those of one and leaves the others to a point of their own. Each driver of the old function gets its
own gate, and no new or reused net drives more than the library's fanout limit of eight.

In both bases the load enable ``idle && reg_req`` has several drivers (an and2 and nand2
copies from synthesis and repair, with their buffers), all within 80 um of the held
registers' muxes beside the register port's pins. The new enable is a nand2 of the old
enable and the port's reset net, with an inverter for the true polarity. The same enable
also feeds ``request``'s next state, so it takes the held registers alone. ``request``
gets its own point at its D pin: the old next state and the nand2 of the synchronized
acknowledge and the output of ``reg_req``'s input buffer, joined by a nand2 and an
inverter.

==============  ===========================================  ===========================================
Register        Release 1.3 (``eco2``)                       Release 1.6 (``small_eco1``)
==============  ===========================================  ===========================================
held registers  four nand2 of ``net8205`` (and2 of ``idle``  two nand2 of ``_04184_`` (the enable) and
                and ``reg_req``) and ``_05536_`` (the reset  ``_05652_`` (the reset pin net of
                pin net of ``request``), two inv; 23 pins    ``request``), one inv; 12 pins moved from
                moved from four drivers                      two drivers
``read_data``   a nand2 of two decode nets (``_03010_``,     a nor2 of two decode nets (``_02723_``,
bit 1           ``_02948_``), a nand2 with the old next      ``_02856_``), a nor2 with the old next
                state ``_03168_`` and an inv; one pin moved  state ``_03144_`` and an inv; one pin moved
``request``     nand2 of the synchronized acknowledge and    nand2 of the synchronized acknowledge and
                ``net8721`` (``reg_req`` buffered), nand2    ``net8852`` (``reg_req`` buffered), nand2
                with the old D net ``_05537_``, inv; pin D   with the old D net ``_05653_``, inv; pin D
                moved                                        moved
``served_q``    reset pin moved from the core reset tree to  reset pin moved from the core reset tree to
                the tie-high net ``net7454``, 42 um away     the tie-high net ``net6221``, 51 um away
spares          eight nand2_1, four inv_2                    four nand2_1, two nor2_1, three inv_2
==============  ===========================================  ===========================================

Each gate goes to the nearest free spare of its type from the mean of the points that it
joins: the drivers of its inputs and the pins that move onto its output. On both parts
the enable and request gates land in the clusters beside the port's pins (rows 1 and 2,
columns 14 and 15), up to 133 um from their aim, and the read gates near the register
file (columns 9 and 10 on release 1.3, column 9 on release 1.6), 61 to 132 um from their
aim. ``served_q`` takes the tie-high net of the nearest register without a reset.

The first patches of both parts were wrong at ``read_data[1]``: each had taken a net that
matched the need only where the first draw of 4,096 values reached it (release 1.3 lost bit 1 of
``ACTIVE_THRESHOLD`` and ``ACTIVE_PEN_LIMIT``, release 1.6 bit 1 of ``CODE0``), and release
1.6's had taken ``scan_en``, low in every draw, for a logic 0. The equivalence proof of
each changed netlist found them (runs/erratum-b1.rst). The judging draws, the wider
draws, the tie-cell rule and the wider divisors came from that. A register bit that
every draw holds at one value stops the script, since it would hide the cones behind it
(design review H1).

Timing of the new paths
~~~~~~~~~~~~~~~~~~~~~~~

The enable path starts at ``reg_req`` (10.4 ns of input delay and 0.62 ns of uncertainty
in the 20.83 ns clk_reg period) and crosses the input buffer, ``idle``'s nor3 and the and2,
then the new nand2 (and inverter) and the existing a22oi and inverter into the mux. By the
plan's cost of a spare level (``0.10 + 0.0017 d`` ns at ``d`` um, Spare cells) the two new
levels add about 0.5 ns to a path that had about 8 ns to spare. On the routed layouts the
enable paths keep +7.05 ns on release 1.3 and +6.89 ns on release 1.6 at the slow corner,
since one nand2 stands about 100 um from its loads. The reset input comes from the
request flop's own reset net, a clk_reg path of a whole period from the synchronizer. The
read gates add two levels on both parts, with up to 250 um of wire, to read paths into
``read_data``, which keep +2.40 and +2.57 ns. The request's new gates add two levels after
its old next state, whose worst path starts at ``reg_req``, and keep +8.19 and +8.07 ns.
These are the stage's own figures on the open tool's extraction. Hold is not at risk:
every new path starts at a register or an input and crosses its old logic as well.
``served_q``'s reset pin on a tie net loses its recovery and removal checks and adds no
path.

At the assertion of ``rst_reg_n`` the port's reset net falls at the request flop and at
the nand2 together, and the old enable can only rise after the request flop's reset to
output arc, ``idle``'s nor3 and the and2, about 0.4 ns later at the fast corner, so the
new enable does not pulse. The same holds on release 1.6, whose reset net is the request
flop's as well.

Stage and bounds
~~~~~~~~~~~~~~~~

``make eco2`` and ``make small_eco1`` run the patch script and then a stage of their own
(``flow/ihp/spare_eco.tcl``) as a flow variant on the base's final database:
incremental global route, the spares connected and the pins moved, the wires of every
touched net destroyed, the end of the incremental route, detailed route and the antenna
check. The flow's report and GDS stages follow, the routed timing of each corner and mode
on the open tool's extraction, and a report of the worst setup and hold path through
each new gate and each pin moved onto an existing net (``flow/ihp/eco_paths.tcl``).
The same scripts serve both parts, with the part's base, settings file and net prefix as
variables.

The change touches its new nets (twelve on release 1.3, nine on release 1.6), the nets
that lose or gain a pin (14 and 11), and the tie nets of the spares taken into use (five
and four), so 31 and 24 nets are routed again, and the detailed router may take up a few
neighbours. Sign-off's bound on ``nets_rerouted`` is 40 for each part. No cell is
added, removed, moved or resized. The gates of the base whose output loses every load
stay placed.

Port budgets
------------

================  =========  =====================================================
Group             Budget     Reason
================  =========  =====================================================
sample stream     3.5 ns     the decimator adjoins the west edge
report stream     3.9 ns     the consumer is near the east edge
register port     10.4 ns    the MCU is across the die (clk_reg, 20.83 ns)
scan ports        8 ns       shift mode only, 40 ns period, ``scan_en`` included
================  =========  =====================================================

Budgets count from the mean clock arrival at the registers. The stream and register port
budgets stand in both modes, so that every port is timed in each, and the scan budgets
in ``shift``, with ``scan_en`` against clk_core (Scan enable and capture). Every port but
``smp_valid`` and ``rpt_ready`` is registered at the boundary, so each budget leaves at
least 4 ns of the 8.68 ns period for the port's wire and one register. Those two also feed
clock gate enables of the fill unit and of the report output.

Floorplan
---------

The outline is a rectangle near 1.6:1, wide side east-west, at 56% starting utilization
of macros and cells. The ten macros take 1.393 mm2 (eight of 784.48 x 191.34 um and two
of 702.83 x 136.97 um).

The frame buffer is a column of four macros on the west edge, in two face-to-face pairs
(FB0 with its pins south above FB1 with its pins north, and FB2 above FB3 likewise) whose
pin edges share a channel of about 380 um. FB1 and FB2 are back to back. The cube is the
same column on the east edge. The middle region, about 890 um wide, holds the aligner
between the mouths of the two frame-buffer channels, the mixer lanes, the integrators,
the despreader, the sequencer and the cancellation arithmetic, with chip I against the
north edge and chip Q against the south edge, their pins facing inward. The peak search
and the cube read window sit between the mouths of the two cube channels, where all four
cube macros converge. No row of macros spans the core, so the middle region is open from
north to south and each channel opens into it.

The sample stream, ``clk_core`` and ``rst_core_n`` enter the west edge within the span of
channel A. The report stream and the register port leave the east edge within the span
of cube channel B. The report unit reads all four cube banks and is placed there with the
other cube readers, and its ports in channel A drew its data round the inner end of the
cube pair, where global routing overflowed. Each memory wrapper's pin registers are kept
in a placement region in front of its macro's pin edge, beyond the halo, because the
placer otherwise left the write registers of FB2 and FB3 in channel A and the read
registers of FB0 and FB1 in channel B, and their wires turned round the back-to-back pair.
The scan ports and ``test_mode`` are on the south edge. Every macro is R0
or MX, so every pin edge faces its channel or the middle region. Each macro has a
placement halo, and channel mouths get soft placement blockages where the congestion map
shows crowding.

Signals route on Metal1 to Metal5. The grid uses Metal5 stripes, which cross the macros'
Metal4 supply pins, and TopMetal1 straps, with the block's supply pins on TopMetal1.
TopMetal2 is left to the chip. Static IR drop is held to 3% of the supply on each rail.

SRAM clock advance
------------------

The SRAM clock pins are taken off the register tree and driven from an earlier tap. At
the slow corner the macro inputs need up to 1.05 ns of hold (data and mask) and 0.85 ns
(address) against a flop's clock-to-output of about 0.35 ns, with 0.05 ns of hold
uncertainty. An advance of the macro clock by ``d`` gives a hold slack of about
``d + 0.35 - 1.05 - 0.05``, so ``d`` must be at least 0.75 ns, and the plan takes 0.9 ns at
the slow corner and 0.35 ns at the fast corner to leave room for the wire. The same
advance moves the read path's launch earlier, so the 6.5 ns clock-to-output of the 512x64
arrives at its capture register with about 2.3 ns of slack. What hold the advance leaves
is repaired with delay cells at the pin edges. No SRAM is on a port path, so the advance
does not touch the port skew.
