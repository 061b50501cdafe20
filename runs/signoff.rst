Sign-off runs
=============

whole-1
-------

The first whole run (``make signoff``, layout of commit 92c1624) failed on the written
final netlist, which Yosys could not read::

    ERROR: Cannot add cell `\memory_clock_0' because a signal with the same name was
    already created at final.v:45957

The memory clock hook and the scan enable tree named each buffer after the net it drives
(740 such pairs), which the netlist can hold in the database but not in Verilog. Every
check that reads that netlist stopped (gatesim on the final netlist, equiv, rtl,
structure, crossings, power, ir), and ``parasitics`` counted 779 nets as without
parasitics. ``mutants`` failed only on a pending row that no longer covered a failure, and
``record`` on the missing runs/signoff.csv. Everything else passed on that layout::

    PASS  bench (12 of 12), coverage, size, placement, macros, grid, routing, antenna
    PASS  drc, lvs
    PASS  corners, slack, clocks, electrical, sdc, constrained, exceptions, goals

Fix: buffers take a ``_buffer`` suffix (commit a56be22). The layout was rebuilt from the
placement stage.

subset-2
--------

``--only logic,timing,layout,gatesim,project --record`` on the rebuilt layout. Every check
passed but two:

* ``crossings``: 5,422 crossings with no entry, since the configuration listed none.
  Commit eeb7b1d lists the request and acknowledge synchronizers, the held access and
  read data as qualified by them, and both resets in func mode. ``--only crossings``
  then passed 7 of 7.
* ``goals``: the subset did not run the bench, so ``bench_search_cycles`` was not
  measured. whole-1 measured it at 52,571.

================  ===============  ===============
Figure            whole-1          subset-2
================  ===============  ===============
setup slack       +0.655 ns        +0.655 ns
hold slack        +0.031 ns        +0.030 ns
clock skew        0.85 ns          0.85 ns
port skew         0.144 ns         0.144 ns
power             not measured     25.3 mW
IR drop           not measured     0.117%
router markers    0                0
DRC, LVS          pass             not run
================  ===============  ===============

After subset-2 the project's own checks were run on the final netlist: the four-state
reset check, the scan shift through all eight chains, the port equivalence against the
sky130 reference (134 beats identical, 52,571 cycles each), the one-source check and the
SRAM clock advance (1.219 ns slow, 0.545 ns fast). All pass.

decks-3
-------

``--only drc,lvs`` on the final layout. LVS passed 11 of 11 items, with the kit's SRAMs
as black boxes. DRC had not finished when the run was recorded: its first rule sets
reported no marker, and whole-1 passed DRC on the layout before the rename. A whole run
that gives one verdict on the final layout is still to come. The IR drop is fed over all 49
TopMetal1 pin shapes of each rail as ideal sources, as the chip's bumps are not known.

whole-2
-------

``make signoff`` from a clean checkout of commit b01cbe7 in a build folder of its own,
the frozen layout of route-12 rebuilt from the committed files. Sign-off gave::

    SIGNOFF FAIL grillet (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_search_cycles

Every other check passed, DRC (3,846 s, with the kit's extra rules) and LVS among them.
The record failed because subset-2 wrote runs/signoff.csv without the bench, so the
search cycles were missing from it. Of the project's own checks, the four-state reset
check, the scan shift and the one-source check passed, and the port check failed at once
because ``make signoff`` did not build the sky130 reference that it reads; its bad case
failed for the same reason. The SRAM clock advance and its bad case passed.

Fix: ``make signoff`` now builds the reference first, and the record is written with
``--record`` on the closed layout before the closing run.

==================  ===============
Figure              whole-2
==================  ===============
setup slack         +0.655 ns
hold slack          +0.030 ns (fast, scan_in[0] into chain 0)
clock skew          0.85 ns
power               25.3 mW
search cycles       52,571
synthesized cells   54,494
DRC, LVS            pass, pass
==================  ===============

whole-3
-------

``signoff run signoff/grillet.toml --record`` on the closed layout (commit 28aeb33: pin
register regions, report ports at cube channel B, reset trees, the clock tree's macro
crossings moved, a fresh global route after the repairs and the routed ECO stage). It gave::

    SIGNOFF PASS grillet: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable on the run that writes runs/signoff.csv. DRC passed in 3,673 s
with the kit's extra rules, LVS in 1,362 s. The project's own checks on the same layout
passed: the four-state reset check, the scan shift (chains 0 to 6 of 833 or 834 flops,
chain 7 of 87), the port equivalence (134 beats identical, 52,571 cycles each, against the
sky130 reference of 28,408 cells rebuilt at the present RTL), the one-source check, the
SRAM clock advance (worst 1.085 ns slow, 0.473 ns fast) and its bad case, the clock tree
report at both corners (``clock-tree.rst``) and its bad case, and the survivor proofs with
their bad mutants.

==================  ===============  ===============
Figure              whole-2          whole-3
==================  ===============  ===============
setup slack         +0.655 ns        +0.916 ns (shift, reset recovery); func +1.089 ns
hold slack          +0.030 ns        +0.134 ns (fast)
clock skew          0.85 ns          0.248 ns
port skew           0.144 ns         0.058 ns
power               25.3 mW          25.9 mW
IR drop             0.117%           0.098% (1.17 mV)
placed cells        61,931           62,416
utilization         59.9%            60.0%
wire length         4.30 m           4.18 m
mutants             27/30, 18/20     27/30, 17/20
coverage            98.5%, 97.2%     98.5%, 97.2%
DRC, LVS            pass, pass       pass, pass
==================  ===============  ===============

Mutant 90 survived in the control draw this time, where whole-1 had set it aside; it is
listed with its argument in tb/README.rst. The worst paths are in ``worst-paths.rst``.

whole-4
-------

``signoff run signoff/grillet.toml --record`` on the gated layout (commit e16d781: 925 bank
clock gates with their test enables on ``scan_en``, and the tree built with no skew on
purpose; ``clock-gating.rst``). It gave::

    SIGNOFF PASS grillet: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

DRC passed in 3,668 s with the kit's extra rules, LVS in 1,273 s. The ``rtl`` check notes
that 611 of 20,755 compare points rest on 20,000 random cycles (u_cancel.high_i and more),
so it is not a full proof; ``make eq-final`` proved the same final netlist equal to the RTL
(EQUIVALENT, with the gating hints). The project's own checks on this layout passed: the
four-state reset check on the synthesized and final netlists, the scan shift through all
eight chains (833 or 834 flops, and 87 on clk_reg) with the 925 inferred gates opened by
``scan_en``, and its new bad case with their test enables tied low (7 chains fail), the port
equivalence against the gated sky130 reference (134 beats identical, 52,571 cycles each),
the one-source check, the SRAM clock advance (worst 1.163 ns slow, 0.508 ns fast), the clock
tree report (0.244 ns slow, 0.126 ns fast) and the survivor proofs, each with its bad case.

=================  ================  ======================
Figure             whole-3 (1.0)     whole-4
=================  ================  ======================
setup slack        +0.916 ns         +0.620 ns (func, slow)
hold slack         +0.134 ns         +0.134 ns (fast)
clock skew         0.248 ns          0.242 ns
port skew          0.058 ns          0.092 ns
power              25.9 mW           18.9 mW
IR drop            0.098% (1.17 mV)  0.065% (0.78 mV)
synthesized cells  54,494            43,808
placed cells       62,416            52,744
cell area          0.896 mm2         0.843 mm2
utilization        60.0%             58.6%
wire length        4.18 m            3.84 m
mutants            27/30, 17/20      27/30, 18/20
coverage           98.5%, 97.2%      98.5%, 97.2%
DRC, LVS           pass, pass        pass, pass
=================  ================  ======================

The survivors are 3, 15 and 18 over all modules and 109 and 110 in control logic; mutant 90
was caught this time. The worst paths are in ``worst-paths.rst``.

whole-5
-------

``signoff run --record`` on the first layout with spare cells and ``scan_en`` timed in
shift (commit c8c7854) failed on crossings in shift alone (``scan-enable.rst``)::

    fail unlisted/shift: 836 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to
         u_report.tag_valid[2] (clk_core), rst_reg_n (asynchronous) to u_reg_reset.stage (clk_reg)
    SIGNOFF FAIL grillet (not signed off): 28 passed; failed: crossings

Every other check passed with the spares in, equiv, rtl, gatesim and lvs among them. The
run drew 19.294 mW, and its tree had a skew of 0.539 ns by sign-off's figure
(``clock-tree-spares.rst``). Fix: a shift-only crossing entry for the bypassed resets, and
the clock tree work of ``clock-tree-spares.rst``. ``--only crossings`` then passed.

whole-6
-------

``signoff run --record`` on the layout of commit 09725bf (spare cells, ``scan_en`` timed in
shift, tree of buffers evened out) gave ``SIGNOFF PASS grillet: 29 passed``. ``make
eq-final`` proved the final netlist equal to the RTL (EQUIVALENT), and of the project's own
checks all passed but the clock tree report, which stays open: the floorplan check with the
spare rule, the four-state reset check, the scan shift through all eight chains with the
112 spare flops left out, the port equivalence (134 beats identical, 52,571 cycles), the
one-source check, the SRAM clock advance (worst 1.277 ns slow, 0.555 ns fast), the survivor
proofs, the power breakdown, ``make handoff`` and every bad case::

    slow  FAIL clk_core  all registers   5835   2.676   2.793   3.000   0.323
    fast  FAIL clk_core  all registers   5835   1.154   1.221   1.324   0.170

=====================  ======================  ======================
Figure                 whole-4 (1.1)           whole-6
=====================  ======================  ======================
setup slack            +0.620 ns (func, slow)  +1.056 ns (func, slow)
hold slack             +0.134 ns (fast)        +0.130 ns (fast)
scan enable, shift     not timed               +20.160 ns setup, +0.215 ns hold
clock skew (sign-off)  0.242 ns                0.324 ns
port skew              0.092 ns                0.209 ns
power                  18.946 mW               19.026 mW
IR drop                0.065% (0.78 mV)        0.055% (0.66 mV)
synthesized cells      43,808                  43,808
placed cells           52,744                  54,892 (1,792 spare)
cell area              0.843 mm2               0.861 mm2 (0.022 spare)
utilization            58.6%                   59.1%
wire length            3.84 m                  3.81 m
mutants                27/30, 18/20            27/30, 18/20
coverage               98.5%, 97.2%            98.5%, 97.2%
DRC, LVS               pass, pass              pass, pass
=====================  ======================  ======================

rec7
----

``signoff run --only timing,layout,size --record`` on the cs-6 layout (``clock-sides.rst``)
renewed the record before the release commit, since setup, power, cell area and wire
length had moved by more than 2% since whole-6. All 16 checks it ran passed::

    figures: synth_cells=43808 ... cell_area_um2=8.5622e+05 wire_length_um=3.8276e+06
    power_mw=18.409 period_ns=8.68 setup_slack_ns=0.54365 hold_slack_ns=0.13547
    timed_endpoints=36655 exceptions=12 excepted_endpoints=3179 max_delays_ns=8.68

whole-7
-------

``signoff run --record`` on the layout of commit e16bde2 (the clock tree by side of the
macro columns, cs-6) gave ``SIGNOFF PASS grillet: 29 passed`` and wrote the same record as
rec7. DRC took 5,142 s with the kit's extra rules. ``make eq-final`` proved the final
netlist equal to the RTL (EQUIVALENT), with the four gate copies in it. The project's own
checks, run after it in the same checkout: the power breakdown (18.287 mW) and its bad
activity files, the one-source check, the four-state reset check on the synthesized and
the final netlist, the scan shift through all eight chains with the 112 spare flops left
out, the clock tree report (0.253 ns slow, 0.133 ns fast over 5,835 registers) and its
placed case, and the survivor proofs of mutants 3 and 109 with their bad mutants all
passed.

Two failed, and neither was a fault of the layout:

- The port check (``check-port``) and its crash case found no sky130 reference netlist,
  since these checks were started by hand without ``make ref``, which ``make signoff``
  runs first. The reference was built afterwards and the two checks were run again (see
  below).
- The SRAM clock advance check read 0.701 ns slow and 0.301 ns fast, under its limits of
  0.9 and 0.35 ns::

      slow  worst advance 0.701 ns against 0.90 ns, 8 of 12 pins under the limit, wires extracted
      fast  worst advance 0.301 ns against 0.35 ns, 6 of 12 pins under the limit, wires extracted

  The clock tree report put the registers of the same layout at 2.24 to 2.49 ns and sign-off
  at 2.355 ns on the mean, where the advance check had about 1.47 ns at the flops that
  drive the cube macros. The check extracted the wires but never read them into timing,
  so it timed the clock trees with cells alone; whole-6 and earlier passed it only because
  their delay chains were longer. With the extraction written and read back, as the clock
  tree report does (commit 1252a31), it reads 1.285 ns slow and 0.504 ns fast, and its
  placed case still fails (0.042 ns fast).

=====================  ========================  ========================
Figure                 whole-6                   whole-7
=====================  ========================  ========================
setup slack            +1.056 ns (func, slow)    +0.544 ns (func, slow)
hold slack             +0.130 ns (fast)          +0.135 ns (fast)
scan enable, shift     +20.160 ns, +0.215 ns     +24.606 ns, +0.399 ns
clock skew (sign-off)  0.324 ns                  0.250 ns
clock tree report      0.323 ns, 0.170 ns        0.253 ns, 0.133 ns
port skew              0.209 ns                  0.130 ns
power                  19.026 mW                 18.409 mW
IR drop                0.055% (0.66 mV)          0.043% (0.51 mV)
synthesized cells      43,808                    43,808
placed cells           54,892 (1,792 spare)      54,797 (1,792 spare)
cell area              0.861 mm2 (0.022 spare)   0.856 mm2 (0.022 spare)
utilization            59.1%                     59.0%
wire length            3.81 m                    3.83 m
mutants                27/30, 18/20              27/30, 17/20
coverage               98.5%, 97.2%              98.5%, 97.2%
DRC, LVS               pass, pass                pass, pass
=====================  ========================  ========================

The worst setup path is now the enable of the fill gate's copy from ``smp_valid``
(+0.544 ns), which review finding K1 foresaw; the worst register to register path is
+0.783 ns. Mutant 90 survived in the control draw, as in whole-3 (tb/README.rst). The worst
paths are in ``worst-paths.rst``.
