Integration notes
=================

``grillet`` is delivered as one hard block for IHP SG13G2. The die is 2,493.60 x
1,564.92 um and holds ten SRAM macros. The block runs on one 1.2 V supply pair and two
asynchronous clocks, and every signal port is registered inside the block. The same RTL,
with the sky130 memory and clock-gate wrappers, is synthesized for sky130 as the
reference netlist of the port. This page gives what a chip needs to place, connect, time,
power and test the block.

Each figure names the run that produced it (see the run table, Runs). Pin positions and
layout figures are those of release 1.2, the layout of commit e16bde2, with register
bank clock gating, spare cells, ``scan_en`` timed in shift and the clock tree built by side
of the macro columns, which the whole sign-off run whole-7 checked. The pins are where
they were in release 1.1 (commit e16d781, whole-4).

Block views
-----------

``make handoff`` builds the views into ``build/handoff/`` from the routed layout. None of
them is committed, since each is rebuilt from the committed RTL, constraints and scripts.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - View
     - File
     - Contents
   * - layout
     - ``grillet.gds``
     - the routed block with filler cells and the kit's SRAM layouts merged in, without
       metal fill
   * - abstract
     - ``grillet.lef``
     - outline, pins with antenna data, obstructions on Metal1 to TopMetal1
   * - timing, slow
     - ``grillet_slow.lib``
     - standard cells and SRAMs at 1.08 V, 125 C
   * - timing, typical
     - ``grillet_typ.lib``
     - standard cells and SRAMs at 1.20 V, 25 C
   * - timing, fast
     - ``grillet_fast.lib``
     - standard cells at 1.32 V, -40 C and SRAMs at 1.32 V, -55 C, the nearest corners
       that the kit supplies for each
   * - netlist for timing
     - ``grillet.v``
     - the routed netlist without supply connections
   * - netlist with supplies
     - ``grillet_lvs.v``
     - the same netlist with ``VDD`` and ``VSS`` on every cell and macro, for LVS and power
   * - parasitics
     - ``grillet_slow.spef``, ``grillet_typ.spef``, ``grillet_fast.spef``
     - one extraction per corner with sign-off's RC corner (the kit's extraction rules and
       cut resistances, capacitance scaled by 1.12 at slow, 1.0 at typical and 0.88 at
       fast)
   * - constraints
     - ``grillet_func.sdc``, ``grillet_shift.sdc``
     - the block's constraints of each mode as plain SDC, with the port budgets resolved
       against the routed clock tree, so that any timer can read them without the
       project's own procedures
   * - sky130 reference
     - ``reference/grillet_sky130.v`` with its synthesis reports ``cells.rpt`` (cells by
       type), ``area.rpt``, ``timing.rpt`` and ``macros.rpt`` (the SRAM instances)
     - synthesized by ``make ref`` at the typical corner only (``tt_025C_1v80`` cells and
       the SRAMs' ``TT_1p8V_25C`` view), because the sky130 SRAMs have a typical view only

The fast view times the standard cells at 1.32 V and -40 C and the SRAMs at 1.32 V and
-55 C, because the kit has no SRAM view at -40 C, and its nominal temperature is the
cells' -40 C. Each corner's view and SPEF come from an extraction with that corner's RC
(max at slow, nominal at typical, min at fast). The delay arcs carry no derate, so the
chip applies its own cell derates to the block, while the setup and hold constraints
already hold the block's 5%. ``make handoff`` checks the views against the layout: the
LEF's pins and size against the final DEF and the GDS, each corner's Liberty arcs against
the routed block's own timing at that corner within 5 ps, and each mode's SDC in a clean
timing session on the hand-off netlist and SPEF.

The timing models hold the paths from and to the ports. The register port crossings
and their exceptions lie inside the block and do not appear in them.

The sky130 reference has 27,604 cells, 18 SRAMs and 0.309 mm2 of standard cells at the
typical corner, for a 13.02 ns (76.8 MHz) core clock (``make ref`` at commit e16d781). It
has no layout, so every figure on it is an estimate from synthesis. Its port behaviour
equals that of the routed IHP netlist, with 134 report beats identical over 52,571 cycles
(the port check of whole-4, and again of whole-6 and whole-7).

``make ref`` builds the reference from the sources without the release patches, so the
reference delivered with releases 1.0 to 1.6 is revision 0 (interface specification,
Revisions). Release 1.8 delivers a reference built by ``make eco2-ref`` from the same
patched sources as its two parts, which is revision 3, and whose sources differ from
theirs only at the kit boundary. It has 27,843 cells and 0.310 mm2 of standard
cells. Release 1.7's reference, built the same way without erratum A1's patch, is
revision 2.

Ports
-----

Every signal port is timed against the rising edge of its clock. A budget is the external
delay (maximum, minimum) in ns, counted from the mean clock arrival at the block's
registers (see Clocks and resets). For an input it is the time after that edge by which
the chip delivers the signal, and for an output the time that the chip keeps for its own
path after the pin. Timing assumes that every input is driven by an ``sg13g2_buf_4`` and
every output loaded with 10 fF.

Pins are 0.20 um wide and reach 0.72 um into the die from its edge. Positions are pin
centres in um, as y on the west (x 0) and east (x 2,493.60) edges and as x on the south
edge (y 0). Within a bus the bits are not placed in bit order, so take each bit's place
from the LEF.

.. list-table::
   :header-rows: 1
   :widths: 13 6 6 6 8 15 10 18 18

   * - Port
     - Dir
     - Width
     - Edge
     - Layer
     - Position (um)
     - Clock
     - Budget, func
     - Budget, shift
   * - ``clk_core``
     - in
     - 1
     - west
     - Metal3
     - 1,053.78
     - .
     - period 8.68
     - period 40
   * - ``rst_core_n``
     - in
     - 1
     - west
     - Metal3
     - 996.66
     - async
     - bound 8.68, no hold
     - bound 8.68, no hold
   * - ``smp_valid``
     - in
     - 1
     - west
     - Metal3
     - 1,010.10
     - clk_core
     - 3.5, 0.0
     - 3.5, 0.0
   * - ``smp_ready``
     - out
     - 1
     - west
     - Metal3
     - 1,011.78
     - clk_core
     - 3.5, 0.0
     - 3.5, 0.0
   * - ``smp_data``
     - in
     - 64
     - west
     - Metal3
     - 997.50 to 1,052.94
     - clk_core
     - 3.5, 0.0
     - 3.5, 0.0
   * - ``smp_last``
     - in
     - 1
     - west
     - Metal3
     - 1,006.74
     - clk_core
     - 3.5, 0.0
     - 3.5, 0.0
   * - ``rpt_valid``
     - out
     - 1
     - east
     - Metal3
     - 350.70
     - clk_core
     - 3.9, 0.0
     - 3.9, 0.0
   * - ``rpt_ready``
     - in
     - 1
     - east
     - Metal3
     - 349.02
     - clk_core
     - 3.9, 0.0
     - 3.9, 0.0
   * - ``rpt_data``
     - out
     - 64
     - east
     - Metal3
     - 293.58 to 346.50
     - clk_core
     - 3.9, 0.0
     - 3.9, 0.0
   * - ``rpt_first``
     - out
     - 1
     - east
     - Metal3
     - 347.34
     - clk_core
     - 3.9, 0.0
     - 3.9, 0.0
   * - ``rpt_last``
     - out
     - 1
     - east
     - Metal3
     - 348.18
     - clk_core
     - 3.9, 0.0
     - 3.9, 0.0
   * - ``clk_reg``
     - in
     - 1
     - east
     - Metal3
     - 263.34
     - .
     - period 20.83
     - period 40
   * - ``rst_reg_n``
     - in
     - 1
     - east
     - Metal3
     - 349.86
     - async
     - bound 8.68, no hold
     - bound 8.68, no hold
   * - ``reg_req``
     - in
     - 1
     - east
     - Metal3
     - 265.02
     - clk_reg
     - 10.4, 0.0
     - 10.4, 0.0
   * - ``reg_we``
     - in
     - 1
     - east
     - Metal3
     - 292.74
     - clk_reg
     - 10.4, 0.0
     - 10.4, 0.0
   * - ``reg_addr``
     - in
     - 16
     - east
     - Metal3
     - 223.86 to 236.46
     - clk_reg
     - 10.4, 0.0
     - 10.4, 0.0
   * - ``reg_wdata``
     - in
     - 32
     - east
     - Metal3
     - 265.86 to 291.90
     - clk_reg
     - 10.4, 0.0
     - 10.4, 0.0
   * - ``reg_ack``
     - out
     - 1
     - east
     - Metal3
     - 223.02
     - clk_reg
     - 10.4, 0.0
     - 10.4, 0.0
   * - ``reg_rdata``
     - out
     - 32
     - east
     - Metal3
     - 237.30 to 264.18
     - clk_reg
     - 10.4, 0.0
     - 10.4, 0.0
   * - ``scan_en``
     - in
     - 1
     - south
     - Metal2
     - 862.56
     - clk_core
     - held at 0
     - 8.0, 0.0
   * - ``test_mode``
     - in
     - 1
     - south
     - Metal2
     - 863.52
     - .
     - held at 0
     - held at 1
   * - ``scan_in[6:0]``
     - in
     - 7
     - south
     - Metal2
     - 814.56 to 875.04
     - clk_core
     - 3.5, 0.0
     - 8.0, 0.0
   * - ``scan_in[7]``
     - in
     - 1
     - south
     - Metal2
     - 870.24
     - clk_reg
     - 3.5, 0.0
     - 8.0, 0.0
   * - ``scan_out[6:0]``
     - out
     - 7
     - south
     - Metal2
     - 816.48 to 869.28
     - clk_core
     - 3.5, 0.0
     - 8.0, 0.0
   * - ``scan_out[7]``
     - out
     - 1
     - south
     - Metal2
     - 864.48
     - clk_reg
     - 3.5, 0.0
     - 8.0, 0.0
   * - ``VDD``
     - inout
     - 1
     - face
     - TopMetal1
     - 49 straps, x 47.88 to 2,467.08
     - .
     - .
     - .
   * - ``VSS``
     - inout
     - 1
     - face
     - TopMetal1
     - 49 straps, x 22.68 to 2,441.88
     - .
     - .
     - .

The stream and register port budgets stand in both modes, so that every port is timed
in each. The scan ports carry nothing in func mode and take the sample stream's budget
there. ``test_mode`` is static within a mode and is held by case analysis. ``scan_en`` is
held at 0 in func and has the scan budget in shift (see Scan). The reset budget bounds the delay from
the pin to the flops that it reaches (the reset synchronizers in func mode, every flop in
shift mode) in place of a setup check. The functions of the ports are
those of the interface specification (Ports).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
     - Setup uncertainty
     - Mean arrival at the registers, slow, typical, fast
   * - clk_core
     - ``clk_core``
     - 8.68 ns (115.2 MHz)
     - 40 ns
     - 0.26 ns
     - 2.36, 1.50, 1.01 ns
   * - clk_reg
     - ``clk_reg``
     - 20.83 ns (48 MHz)
     - 40 ns
     - 0.62 ns
     - 0.52, 0.33, 0.23 ns

Hold uncertainty is 0.05 ns on both clocks. The clock skew of 0.250 ns, the port skew
of 0.130 ns and the arrivals in the table are sign-off's, from whole-7. The clk_core tree
is long because the twelve SRAM clock pins have a tree of their own from the port and the
register tree is delayed behind it, so that the SRAMs see their clock ahead of the
registers (at least 1.285 ns at slow and 0.504 ns at fast, the advance check on the layout
of whole-7 with its extracted wires). The chip sees this only as
the block's clock arrival, which the timing models carry.

The two clocks are asynchronous and can come from unrelated sources. No port path runs
between them. Inside the block the register port crosses by a four-phase handshake, and
each crossing is synchronized or qualified:

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Scheme
   * - request level
     - ``u_front.request`` (clk_reg)
     - ``u_regs.u_request_sync`` (clk_core)
     - two-flop synchronizer
   * - held access
     - ``u_front.hold_address``, ``hold_write``, ``hold_data`` (clk_reg)
     - clk_core registers
     - held while the request is up, read after the synchronized request
   * - acknowledge level
     - ``u_regs.acknowledge`` (clk_core)
     - ``u_front.u_acknowledge_sync`` (clk_reg)
     - two-flop synchronizer, no reset
   * - read data
     - ``u_regs.read_data`` (clk_core)
     - clk_reg registers
     - held while the acknowledge is up, read after the synchronized acknowledge
   * - core reset
     - ``rst_core_n``
     - ``u_core_reset``
     - asserted asynchronously, released by a two-flop synchronizer
   * - register port reset
     - ``rst_reg_n``
     - ``u_reg_reset``
     - asserted asynchronously, released by a two-flop synchronizer

Each register port crossing is bounded to one core period (8.68 ns) in place of a check
between two unrelated clocks and has no hold check in func. In shift the two crossings
from clk_core to clk_reg keep their hold checks (see Scan). Sign-off's crossing check passed
10 of 10 in whole-7, with the bypassed resets of shift taken on their written reason.

Both resets are active low. Each is asserted asynchronously and released inside the block
through two flops on its own clock, and in functional mode each must be held low for at
least 62.5 ns (three clk_reg periods) while both clocks run. At power-up both are
asserted. A release ends at a known edge of its clock when it reaches the synchronizer
clear of that clock's edge (interface specification, Resets and modes). At the pins the
reset and clock paths move that window. ``make reset-windows`` reads them from sign-off's
extraction of a layout at the slow and fast corners and gives the window after a rising
edge at the clock's port in which a release ends at the second rising edge after it. The
latest release must reach the first stage a recovery time before the earliest clock edge
there, and the earliest release a removal time after the latest clock edge. Both times
come from the Liberty arcs of the first stage flop (``sg13g2_sdfrbpq_1``) at the slews on
the layout. At both corners, cut at the next port edge and rounded inward to 0.1 ns:

=================  ==============================  ==============================
Reset              Release 1.3 layout (8.68 ns)    Release 1.4 grade (8.0 ns)
=================  ==============================  ==============================
``rst_core_n``     1.2 to 8.6 ns                   1.5 to 7.9 ns
``rst_reg_n``      0.2 to 20.8 ns                  0.3 to 20.8 ns
=================  ==============================  ==============================

Release 1.3's windows come from the extraction of eco1-rec and the grade's from f6-rec.
Release 1.3's cells, places and clock tree are release 1.2's, and so are its windows. On
release 1.3's layout clk_core reaches the core synchronizer 2.24 to 2.47 ns after its port
at the slow corner and 0.96 to 1.06 ns at the fast one, and the release 1.12 to 1.24 ns
and 0.47 to 0.52 ns after its pin. A core reset release up to 0.79 ns (slow) or 0.36 ns
(fast) after a port edge is therefore already sampled at that edge. The recovery and
removal times used are:

.. list-table::
   :header-rows: 1

   * - Reset
     - Corner
     - Release 1.3 recovery, removal
     - Release 1.4 grade recovery, removal
   * - ``rst_core_n``
     - slow
     - 0.206 ns, -0.172 ns
     - 0.215 ns, -0.180 ns
   * - ``rst_core_n``
     - fast
     - 0.079 ns, -0.067 ns
     - 0.082 ns, -0.069 ns
   * - ``rst_reg_n``
     - slow
     - 0.247 ns, -0.211 ns
     - 0.234 ns, -0.198 ns
   * - ``rst_reg_n``
     - fast
     - 0.089 ns, -0.075 ns
     - 0.086 ns, -0.072 ns

Both resets together clear the whole block. One reset alone behaves as the interface
specification (Resets and modes) gives:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_core_n`` alone
     - Every core register returns to its reset value, the configuration and the cube
       valid flag included. Memory contents are kept. ``smp_ready`` and ``rpt_valid`` are 0
       during the reset. A register access that the core has not performed stays pending
       and is performed after the reset. An access performed just before it can still be
       acknowledged in the first three clk_reg cycles of the reset, because no clk_reg
       register is cleared by the core reset. Before release 1.8 such a cube read can
       return the previous read's data (erratum A1). After the reset the block drops sample
       beats up to the next ``smp_last`` and sends a reset summary.
   * - ``rst_reg_n`` alone
     - ``reg_ack`` is 0 and the port takes nothing until the reset ends. Up to release 1.6
       ``reg_req`` must not rise during the reset (Release 1.8 and errata). An access that the reset cuts is dropped if the reset falls
       before the first rising clk_core edge after the access started (R0). Otherwise the
       core performs it whole at the third such edge, and its acknowledge is discarded. A
       reset close to that edge can give either. The survey, the streams and the
       configuration go on.

In test mode (``test_mode`` high) the reset synchronizers are bypassed and both reset
pins reach every flop directly, except the acknowledge synchronizer, which has no reset.
A reset is therefore moved only with both clocks stopped (see Scan), and ``rst_reg_n``
only while the register port is idle, which in test mode is from the sixth clk_reg edge
after ``reg_ack`` rises at the earliest (interface specification, Register port,
Protocol). Each reset must be low for at least two rising edges of each clock, which
clear that synchronizer.

Clock gating
------------

The clk_core registers are gated on two levels. The RTL has eight unit clock gates
(``u_fill_gate`` to ``u_config_gate``, each ``.u_cell``), and synthesis adds a register
bank gate for every bank of four or more register bits that share a load enable. A bank
gate takes the place of its bank's hold multiplexers, while banks of fewer than four bits
keep their hold multiplexer. A bank gate can sit below a unit gate. Every gate is the
kit's integrated clock gate with a test enable (``sg13g2_slgcp_1`` on IHP,
``sky130_fd_sc_hd__sdlclkp_1`` on sky130), and the bank gates are named ``clockgate$_1``
to ``clockgate$_925`` in the IHP netlist.

