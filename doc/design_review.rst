Design review
=============

The plan was reviewed before design work by reviewers who took no part in it and had only
the requirements and the plan. Each row gives the failing case that was shown, its
severity, the fix now in the plan or the interface specification, and the bench run
(``+test=NAME``) or flow run that covers it. R1 to R15 come from the first review. C1 to C4
come from a second review of the plan. G1 to G3 are faults that the register bank clock
gating of release 1.1 showed in its own runs, each with the case that failed; no separate
review by outside reviewers was held for that change. S1 to S7 come from a review of the
scan enable timing and the spare cells of release 1.2, held before their first run by one
reviewer who took no part in them and had only the requirements and the plan. K1 to K12
come from a review of the clock gates split by side of the macro columns, held in the same
way before the change was landed. E1 to E4 come from a review of the metal change of
release 1.3 by one reviewer who took no part in it, with the interface specification, the
RTL patch, the plan's section and the stage's first layout. It was held after the stage's
first trials and while the first sign-off run of the change ran, and before the run that
signs it off. F1 to F6 come from a review of the 125 MHz grade of release 1.4 by one
reviewer who took no part in it, with the requirements, the plan's section, the
constraints and the sign-off timing and layout of release 1.3. It was held before the
grade's first run. B1 to B6 come from a review of the testbench runs of release 1.5 by one
reviewer who took no part in them, with the interface specification, the reference model
and the bench, held before the release's sign-off runs. D1 to D7 come from a review of the cost-down
derivative of release 1.6 by one reviewer who took no part in its plan, with the
requirements, the plan and the layout scripts, held before the derivative's first run.
H1 to H3 come from a review of release 1.7's fix of erratum B1 by one reviewer who took no
part in it, with the interface specification, the RTL patch, the plan's section, the patch
finder and the layout stage. It was held after the stage's first trials and while the first
sign-off runs of the change ran, and before the runs that sign it off. P1 is a fault found
by simulation of release 1.7's sources, a 12-lane build of them and the sky130 reference,
before release 1.7's release run, with every core reset at least 62.5 ns long and
released at least 1 ns from a clk_core edge. A1 is a fault found in the same way in the
sources of release 1.7, at 6 and 12 lanes, and in its sky130 reference.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A full-scale pen left 1.3% to 1.6% after a 2^-21 rebuild and pass 2 found it again at
       the same frequency and code. Bins 0 and 128 came back inverted.
     - serious
     - Gain from the table energy (seven constants by trailing zeros of the bin), bins 1 to
       127 only, reported (frequency, code) pairs left out of later searches.
     - ``cancel``: a full-scale pen and one 40 dB down at an odd bin, bin 32 and bin 64, and a
       model check of the residual for all 127 bins
   * - R2
     - With ``rpt_ready`` low for 2,500 to 3,000 cycles after a header, pass 2 rewrote the cube
       before the report had sent it.
     - serious
     - A pass starts only after the cancellation has finished and the report has fetched
       all 32 entries.
     - ``stalls``: long random sink stalls, reports equal to the model
   * - R3
     - A reset at beat 1,001, a lost beat or a missing ``smp_last`` left later windows
       misaligned or surveyed unwritten words.
     - serious
     - Framing rules of the sample stream: drop to the next ``smp_last`` after a reset or a
       missing ``smp_last``, survey only complete windows, flag errors in the summary.
     - ``framing``
   * - R4
     - An acknowledge raised just before a core reset reached ``reg_ack`` during it, and a
       waiting cube read handed its acknowledge to the next access across a ``rst_reg_n``
       pulse.
     - serious
     - The acknowledge synchronizer has no reset and follows the core's acknowledge, the
       core drops an access whose request falls first, and the clk_reg side is idle only
       once the synchronized acknowledge is low. The window in which an acknowledge
       raised before a core reset can still arrive is stated in the interface
       specification (see C2), and so is the fate of a cut access (see B2).
     - ``core_reset``, ``reg_reset``, ``resets``, ``reset_edges``, ``cut_write``,
       ``test_mode``
   * - R5
     - Placement-ordered stitching could end a chain on a synchronizer's first stage.
     - serious
     - Synchronizers stitched as fixed pairs, no chain ending on a first stage, a
       ``shift``-only crossing entry for the reset bypass.
     - floorplan and scan check in CI; sign-off crossings in both modes
   * - R6
     - A macro row spanning the core left about 200 vertical tracks for about 300 signals.
     - serious
     - Macro columns on the west and east edges, chip buffers on the north and south edges
       of the middle region, no row spanning the core. Each memory wrapper's pin
       registers are kept in front of its macro, and the report ports share cube channel
       B with the register port, because wires between the channels turned round the
       inner ends of the back-to-back pairs.
     - global route without overflow (int-4, runs/global-route.rst), congestion map under
       runs/
   * - R7
     - The flop and arithmetic count gave 0.65 to 0.77 mm2 of cells against 0.51 mm2.
     - serious
     - Outline sized from the first synthesis, amplitudes fetched from the cube, one word
       per cycle cancellation, ``LANES`` set from the count.
     - first synthesis record under runs/, ``workload`` (search cycles)
   * - R8
     - At 0.5 ns of SRAM clock advance all data and mask pins failed hold at the slow corner.
     - serious
     - Advance of at least 0.9 ns at the slow and 0.35 ns at the fast corner, measured, and
       delay cells for the rest.
     - own SRAM clock advance script on the routed layout, sign-off hold at both corners
   * - R9
     - Equal maxima met in an order other than their index made model and RTL disagree.
     - minor
     - Cube address ``(f*8 + c)*8 + e/4`` in macro ``e % 4``, so scan order is index order.
     - ``tie``
   * - R10
     - IHP holds read data, the sky130 model does not, so a late consumer passed on one kit.
     - minor
     - The wrapper's read register loads only after a read and holds.
     - port equivalence run of the two netlists on the workload
   * - R11
     - At 12 lanes the despreader needs 192 cycles per electrode against 176 of mixing.
     - minor
     - The sequencer waits for the despreader, and ``LANES`` is set to 6, where mixing takes
       344 cycles per electrode.
     - cycle budget in the plan, ``workload``
   * - R12
     - The south-east region was overfilled while the cube channel was nearly empty.
     - minor
     - Peak search and cube window between the cube channels' mouths, cancellation
       arithmetic in the middle region.
     - placement density map under runs/
   * - R13
     - A configuration update could be torn across a window start.
     - minor
     - Staging registers, a commit write and a whole-set copy at beat 0.
     - ``commit``, ``commit_write``
   * - R14
     - The MCU could read a torn or undefined cube pair.
     - minor
     - An I read captures 64 bits and the Q read that follows is served from it; cube-valid
       status and zero reads until the first pass.
     - ``cube_read``, ``pair_capture``
   * - R15
     - A core reset in mid-report left the sink out of frame.
     - minor
     - ``rpt_last`` on every packet's last beat, a reset summary first after a core reset.
     - ``report_reset``
   * - C1
     - Staging writes made after a commit but before beat 0 were copied with the
       committed set, so a window ran with a set that was never committed.
     - serious
     - Any staging write clears the pending mark, and a staging write in the copy's cycle
       does not reach the copy.
     - ``commit``
   * - C2
     - A core reset that cleared clk_reg state asynchronously could drop the request in
       its setup window, so neither side held the handshake and the MCU waited forever,
       or drop ``reg_ack`` in mid-cycle.
     - serious
     - The core reset touches no clk_reg register. An acknowledge already on its way
       completes an access that was performed before the reset, which can happen in the
       first three clk_reg cycles of the reset; otherwise the request stays and is served
       after the reset.
     - ``core_reset``, ``resets``
   * - C3
     - A reset summary after 32 beats of a cut report passed as the report's last data beat.
     - serious
     - A ``rpt_first`` output on the first beat of every packet.
     - ``report_reset``
   * - C4
     - After an early ``smp_last`` the next good window was dropped whole.
     - minor
     - After an early ``smp_last`` the next beat starts a window. Only a reset or a missing
       ``smp_last`` makes the fill search for a boundary.
     - ``framing``
   * - G1
     - Synthesis ties the test enable of every gate that it infers low, so in shift a bank
       whose functional enable is low holds its flops, and 7 of the 8 chains shift wrong.
     - serious
     - The scan swap moves the test enable of every inferred gate onto ``scan_en``.
     - ``make check-scan`` on the final netlist, and its fault case with the test enables
       tied low (``gate-test``)
   * - G2
     - With the bank gates in, the tree builder and the repair after it spent skew on
       purpose, and the clk_core registers spread over 0.392 ns slow and 0.190 ns fast,
       over the 0.30 and 0.15 ns budget.
     - serious
     - The tree is built with no skew on purpose and kept through repair.
     - ``make check-clock-tree`` (0.244 and 0.126 ns), runs/clock-gating.rst
   * - G3
     - A gate enable from a port or a register meets the gate at the gate's clock, which is
       earlier than its flops' clock, so a late enable could clip a clock pulse.
     - minor
     - None needed: the clock gating checks are timed at the gate's own clock arrival.
     - sign-off ``slack`` (worst gating setup +1.141 ns, hold +0.160 ns),
       runs/worst-paths.rst
   * - S1
     - ``scan_en``, given against clk_core, reaches the 87 clk_reg flops of chain 7 as a
       path from clk_core to clk_reg. Had the crossing bound been written between the two
       clocks, it would have cut that path to 8.68 ns and dropped its hold check.
     - minor
     - None needed: every crossing exception starts at named handshake registers, never
       at a clock or a port, so ``scan_en`` keeps its own timing.
     - sign-off ``slack`` and ``exceptions`` in shift, with the scan enable paths to
       chain 7 in runs/worst-paths.rst
   * - S2
     - The crossings from clk_core to clk_reg cannot take the value launched at a capture
       edge, since the edge reaches their clk_reg ends about 2 ns before it launches
       anything in clk_core, yet the plan had them masked with hold untimed.
     - minor
     - In shift the acknowledge and read data crossings keep their hold checks, and only
       the 349 clk_core ends of the other two are treated as unknown after a capture.
     - sign-off ``slack`` hold in shift at both corners
   * - S3
     - The plan gave the stream and register port budgets in func only, which would leave
       the functional ports unconstrained in shift.
     - minor
     - The plan states what the constraints do: those budgets stand in both modes.
     - sign-off ``sdc`` and ``constrained`` in shift, and ``make check-handoff-sdc``
   * - S4
     - An 8-bit field built from spares spreads over eight clusters, so its load enable
       runs about 1,050 um to eight mux selects. From a nand2_1 that costs about 1 ns, and
       with one more decode level the plan's own 1.26 ns slack was exceeded.
     - serious
     - The spacing is derived for such a field: a buf_2 of the block drives the load
       enable, the slack is that of the staging registers (2.28 ns), and the read back
       takes one level in front of the read data register (1.26 ns). Wider fields need a
       buffer tree of their own.
     - the plan's Spare cells derivation with the slacks of whole-4; the floorplan check's
       ``spares`` rule bounds the distance to a cluster at 200 um
   * - S5
     - The ``scan_en`` and reset trees gave every leaf exactly eight pins, the fanout limit,
       so a spare flop taken into use could not join them without breaking it.
     - minor
     - Their leaves take seven pins.
     - the placement log's tree lines, and sign-off ``electrical``
   * - S6
     - The plan said every point lies within one pitch of a cluster, but the centred grid
       leaves 112 um and 96 um at the edges and some points move or go.
     - minor
     - The plan states the measured distance (every design cell within 183 um, 99% within
       139 um) and derives the cost of a level from it.
     - the floorplan check's ``spares`` rule
   * - S7
     - The spares have open outputs and serve no function, against the rule that every
       cell serves the function.
     - minor
     - The plan states their reason: changes to the chip in its metal layers once its base
       layers are fixed, where no cell can be added.
     - the plan (Spare cells)
   * - K1
     - A gate copy across the column from its enable logic lengthens the enable by up to
       about 1,000 um of route, and nothing checked the clock gating setup of the copy or
       of its gate, whose enable net gained a load.
     - serious
     - The gating check is an ordinary setup check on the gate's enable pin, which the
       repair of the tree stage and the routed ECO repair in both modes at both corners.
       The stage reports the enable slack of each copy and its gate after the split.
     - the placement log's enable slack lines; sign-off ``timing`` in whole-7
   * - K2
     - A copy's test enable joins its gate's ``scan_en`` leaf, so two copies on one leaf of
       seven would give nine pins.
     - serious
     - No change needed: the ``scan_en`` and reset trees are rebuilt from their pins by
       location after the split, seven pins a leaf, so each copy and moved register joins
       a leaf on its own side. The plan now says so.
     - the placement log's tree lines; sign-off ``electrical`` in whole-7
   * - K3
     - The move rule could take a port register from its edge, a memory pin register from
       its macro or one stage of a synchronizer from its partner.
     - serious
     - Those registers never move: they go to a gate copy.
     - the placement log of cs-3 and later runs (the sample stream registers stay)
   * - K4
     - The move cost missed the route round the column, the other loads of the moved
       register's input nets and the skew that the ideal clocks of placement leave out.
     - serious
     - The cost is taken on the routed length (straight run plus detour) at 1.7 ps/um for
       each data net, which bounds the reviewer's 0.83 ps/um from above, the slack is the
       worst over the register and the drivers of its inputs, and the margin is 1.2 ns
       (0.91 ns plus the 0.30 ns skew budget).
     - the placement log of cs-3 and later runs
   * - K5
     - The side rule would fail in CI if the copies were made after the layout that CI
       checks.
     - none
     - No fault: the split runs inside placement, ahead of the placed layout and netlist
       that CI checks and proves.
     - ``make ci-flow`` and the equivalence check in CI
   * - K6
     - A repeater added after the tree was evened out would leave its subtree late.
     - serious
     - No change needed: the moves, copy taps and repeaters all come before the tree is
       evened out, and the memory pins join after it. The plan now gives the order.
     - ``make check-clock-tree`` in whole-7
   * - K7
     - A copy whose registers' mean arrival lies within 0.1 ns of its gate's can still
       spread the registers over the fast budget.
     - serious
     - The copy's offset is judged at both corners against a third of each budget (0.1 ns
       slow, 0.05 ns fast), and the spread over every register is held by the tree report
       at both corners.
     - the tree log's copy lines; ``make check-clock-tree`` in whole-7
   * - K8
     - A copy could be moved to a tap across a macro or to a leaf that already has eight
       loads.
     - serious
     - A new tap must not lie across a macro from the copy, and must keep at most seven
       loads, leaving a place for a spare flop.
     - ``make check-clock-detours``
   * - K9
     - A gate whose loads all lie across a macro would be left driving nothing.
     - minor
     - Such a gate moves to its loads instead of being copied.
     - the placement log
   * - K10
     - The rule looked at north-south runs alone, and missed a wire round a chip buffer
       macro near the north or south edge.
     - minor
     - The rule takes east-west runs by the nearest open row as well, and a macro within
       25 um of the core edge closes the strip beside it in both directions.
     - the floorplan check's ``clock-detours`` rule and its bad case
   * - K11
     - The plan spoke of one clock gate per unit enable, so the copies and how equivalence
       sees them were missing from the integration notes.
     - minor
     - The plan and the integration notes name the copies (``_side_N``). The equivalence
       check proves the layout netlist, copies included, against the RTL.
     - ``make eq-final`` in whole-7
   * - K12
     - A spare flop taken into use could take its clock from a free leaf across a macro,
       which a metal-only change can't repair.
     - minor
     - The metal-only procedure in the integration notes takes the clock from a leaf on
       the flop's own side, and the ``clock-detours`` rule checks the changed layout.
     - the floorplan check's ``clock-detours`` rule on the changed layout
   * - E1
     - The stage's list of rerouted nets held 106 nets, but 115 nets differ in their wires
       between the two layouts. The detailed router also took up nine nets that the change
       did not touch, two clock nets among them (``clknet_0__01105_``,
       ``clknet_leaf_37__00645_``).
     - minor
     - The stage's list is named for what it is, the nets whose pins changed. The bound
       is judged on sign-off's own ``nets_rerouted``, which compares every wire, and the
       clock tree is measured again on the changed layout.
     - sign-off's ``frozen`` and ``goals``; ``make check-clock-tree`` on the changed layout
   * - E2
     - The interface document still said that every error adds one, that a second write
       has no effect, that every register but ``ID`` resets to 0, and called the access RC,
       which reads as clear on read.
     - minor
     - The counting stops at 0xFFFF, a second write to ``FRAMING_ERRORS`` is named as the
       one exception to idempotent writes, ``REVISION`` keeps its value through a reset,
       and the access is WC.
     - the patched bench (``+test=framing,error_count,error_clear``)
   * - E3
     - The plan listed the counter, ``copy_start`` and ``framing_error`` as the registers
       that differ, and missed ``window_end``, which the fill gate clocks in the same way.
       The cone run stops at its first refuted output and left other points undecided.
     - minor
     - The plan lists ``window_end`` and says that the cone run is a first refutation with
       its diagnosis, not a complete list. The final proof of the changed netlist against
       the patched RTL covers every point.
     - ``make eco1-eq-final``
   * - E4
     - The plan's timing put ``perform`` 5.1 ns after the clock edge, where that figure
       includes 2.5 ns of clock latency, and placed the ``REVISION`` mux at the mean of its
       inputs, about 400 um from ``read_data[0]`` on the old read path, which then took
       0.70 ns more on every read of bit 0.
     - minor
     - The plan's timing is restated from the changed layout. A gate on an existing path
       now goes beside its load.
     - ``make eco1-timing``; sign-off's ``slack``
   * - F1
     - The section placed the ``smp_valid`` path in channel A. The port buffer and the two
       enable gates lay in channel B, so the port net (1,987 um) and the enable (2,086 um)
       ran round the inner end of the frame buffer column, and the gate copy's enable had
       1.03 ns less than a register's input, not 0.91 ns. Buffering alone cannot remove
       the detour, and ``smp_valid`` is not registered at the boundary.
     - serious
     - The section gives the routed lengths and the three groups of loads, tries the fill
       unit's logic beside the west pins first and repair at the new target second, and
       names the RTL change (a boundary register on ``smp_valid``) if the class stays
       short. Port budgets names the two ports that feed clock gate enables.
     - the grade's placed timing and routed sign-off ``slack``
   * - F2
     - The slow skew budget was set as half the closest path's setup slack (0.60 ns at
       8.68 ns). At 8.0 ns the same rule gives 0.05 ns, while the section called the
       budgets independent of the period.
     - serious
     - The grade keeps 0.30 ns and 0.15 ns as targets, and its closest paths are closed
       with the tree's real arrivals in the repair after the tree, the routed ECO stage
       and sign-off.
     - sign-off's ``slack`` at 8.0 ns; ``make fast-check-clock-tree``
   * - F3
     - The table left out the reset recovery from the synchronizer (+3.642 ns at 8.0 ns)
       and the shift mode bounds, which also shrink (reset through the test bypass
       +3.168 ns), and its hold row mixed the slow and fast corners.
     - minor
     - Rows added, and hold is the fast corner's in both columns.
     - sign-off's ``slack`` in both modes
   * - F4
     - The spare-cell pitch was set from the slack at 8.68 ns. At 8.0 ns a new read-back
       field through the register file's read mux with one spare level 183 um away would
       miss by about 0.04 ns on release 1.3's figures.
     - minor
     - None in the layout, since the grade keeps release 1.2's spare plan. Measured on the
       grade, the register file's read paths keep +1.54 ns at 8.0 ns, more than release
       1.3's +1.05 ns at 8.68 ns, which the plan and the integration notes state.
     - fast-6, sign-off's timing by class (run record of the grade)
   * - F5
     - Nothing held the grade's power bound of 20.58 mW.
     - minor
     - A goal on ``power_mw`` in the grade's sign-off configuration.
     - sign-off's ``goals``
   * - F6
     - The bench sends a beat every 30 cycles, which at 8.0 ns is 8.5% faster than the
       decimator's 3.84 Mbeat/s, so the workload's activity is that of a stream that the
       decimator cannot send.
     - minor
     - Release 1.4 kept the released bench, so its 19.773 mW erred high. Release 1.5 spaces
       every full-rate beat from the run's period (32.55 cycles on average at 8.0 ns). On the
       grade's layout the workload then gives 19.090 mW, and the search still takes 52,571
       cycles.
     - sign-off's ``power`` and ``bench`` (f6-rec)
   * - B1
     - A write cut by a register port reset is applied up to four core cycles after R0 from
       the port's held address and data, which load whenever the port is idle and
       ``reg_req`` is high. A read of ``CODE5`` raised during the reset with ``reg_wdata`` =
       0xBAD5 made the cut ``THRESHOLD`` write land as 0xBAD5 in ``CODE5``.
     - serious
     - Release 1.5 forbade it in the interface: ``reg_req`` must not rise while
       ``rst_reg_n`` is low, and a request raised as the reset ends starts at the third
       clk_reg edge at the earliest; its bench fails on its own if it raises a request
       during the reset. Release 1.7 fixes it in the metal layers of releases 1.3 and 1.6
       (the held registers load only out of reset, ``REVISION`` reads 2); the 1.4 grade
       and releases 1.0 to 1.2 keep it.
     - ``reg_reset``, ``resets``, ``cut_write`` (bench self-check, releases 1.3 to 1.6);
       ``cut_request``, ``cut_crossing``, ``reset_raise``, ``reset_length``, ``revision``
       (release 1.7)
   * - B2
     - The interface said that the core drops an access whose request falls before it is
       performed, but a write cut after the first clk_core edge after R0 is performed
       whole at the third, and one cut before it is dropped. ``cut_write`` accepted either
       value, so it checked neither.
     - serious
     - The rule is now the synchronizer's: dropped if the reset falls before the first
       clk_core edge after R0, performed whole at the third otherwise, either within
       0.5 ns of that edge. The bench models the cut access so, and ``cut_write`` checks
       the exact value, with a third cut 0.3 ns after R0 that keeps the old value.
     - ``cut_write``, ``reg_reset``, ``resets``
   * - B3
     - "A core reset clears the capture" reads either as a captured pair of zeros or as no
       capture, and ``pair_capture`` expects the second.
     - minor
     - The interface says that a core reset discards the capture, so the next ``CUBE_Q``
       read reads the macro.
     - ``pair_capture``
   * - B4
     - The release edges of the resets were given for a reset that rises "clear of an
       edge", with no figure, and in test mode with no condition at all, while the
       bypassed resets are only bounded in delay.
     - minor
     - A release window at the pins of 1.0 ns after and before a rising edge in functional
       mode, and in test mode a reset moved only with both clocks stopped, with the edges
       counted from the restart. The bench checks that its own releases fall in the window.
     - ``reset_edges``, ``test_mode``
   * - B5
     - The integration notes hold both resets high in test mode, and sign-off's crossing
       reason has the tester move them only with the clocks stopped, while ``test_mode``
       pulsed them with both clocks running.
     - minor
     - ``test_mode`` stops both clocks before it moves a reset, and the interface and the
       integration notes say the same.
     - ``test_mode``
   * - B6
     - The plan and the integration notes still gave a beat every 30 cycles.
     - minor
     - Both give the decimator's 3.84 Mbeat/s, 30 cycles at 8.68 ns and 32.55 on average
       at 8.0 ns.
     - ``workload``
   * - D1
     - The channel fill left out the pin register regions, which no other cell enters. Without
       them a channel of the derivative keeps 120,270 um2, and release 1.3's other cells
       would fill the cube channels to 74% and 81%, above the placement density, with only
       the mouth blockages at 40% to spill into.
     - serious
     - The regions' depth is a setting, ``PIN_REGION_ROWS``, ten rows unless set, and six in
       the derivative (62% full), which gives each channel 30 um back. The plan counts the
       channels without the regions and sends cube channel B's surplus below the mouth
       blockage.
     - small-1 placement and global route, area per channel
   * - D2
     - Channel A is 265.14 um (631 tracks), not 265.6 um, because the lower pair snaps to
       whole rows.
     - minor
     - Figures corrected.
     - the floorplan's column channel line, small-1
   * - D3
     - The spare grid gives 84 clusters, not about 90, and the farthest row point lies about
       191 um from a cluster against the check's 200 um.
     - minor
     - The plan gives 84 clusters (1.97%) and the thin reach margin.
     - ``make small-check-floorplan``, spares rule
   * - D4
     - The east edge has 153 pins, not 152.
     - minor
     - Count corrected; they fit 269 places.
     - ``make small-check-floorplan``, ports rule
   * - D5
     - The ``smp_valid`` row gave the grade's gate copies as the cure, where the grade's placement
       at 8.0 ns had moved the port buffer instead, so at 8.68 ns the wire may again run
       round the column's inner end.
     - minor
     - The row states the risk, and the port buffer's place is read at the first placement.
     - small-1 worst paths by class
   * - D6
     - The IR-drop reasoning counted the straps' length, which sign-off's ideal source on every
       strap leaves out. The drop grows with power per area of rows, to about 0.06%.
     - minor
     - Sentence corrected.
     - sign-off's IR check on the derivative
   * - D7
     - ``PNR_ROUTED_CLOCK`` is read by the project's make, not by the flow, so the variant file
       could not hold it as the plan said.
     - minor
     - The plan says that the level's make line sets it.
     - the derivative's routed clock log
   * - H1
     - The patch finder drew every bus from 64-bit words, so bits 64 to 127 of
       ``staging_codes`` and ``active_codes`` (``CODE4`` to ``CODE7``, bit 0 of ``CODE5``
       among them) were 0 in all of its draws. A realization that dropped their read-back
       would have passed every check of the finder, and only the equivalence proof would
       have caught it. The first patches of both parts were indeed wrong at ``read_data[1]``
       in the same way, and the proof caught them.
     - minor
     - A bus is drawn in words of 64 bits, each bus takes the draw's modes in an order of its
       own, a register bit that every draw holds at one value stops the finder, and the
       finder looks for differing registers in five draws of 16,384 values. A bad case ties one
       read-back input of ``CODE5`` bit 0 low, and the finder must list ``read_data[0]``.
     - ``make eco-patch-case``; ``eco2-eq-final``, ``small_eco1-eq-final``
   * - H2
     - The plan's section still gave the first form of the patch logic (one gate, judged on
       a second and a third draw), enable gates 30 to 110 um from their loads against up
       to 146 um on release 1.3, about 0.5 ns on the enable path against 0.63 ns on
       ``hold_data[12]``, and only release 1.6's first patch as wrong.
     - minor
     - The section was written again from the final patches, tables and reports.
     - ``make eco2``, ``make small_eco1`` (assignment tables and new paths' reports)
   * - H3
     - Both new sign-off configurations cited the plan by file name.
     - minor
     - Cited by title and section.
     - review of the configurations
   * - P1
     - The port's request to the core stayed high until ``reg_req`` fell, and a core reset
       clears the core's request synchronizer and acknowledge but no clk_reg state (C2).
       With ``reg_req`` held after ``reg_ack`` across a core reset, the core performed the
       acknowledged access again after the reset. Its second acknowledge reached the port
       after it had taken the next access: a read of ``BIN3`` raised as ``reg_ack`` fell,
       after a read of ``ID`` held across a 73 ns reset, was acknowledged with the ``ID``
       value before the core performed it. The second perform of a held write took the
       next access's address and data, so a read of ``BIN3`` with ``reg_wdata`` =
       0x26EE_B32A wrote 0x2A into it. A ``THRESHOLD`` write acknowledged before a reset
       stood after it. C2 and R4 had taken the port to be idle only once the synchronized
       acknowledge was low, and after a core reset it was low with a second one to come.
     - serious
     - The port withdraws its request at the edge at which ``reg_ack`` rises, so an
       acknowledged access leaves nothing to perform after a core reset, and the core's
       acknowledge falls behind the request while ``reg_ack`` stays high. The core reset
       still clears no clk_reg state. Release 1.7 fixes it in the metal layers of releases
       1.3 and 1.6, with three more spares each; releases 1.0 to 1.6 and the 1.4 grade keep
       it, and there ``reg_req`` must fall at least one clk_reg cycle before a core reset
       ends once ``reg_ack`` is high.
     - ``held_request`` (release 1.7), with ``make p1-bench-mutants``; ``eco2-eq-final``,
       ``small_eco1-eq-final``
   * - A1
     - A cube read that reads a macro is acknowledged at the second clk_core edge after it
       is served, and its read data loads one edge later, when the served flag ``served_q``
       is set. The core reset cleared that flag. With the cube valid and the engine idle, a
       read of ``ID`` and then of ``CUBE_I`` of entry 1501, and ``rst_core_n`` falling 2.5 ns
       after the clk_reg edge that took the acknowledge and 3.0 ns before the load edge,
       gave ``reg_ack`` in the reset with 0x4752_4C54, the ``ID`` value, in place of the
       entry's 0x0000_3A6A. A reset swept over that clk_core cycle hit it in every run, at
       8.68 ns and 13.02 ns. The acknowledge synchronizer has no reset (C2), so the
       acknowledge was already on its way.
     - serious
     - ``served_q`` has no reset, so the read data loads once the acknowledge has risen,
       whether or not a core reset follows. The acknowledge edge and the core reset outcome
       are as before. Release 1.8 fixes it in the metal layers of releases 1.3 and 1.6 by
       moving the flag's reset pin to a tie-high net; releases 1.0 to 1.7, the 1.4 grade and
       every sky130 reference before release 1.8's keep it.
     - ``cut_read`` (release 1.8), with ``make a1-bench-mutants``; ``eco2-eq-final``,
       ``small_eco1-eq-final``
