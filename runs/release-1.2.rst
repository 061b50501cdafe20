Release 1.2
===========

Release 1.2 of ``grillet`` is commit 7a0f156. It adds spare cells for metal-only changes
to release 1.1 (``spare-cells.rst``), times the scan enable and the capture cycle in shift
mode (``scan-enable.rst``), and builds the clk_core tree by side of the macro columns
(``clock-sides.rst``), in the outline, floorplan and pins of release 1.1. Its layout is that
of whole-7 (``signoff.rst``), and of cs-6 before it.

What ran
--------

The release was first taken from commit e16bde2, and its own SRAM clock advance check
failed there; the fault was in the check, and 7a0f156 carries the fix. The commits between
e16bde2 and 7a0f156 change the check's script, its make rule, the worst path excerpt's
script and documents, and leave the layout as it was: every clean build below gave the same
final DEF (the same bytes but for the tool's header line), equal to that of whole-7.

Each checkout was a clean clone with an empty build folder, eight layout threads, two at
a time on one machine.

=========  =========  =====================================================================
Checkout   Commit     Steps
=========  =========  =====================================================================
A          e16bde2    ``make signoff``, then ``make handoff``; then, in the same checkout
                      at 7a0f156, ``make check-advance check-advance-case``
B          e16bde2    ``make final``, then ``signoff run signoff/grillet.toml --release``
C          7a0f156    ``make final``, then ``signoff run signoff/grillet.toml --release``
=========  =========  =====================================================================

Verdicts
--------

Checkout C, the release bars on the release commit::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1446 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS grillet: 30 passed; not applicable: frozen, rebuilt, levels, faults
    release rc=0

Checkout B, the same on e16bde2::

    PASS  drc          3 of 3 items passed, 2600 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS grillet: 30 passed; not applicable: frozen, rebuilt, levels, faults
    release rc=0

Checkout A, ``make signoff`` on e16bde2 (the whole run with the kit's extra DRC rules, then
the project's own checks)::

    PASS  drc          3 of 3 items passed, 3915 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS grillet: 30 passed; not applicable: frozen, rebuilt, levels, faults
    slow  worst advance 0.701 ns against 0.90 ns, 8 of 12 pins under the limit, wires extracted
    fast  worst advance 0.301 ns against 0.35 ns, 6 of 12 pins under the limit, wires extracted
    make signoff rc=2

Every other step of ``make signoff`` passed: ``make eq-final`` gave EQUIVALENT; the power
breakdown (18.287 mW) and its two bad activity files; the one-source check; the four-state
reset check on the synthesized and the final netlist; the scan shift through all eight
chains; the port equivalence (134 report beats bit-identical, 52,571 search cycles each);
their planted faults; the clock tree report (0.253 ns slow, 0.133 ns fast) and its placed
case; and the survivor proofs of mutants 3 and 109 with their bad mutants. The advance
check had extracted the wires without reading them into timing (``signoff.rst``, whole-7).
At 7a0f156 in the same checkout, where make built the layout stages again from the changed
make rule and gave the same final DEF, it passed and its placed case failed as it must::

    slow  worst advance 1.285 ns against 0.90 ns, 0 of 12 pins under the limit, wires extracted at slow and read back
    fast  worst advance 0.504 ns against 0.35 ns, 0 of 12 pins under the limit, wires extracted at fast and read back
    sram_clock_advance: the placed layout fails as expected

``make handoff`` exited 0 with every view written and its three view checks passing, each
failing on its bad case: LEF pins against the final DEF and GDS (242 pins), Liberty arcs
within 3.0 ps of the block at every corner, and each mode's SDC with every object matched
and no unconstrained endpoint. The view scripts are the same at both commits.

Main figures
------------

=========================  ==============================  ==============================
Figure                     Release 1.1                     Release 1.2
=========================  ==============================  ==============================
setup slack                +0.620 ns (func)                +0.544 ns (func)
hold slack                 +0.134 ns (fast)                +0.135 ns (fast)
scan enable, shift         not timed                       +24.606 ns setup, +0.399 ns hold
clock skew, port skew      0.242 ns, 0.092 ns              0.250 ns, 0.130 ns
clock tree skew            0.244 ns slow, 0.126 ns fast    0.253 ns slow, 0.133 ns fast
SRAM clock advance         1.163, 0.508 ns (cells only)    1.285, 0.504 ns (with wires)
power                      18.9 mW                         18.4 mW
static IR drop             0.065% (VSS), 0.058% (VDD)      0.043% (0.51 mV), worse rail
search cycles, four pens   52,571                          52,571
synthesized, placed cells  43,808, 52,744                  43,808, 54,797 (1,792 spare)
clock gates                933 (8 unit, 925 bank)          933, and 4 copies by side
standard-cell area         0.843 mm2                       0.856 mm2 (0.022 spare)
utilization                58.6%                           59.0%
die                        2,493.60 x 1,564.92 um          2,493.60 x 1,564.92 um
global route               no edge over                    10 edges over by 11 tracks
DRC, LVS                   pass, pass                      pass, pass
coverage                   98.5% lines, 97.2% branches     98.5% lines, 97.2% branches
mutants                    27 of 30, 18 of 20              27 of 30, 17 of 20
=========================  ==============================  ==============================

What ran and what did not
-------------------------

The release runs (checkouts B and C) did not run the kit's extra DRC rules, which sign-off
leaves out of a release above 10,000 cells; the whole run of checkout A and whole-7 ran
them and passed. Sign-off has no [[fault]], [[rebuilt]] or [[frozen]] entry for this block,
and no hardened level, so those checks were not applicable. Four mutant survivors (15, 18,
90 and 110) are argued and not proved (tb/README.rst). The IR figure feeds the grid over
the block's TopMetal1 pins as ideal sources. Sign-off's ``rtl`` check rests 611 of 20,755
compare points on random cycles; ``make eq-final`` proved the whole final netlist. The
SRAM clocks are not gated, and the power breakdown reads one activity file at the typical
corner.

One target of the plan is missed: the final global route has 10 gcell edges over the
router's adjusted capacity by 11 tracks in all, every one with free tracks, where release
1.1 had none; detailed routing ends with no violation. Three trials reached one edge but
moved the clock tree's spread over its budget (``clock-sides.rst``, Global route of cs-6).
Sign-off does not judge this target. The release 1.1 advance figures above were measured
by the check before its fix, with cells alone.