.. list-table::
   :header-rows: 1

   * - Nearest gate on the register's clock
     - Gates
     - Registers
   * - bank gate driving 6 registers
     - 758
     - 4,548
   * - bank gate driving 5 registers
     - 141
     - 705
   * - bank gate driving 4 registers
     - 26
     - 104
   * - unit gate only
     - 8
     - 295
   * - none, clk_core
     - .
     - 183
   * - none, clk_reg
     - .
     - 87
   * - total
     - 933
     - 5,922

The bank gates thus cover 5,357 register bits, and 565 registers are on no bank gate. The
sky130 reference gates the same bits with gates of its own (see Memory and clock cell
map).

The test enable (``SCE``) of every gate is driven by ``scan_en``. Synthesis ties the test
enables of the bank gates low, and the layout moves them onto ``scan_en`` when it swaps in
the scan flops, so every gate of the routed netlist is on ``scan_en``. In shift mode
``scan_en`` is 1 and every gate passes the clock. In func mode ``scan_en`` is 0 and each
gate follows its enable.

The clk_core port drives the SRAM clock tree directly and the register tree through a
delay chain of ``sg13g2_buf_16`` cells, as many as the SRAM clock advance of Clocks and
resets needs: the tree stage adds one at a time until the advance is met on its estimate,
and in the layout of whole-7 there are two (``memory_clock_delay_0_buffer`` and
``memory_clock_delay_1_buffer``). The gates sit inside the register tree. The tree is
built with no useful skew, so a gated branch ends in the same window as the ungated
registers. The clock tree report (``make check-clock-tree``) lists the branch of every
gate and checks the skew over all clk_core registers against 0.30 ns at slow and 0.15 ns
at fast.

No clk_core load of a gate or tree cell lies across a macro from its driver: the
floorplan check's ``clock-detours`` rule holds this on the placed, tree and global route
layouts. To keep it, the layout splits a gate whose loads lie on both sides of a macro
column into copies, one a side (four in the layout of whole-7, Memory and clock cell
map), gives each channel between two macros of a column a tap buffer at its mouth
(``clock_channel_0_buffer`` to ``clock_channel_4_buffer``), and puts repeaters on tree
links at the open column between the macro columns (doc/plan.rst, Clock tree).

.. list-table::
   :header-rows: 1

   * - Register tree of clk_core
     - Slow
     - Fast
   * - skew over all registers (budget 0.30 and 0.15 ns)
     - 0.253 ns
     - 0.133 ns
   * - widest spread behind one bank gate
     - 0.009 ns
     - 0.007 ns
   * - widest spread of the registers on one unit gate (``u_mix_gate``)
     - 0.180 ns
     - 0.092 ns
   * - mean insertion delay
     - 2.36 ns
     - 1.01 ns

These are the figures of the clock tree report on the layout of whole-7 (runs/clock-sides.rst,
cs-6). The skew is within the plan's budget at both corners. It was met on this
placement and these routes, which a metal-only change keeps. Trial layouts with a new
placement or a new global route of the clock nets spread it to 0.337 ns slow and 0.195 ns
fast on extraction (gr-1), and up to 0.238 ns fast on the global route estimate (gr-2;
runs/clock-sides.rst, Global route of cs-6), so a change that places or routes the tree
again must measure it again.

The report extracts the layout on its own, so its insertion delay is not exactly the mean
arrival that sign-off gives in Clocks and resets. The port budgets are counted from
sign-off's figure.

A gate's enable is timed against the gate's own clock arrival, which is earlier than that
of the registers behind it, so a path into an enable has less time than a path into one of
those registers. In whole-7 the worst enable setup is +0.544 ns from ``smp_valid`` into
the fill gate's copy (func, slow), which is also the worst setup path of the block, and
+1.459 ns from a register. The worst enable hold is +0.192 ns from an input and +0.218 ns
from a register (func, fast).

In the workload of Supplies and grid the block draws 18.41 mW in whole-7 (18.95 mW in
whole-4, release 1.1), against 25.87 mW for release 1.0, which had the unit gates only.
The gates themselves draw 1.08 mW (runs/power-breakdown.rst, Release 1.2).

Supplies and grid
-----------------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. The SRAMs' array
supply is joined to ``VDD`` inside the block. The supply pins are the grid's TopMetal1
straps, which run north to south from y 11.12 to 1,553.80 um. Each strap is 2.2 um wide,
the straps of one rail are 50.4 um apart, and ``VSS`` and ``VDD`` alternate 25.2 um apart,
``VSS`` first at x 22.68 um. Below them the grid has Metal1 rails along the rows and, over
each SRAM, Metal5 stripes (2.4 um wide, 19.2 um pitch) that join the macro's Metal4
supply pins to the straps.

TopMetal2 is free for the chip's grid over the whole block. Stripes that run east to west
cross every strap and can join them through TopVia2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - static IR drop, worse rail
     - 0.043% of the supply (0.51 mV), limit 3%
     - whole-7
   * - power
     - 18.4 mW at the typical corner, func mode
     - whole-7

The IR figure treats all 49 TopMetal1 pin shapes of each rail as ideal sources, because
the chip's bumps and grid are not known to the block. It therefore covers the drop
inside the block only, and the chip's own drop down to the straps must be budgeted on
top of it.

The power figure comes from the testbench's ``workload`` run, one window at the
decimator's rate (a beat every 260.4 ns, 30 clk_core cycles at 8.68 ns and 32.55 on
average at 8.0 ns) followed by a four-pen survey with the sink always ready. It covers
about 1.0 ms with no idle time, so it is the power of the block while busy. Its activity comes from a simulation without cell delays, so glitch
power is not included.

Layers and keep-outs
--------------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use inside the block
   * - Metal1
     - cell pins and supply rails only
   * - Metal2 to Metal5
     - signal and clock routing, south pins on Metal2, west and east pins on Metal3
   * - Metal5
     - also the supply stripes over the SRAMs
   * - TopMetal1
     - supply straps, which are the supply pins
   * - TopMetal2
     - unused, free for the chip

The LEF obstructs Metal1 to TopMetal1 over the whole outline, so the chip can route over
the block on TopMetal2 only. Signal wires reach the pins from outside the outline on the
pin's own layer. Inside the block every SRAM has a 20 um placement halo and the pins keep
20 um from the SRAMs, which concern the block alone. The block sets no keep-out outside its
outline.

Scan
----

Every flop is a scan flop. The chains are stitched by location after global placement,
and no chain mixes clock domains. Each synchronizer is stitched as a fixed pair, so that
no chain ends on a first stage.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Clock
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
   * - 0
     - 833
     - clk_core
     - 814.56
     - 816.48
   * - 1
     - 834
     - clk_core
     - 815.52
     - 817.44
   * - 2
     - 833
     - clk_core
     - 875.04
     - 869.28
   * - 3
     - 834
     - clk_core
     - 874.08
     - 868.32
   * - 4
     - 833
     - clk_core
     - 873.12
     - 867.36
   * - 5
     - 834
     - clk_core
     - 872.16
     - 866.40
   * - 6
     - 834
     - clk_core
     - 871.20
     - 865.44
   * - 7
     - 87
     - clk_reg
     - 870.24
     - 864.48

The chains hold 5,922 flops, and none inverts its data. A bit shifted into ``scan_in[i]``
ahead of a rising edge appears on ``scan_out[i]`` after as many edges as the chain has
flops. These lengths were traced in the final netlist and shifted through in simulation
with the own checks of whole-7. The 112 spare flops are in no chain.

In test mode ``test_mode`` is high, both clock ports carry the tester clock at 25 MHz at
most (40 ns), and ``rst_core_n`` and ``rst_reg_n`` are held high through shift and
capture. The tester moves a reset only with both clocks stopped, and ``rst_reg_n`` only
while the register port is idle (see Clocks and resets). ``scan_en`` is high for shift and
low for each capture cycle. It drives the scan enable of every flop and the test enable of
every clock gate, which therefore pass the clock during shift (see Clock gating) and
follow their enables in a capture. ``test_mode`` bypasses the reset synchronizers. Each
``scan_out`` leaves through an AND gate with ``test_mode``
(``scan_out_gate_0`` to ``scan_out_gate_7``), so that it is 0 in functional mode.

The shift mode times both. ``test_mode`` is 1 by case analysis, since it changes only on
entry to test. ``scan_en`` is an input with the scan budget (8 ns of the 40 ns period each
way), given against the mean clk_core register arrival, and reaches 6,855 pins: the scan
enable of every flop and the test enable of every clock gate, through a buffer tree whose
leaves take seven pins. The chip must drive the two clock ports with the same arrival in
test mode, because the paths from ``scan_en`` to the 87 clk_reg flops of chain 7 are timed
with the two ports at the same time. The capture paths (``scan_en`` low) are timed at the
tester clock with the checks of the functional mode. The worst slacks are in the table of
targets in the README and the paths in runs/worst-paths.rst.

A capture that pulses both clocks also clocks the register port handshake across the two
domains. The clk_core tree is about 2 ns longer than the clk_reg tree, so the acknowledge
and read data crossings (clk_core to clk_reg) always take the value of the cycle before,
and keep their hold checks in shift. The request and held access crossings (clk_reg to
clk_core) are bounded to one core period for setup, which settles them within the tester
period, and have no hold check, since their clk_core ends are clocked about 2 ns after the
edge that launches them. These ends (349 data inputs in ``u_regs`` and the cube address
registers, among them the request synchronizer's first stage) can take either value at a
capture edge. Test patterns must treat them as unknown after such a capture, or pulse one
clock in each capture cycle. No test patterns are delivered with the block.

Capture at speed is not part of the block's test. To add it, the chip would need a clock
controller that gives two pulses at the functional periods (8.68 ns on clk_core, 20.83 ns
on clk_reg) after each shift, a ``scan_en`` that settles between the last shift edge and
the launch pulse, and a third sign-off mode for the block that times the capture paths at
those periods with ``test_mode`` high. That mode would also have to time the reset bypass
and the memories' inputs at speed, which the shift mode bounds only at the tester period.

Spare cells
-----------

The block holds 112 clusters of spare cells for changes in its metal layers once the
base layers are fixed. The clusters stand on a grid of 150 um, moved where a macro, a halo
or a pin register region is in the way (picture below, spares highlighted). Every cluster
holds the same 16 cells, 196 um2, and the 112 hold 1,792 cells and 21,947 um2.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per cluster
     - In the block
   * - ``sg13g2_inv_2``
     - 2
     - 224
   * - ``sg13g2_buf_2``
     - 1
     - 112
   * - ``sg13g2_nand2_1``
     - 2
     - 224
   * - ``sg13g2_nor2_1``
     - 2
     - 224
   * - ``sg13g2_a21oi_1``
     - 1
     - 112
   * - ``sg13g2_o21ai_1``
     - 1
     - 112
   * - ``sg13g2_mux2_1``
     - 1
     - 112
   * - ``sg13g2_xor2_1``
     - 1
     - 112
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 112
   * - ``sg13g2_tielo``
     - 4
     - 448

.. image:: ../runs/grillet_spares.png
   :width: 100%

A spare is named ``spare_rRRcCC_KIND_N``, by grid row (from the south), grid column (from
the west), cell and index, and its tie nets ``spare_rRRcCC_low_K``. Every input is tied low
and every output is open. The spare flop is held in reset, its clock tied low, and it is
in no scan chain and on no clock net. The spares are in the hand-off netlists and the
GDS, and they are absent from the Liberty views, since no path reaches them. Their
power is under 0.1% of the block's (runs/power-breakdown.rst).

A metal-only change is a routed ECO script on the final database, in the way of the
flow's own routed ECO stage:

#. Take the spares of the cluster nearest the logic to change. Disconnect each input that
   the change uses from its tie net and connect it, and the spare's output, to the design
   nets. No cell is added, removed, moved or resized, and unused spares keep their ties.
#. A spare flop takes its clock from a leaf net of its clock's tree that has fewer than
   eight loads (the clock tree report lists the leaves) and whose driver lies on the
   flop's own side of every macro, which the floorplan check's ``clock-detours`` rule
   holds on the changed layout. It takes its reset and scan enable from
   the nearest leaf of the reset and ``scan_en`` trees, each of which has a free pin, and
   its scan data from the chain that passes nearest, by breaking one hop.
#. Route the touched nets again: incremental global routing, the old wires of every
   touched net destroyed, then detailed routing and the antenna check.
#. Check that every cell's master, place and orientation equal the base layout's, so that
   only the metal and via layers changed, then time both modes at both corners on the
   extracted layout and run equivalence against the changed RTL, LVS and DRC.

The plan (Spare cells) derives the spacing: a spare level costs about 0.41 ns at the
farthest design cell, 183 um from its cluster, and a configuration field of up to eight
bits fits within the slack of the register file's staging registers.

Release 1.3 is the first such change (plan, Metal change of release 1.3). It uses 43
spares, 35 of them in the middle region near the register file and the counter, and
leaves 1,749. Its masks differ from release 1.2's on Metal2 to Metal5 and Via1 to Via4
alone, so its base layers and Metal1 are release 1.2's. Its ports, pins and outline are
release 1.2's, and its views are written and checked by ``make eco1-handoff``. Firmware tells the two apart by ``REVISION`` (0x0005), which reads
0 on release 1.2 and 1 on release 1.3.

Speed grade of release 1.4
--------------------------

Release 1.4 is a 125 MHz grade of release 1.3, for chips that run the core clock at
8.0 ns. It has release 1.3's function, register map and ``REVISION`` value, so firmware
can't tell the two apart and needs no change. Its outline, pin names, pin layers and
shapes, SRAM places and orientations, and TopMetal1 supply pins are those of release 1.3,
so a chip can place either one in the same spot with the same wiring to it. ``make
check-dropin`` compares the grade's LEF and final DEF with release 1.3's and fails on any
difference.

What changes for a chip that takes the grade:

* ``clk_core`` may run at up to 125 MHz in ``func``. The grade is timed at 8.0 ns, and a
  longer period only adds setup slack, since hold does not depend on it. ``clk_reg``
  (48 MHz) and the 25 MHz shift clock are as before.
* The port budgets are the same absolute times as before (3.5 ns sample stream, 3.9 ns
  report stream, 10.4 ns register port, from the mean clock arrival), so the chip's own
  share of each port path shrinks by 0.68 ns at 125 MHz.
* A four-pen search still takes 52,571 cycles from the window's last sample, 421 us at
  125 MHz against 456 us at 115.2 MHz.
* Power on the workload at 8.0 ns is about 19.8 mW, against 18.4 mW of release 1.3 at
  8.68 ns. The rise is the clock rate, with 0.9% more synthesized cells.
* The grade is a new layout from synthesis to GDS, so it needs a full mask set. Its cell
  and net names differ from release 1.3's, and a chip's own timing scripts must not name
  cells inside the block.
* The views are built by ``make fast-handoff`` into ``build/fast/handoff/``, with the same
  files and checks as release 1.3's. Each mode's SDC has ``clk_core`` at 8.0 ns and the
  register port crossing bounds at 8.0 ns.
* The grade carries the same spare cells (112 clusters, 1,792 cells). Its register
  file's read paths keep +1.54 ns of setup slack at 8.0 ns (release 1.3: +1.05 ns at
  8.68 ns), so a metal change that adds a read-back field has at least as much room as
  one of release 1.3.

Cost-down derivative of release 1.6
-----------------------------------

Release 1.6 is a smaller derivative of release 1.3 for the second-source part. It has
release 1.3's function, register map, ``REVISION`` value, clocks and port budgets, so
firmware and the chip's timing budgets need no change. It is not a drop-in: its outline,
pin places, SRAM places and supply pins are its own, and a chip that takes it needs a new
floorplan for the block and a full mask set. ``make small-handoff`` builds its views into
``build/small/handoff/``, with the same files and checks as release 1.3's.

What changes for a chip that takes the derivative:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Derivative (release 1.6)
   * - die
     - 2,493.60 x 1,564.92 um (3,902,285 um2)
     - 2,493.60 x 1,326.78 um (3,308,459 um2, 84.8%)
   * - sample stream, ``clk_core``, ``rst_core_n``
     - west edge, Metal3, y 996.66 to 1,053.78 um
     - west edge, Metal3, y 879.06 to 1,030.26 um
   * - report stream, register port, ``clk_reg``, ``rst_reg_n``
     - east edge, Metal3, y 223.02 to 350.70 um
     - the same span, with the pins in another order
   * - scan ports, ``test_mode``
     - south edge, Metal2, x 814.56 to 875.04 um
     - the same places
   * - supply pins
     - TopMetal1 straps from y 11.12 to 1,553.80 um
     - TopMetal1 straps at the same x places, from y 11.12 to 1,315.66 um
   * - SRAMs
     - two columns of four, with channels of 386 um
     - the same columns, with channels of 265 um; the back-to-back pairs at y 468.72 to
       858.96 um

The straps keep release 1.3's width (2.2 um), pitch (50.4 um per rail) and x places, with
``VSS`` first at x 22.68 um, so a chip grid on TopMetal2 reaches them as before and only
their length changes. Each pin keeps its name, layer and width, and the LEF gives every
place. The sample stream's pins are 118 um lower and spread over 151 um instead of 57 um.

The derivative's reset release windows at the pins, from ``make small-reset-windows`` on
sign-off's extraction of its final layout, with the flops' recovery and removal read from
the Liberty as above, are:

=================  ==============================  ==============================
Reset              Derivative (8.68 ns)            Release 1.3 layout (8.68 ns)
=================  ==============================  ==============================
``rst_core_n``     1.0 to 8.6 ns                   1.2 to 8.6 ns
``rst_reg_n``      0.3 to 20.8 ns                  0.2 to 20.8 ns
=================  ==============================  ==============================

On the derivative clk_core reaches the core synchronizer 2.43 to 2.68 ns after its port at
the slow corner, and the release 1.56 to 1.72 ns after its pin, so the window opens earlier
than on release 1.3's layout.

Its power on the workload is 18.25 mW (release 1.3: 18.41 mW), from sign-off of the
derivative's layout (small-rec2). It carries 88 spare clusters of the same mix (1,408 cells) on the same
150 um grid, and every design cell lies within 177 um of one. A four-pen search still takes
52,571 cycles.

Release 1.8 and errata
----------------------

Release 1.8 fixes errata B1, P1 and A1 in both parts in production by a change of their
signal metals and vias alone (plan, Errata B1, P1 and A1 in the metal layers). Release 1.3
becomes level ``grillet_eco2`` and the derivative of release 1.6 becomes
``grillet_small_eco1``. Each keeps its base's outline, pins, supply pins, cells, places and
fill, so a chip that holds either part takes the new one with no change to its floorplan,
wiring or timing budgets, and orders new masks for the metal and via layers that the
change touches. ``make eco2-handoff`` and ``make small_eco1-handoff`` build the views into
``build/eco2/handoff/`` and ``build/small_eco1/handoff/``, with the same files and checks as
release 1.3's. Release 1.7 was the same levels with B1 and P1 alone, and release 1.8
replaces it.

On release 1.3 the change takes twelve spare cells and on the derivative nine, and on both
the masks of Metal2 to Metal5 and Via1 to Via4 differ from the base's; Metal1 and the base
layers do not. Power on the workload is 18.41 mW and 18.25 mW, as on the bases, and the
timing views change only on the register port's held registers, its request to the core,
the read data of ``REVISION`` and the reset pin of ``served_q``, which no longer has a
recovery or removal arc (runs/erratum-a1.rst). The clock tree and the pins are the bases',
and the reset nets lose only that pin, so the reset release windows are those given above
for release 1.3 and the derivative, which the changed parts' own extraction gives again
(``make eco2-signoff``, ``make small_eco1-signoff``).

Firmware tells the parts apart by one read of ``REVISION`` (0x0005):

==========================  ===========  ===========================================
Release                     REVISION     Register port rules
==========================  ===========  ===========================================
1.0 to 1.2                  0 (address   ``reg_req`` must not rise while ``rst_reg_n``
                            unmapped)    is low, and once ``reg_ack`` is high it
                                         must fall at least one clk_reg cycle
                                         before a core reset ends
1.3, 1.4 grade, 1.6         1            as for revision 0
derivative
1.7 (both parts)            2            none: a request raised during the reset is
                                         taken after it, and an acknowledged access
                                         is never performed again; a cube read
                                         acknowledged while ``rst_core_n`` is low
                                         can return the previous read's data
1.8 (both parts)            3            none
==========================  ===========  ===========================================

The first rule, of release 1.5, came from a chip that cannot always keep it, since
``rst_reg_n`` comes from the reset controller and the MCU's bus need not be idle when the
reset is asserted. The second has the same cause, since the reset controller also drives
``rst_core_n``. Where both rules are kept, every revision gives the same results, and only
the edge from which the port is idle again after ``reg_ack`` differs (interface
specification, Revisions).

Errata:

.. list-table::
   :header-rows: 1

   * - Erratum
     - Effect
     - Releases affected
     - Fixed in
   * - B1 (design review)
     - A request raised while ``rst_reg_n`` is low loads the port's held address and data,
       and a write that the reset cut is then performed with them up to four clk_core
       cycles after its start.
     - 1.0 to 1.6, the 1.4 grade included
     - 1.7 and 1.8 (both parts); the grade keeps it, and the same patches and stage will
       serve its layout
   * - P1 (design review)
     - With ``reg_req`` held high after ``reg_ack`` across a core reset, the core performs
       the acknowledged access again after the reset. Its second acknowledge can answer
       the next access before that access is performed, with the old read data, and the
       second perform of a write can take the next access's address and data, so a read
       can write its data bus. A write acknowledged before the reset stands after it.
     - 1.0 to 1.6, the 1.4 grade included
     - 1.7 and 1.8 (both parts); the grade keeps it
   * - A1 (design review)
     - A cube read that reads a macro, whose acknowledge has reached the clk_reg
       synchronizer when a core reset starts in the clk_core cycle after it, is
       acknowledged in the reset with the previous read's data, because the reset stops
       the load of its own. Firmware must discard the data of a cube read whose
       ``reg_ack`` rises while ``rst_core_n`` is low.
     - 1.0 to 1.7, the 1.4 grade included, and every sky130 reference before release 1.8's
     - 1.8 (both parts); the grade keeps it

Memory test
-----------

The SRAMs' BIST ports are tied off inside the block and are not brought out to ports.
The SRAMs are not covered by scan, and nothing in the block tests them. The chip's memory
test must reach them, and with the present block the only path is functional. The
sample stream writes the frame buffer, a survey writes the chip buffers and the cube, and
the register port reads the cube (``CUBE_I``, ``CUBE_Q``). Clock gating stops register
clocks only, and the SRAM clocks are still not gated. Note that the wrappers' enable and
write registers are in the scan chains, so the memories can be written during scan shift
and their contents are lost.

Memory and clock cell map
-------------------------

Each kit has its own version of three wrappers, ``mem_1p_512x64``, ``mem_2p_256x32`` and
``clock_gate``. The synchronizers are common RTL, mapped by synthesis on each kit. Both
netlists are flat and keep the hierarchical names as escaped identifiers.

.. list-table::
   :header-rows: 1
   :widths: 24 22 22 32

   * - Instances (both netlists)
     - sky130 cell
     - IHP cell
     - Use
   * - ``u_fb.bank[0..3].u_mem``, then sky130 ``.u_low`` and ``.u_high`` or IHP
       ``.u_macro``
     - two ``sky130_sram_2kbyte_1rw1r_32x512_8`` per bank
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - frame buffer, single port
   * - ``u_cube.bank[0..3].u_mem``, then sky130 ``.u_low`` and ``.u_high`` or IHP
       ``.u_macro``
     - two ``sky130_sram_2kbyte_1rw1r_32x512_8`` per bank
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - correlation cube, single port
   * - ``u_chip.i_mem.u_macro``, ``u_chip.q_mem.u_macro``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - chip buffer, one write and one read port
   * - ``u_fill_gate``, ``u_mix_gate``, ``u_integrator_gate``, ``u_despread_gate``,
       ``u_peak_gate``, ``u_cancel_gate``, ``u_report_gate``, ``u_config_gate``, each
       ``.u_cell``
     - ``sky130_fd_sc_hd__sdlclkp_1``
     - ``sg13g2_slgcp_1``
     - unit clock gates, pins ``CLK``, ``GATE``, ``SCE`` (on ``scan_en``), ``GCLK`` alike
   * - ``clockgate$_N``, named by synthesis in each netlist, ``clockgate$_1`` to
       ``clockgate$_925`` in the IHP netlist and ``clockgate$_1`` to ``clockgate$_696`` in
       the sky130 reference
     - ``sky130_fd_sc_hd__sdlclkp_1``
     - ``sg13g2_slgcp_1``
     - register bank clock gates, pins as the unit gates, ``SCE`` on ``scan_en`` in the
       IHP netlist
   * - ``u_fill_gate.u_cell_side_1``, ``u_cancel_gate.u_cell_side_1``,
       ``clockgate$_278_side_1``, ``clockgate$_289_side_1``, in the IHP layout alone
     - none
     - ``sg13g2_slgcp_1``
     - copies of a gate for its loads across a frame buffer macro, with the gate's
       ``CLK``, ``GATE`` and ``SCE`` nets
   * - ``u_regs.u_request_sync.stage$_DFF_PP0_``, ``.q$_DFF_PP0_``
     - ``sky130_fd_sc_hd__dfrtp_1``
     - ``sg13g2_sdfrbpq_1``, ``sg13g2_sdfrbpq_2``
     - request synchronizer, reset by the core reset
   * - ``u_front.u_acknowledge_sync.stage$_DFF_P_``, ``.q$_DFF_P_``
     - ``sky130_fd_sc_hd__dfxtp_1``
     - ``sg13g2_sdfrbpq_1``, reset tied high
     - acknowledge synchronizer, no reset
   * - ``u_core_reset.stage$_DFF_PN0_``, ``.released$_DFF_PN0_``
     - ``sky130_fd_sc_hd__dfrtp_1``
     - ``sg13g2_sdfrbpq_1``
     - core reset synchronizer, with a ``sky130_fd_sc_hd__mux2_1`` or ``sg13g2_mux2_1``
       for the test-mode bypass
   * - ``u_reg_reset.stage$_DFF_PN0_``, ``.released$_DFF_PN0_``
     - ``sky130_fd_sc_hd__dfrtp_1``
     - ``sg13g2_sdfrbpq_1``
     - register port reset synchronizer, with its bypass mux

The sky130 reference has no scan, so its flops are plain flops and its bank gates keep
their test enables tied low. Its 696 bank gates cover the same 5,357 register bits as the
925 of the IHP netlist, so the two sets do not match gate for gate. The bypass muxes have
names given by synthesis.

Every wrapper registers the core's request (enable, write, address, data, mask) in pin
registers, which drive the macro pins directly. Active-low pins of the sky130 macros are
driven from inverted registers. In the tables below ``en``, ``wr`` and ``rd`` are the
registered access, write and read flags, and ``mask``, ``addr`` and ``data`` the
registered mask, address and write data.

.. list-table:: mem_1p_512x64 (frame buffer and cube banks)
   :header-rows: 1

   * - Pin group
     - sky130 port 0, ``u_low`` and ``u_high``
     - sky130 port 1
     - IHP port A
   * - clock
     - ``clk0`` = clk
     - ``clk1`` = clk
     - ``A_CLK`` = clk
   * - enable
     - ``csb0`` = not ``en``
     - ``csb1`` = 1 (idle)
     - ``A_MEN`` = ``en``
   * - write enable
     - ``web0`` = not ``wr``
     - none
     - ``A_WEN`` = ``wr``
   * - read enable
     - none (a read is ``web0`` high)
     - none
     - ``A_REN`` = ``rd``
   * - mask
     - ``wmask0`` = ``mask[3:0]`` (low), ``mask[7:4]`` (high), a bit per byte
     - none
     - ``A_BM[i]`` = ``mask[i/8]``, a bit per bit
   * - address
     - ``addr0`` = ``addr[8:0]``
     - ``addr1`` = 0
     - ``A_ADDR`` = ``addr[8:0]``
   * - data in
     - ``din0`` = ``data[31:0]`` (low), ``data[63:32]`` (high)
     - none
     - ``A_DIN`` = ``data[63:0]``
   * - data out
     - ``dout0`` to the read register, bits 31:0 (low) and 63:32 (high)
     - ``dout1`` open
     - ``A_DOUT`` to the read register
   * - tied
     - none
     - none
     - ``A_DLY`` = 1, ``A_BIST_EN``, ``A_BIST_CLK`` and every other ``A_BIST_*`` = 0

.. list-table:: mem_2p_256x32 (chip buffers)
   :header-rows: 1

   * - Pin group
     - sky130 port 0 (write)
     - IHP port A (write)
     - sky130 port 1 (read)
     - IHP port B (read)
   * - clock
     - ``clk0`` = clk
     - ``A_CLK`` = clk
     - ``clk1`` = clk
     - ``B_CLK`` = clk
   * - enable
     - ``csb0`` = not ``wr``
     - ``A_MEN`` = ``wr``
     - ``csb1`` = not ``rd``
     - ``B_MEN`` = ``rd``
   * - write enable
     - ``web0`` = 0
     - ``A_WEN`` = ``wr``
     - none
     - ``B_WEN`` = 0
   * - read enable
     - none
     - ``A_REN`` = 0
     - none
     - ``B_REN`` = ``rd``
   * - mask
     - ``wmask0`` = 1111
     - ``A_BM`` = all ones
     - none
     - ``B_BM`` = 0
   * - address
     - ``addr0`` = write address
     - ``A_ADDR`` = write address
     - ``addr1`` = read address
     - ``B_ADDR`` = read address
   * - data in
     - ``din0`` = ``data``
     - ``A_DIN`` = ``data``
     - none
     - ``B_DIN`` = 0
   * - data out
     - ``dout0`` open
     - ``A_DOUT`` open
     - ``dout1`` to the read register
     - ``B_DOUT`` to the read register
   * - tied
     - none
     - ``A_DLY`` = 1, ``A_BIST_*`` = 0
     - none
     - ``B_DLY`` = 1, ``B_BIST_*`` = 0

``A_DLY`` and ``B_DLY`` are tied to 1 as the kit's datasheet requires. With ``A_BIST_EN``
and ``B_BIST_EN`` at 0 the macros take only their functional pins. The 512x64 mask
comes from the core (a sample beat writes one 16-bit lane of each frame buffer bank), and
the 256x32 always writes whole words.

The sky130 macros give read data after the falling edge, and their model drives the
output unknown shortly after the next rising edge. The IHP macros register the read at
the rising edge and hold their output. Each wrapper captures the data in a read register
that loads only in the cycle after a read and otherwise holds, so the core sees the same
latency on both kits. For a request seen at rising edge ``n``:

.. list-table::
   :header-rows: 1

   * - Edge
     - Wrapper
     - sky130
     - IHP
   * - ``n``
     - loads the pin registers from the request
     - .
     - .
   * - ``n+1``
     - sets its read flag
     - samples the pins, drives read data after the falling edge
     - samples the pins on the advanced SRAM clock, drives read data after its
       clock-to-output (about 6.5 ns for the 512x64 and 5.3 ns for the 256x32 in the
       kit's slow Liberty) and holds it
   * - ``n+2``
     - loads the read register, which drives the core
     - output goes unknown after the edge
     - output holds

The core never issues two accesses to one single-port macro in one cycle, and never
reads and writes one address of a two-port macro in one cycle. The wrappers assert both
rules.
