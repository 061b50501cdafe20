Release 1.1
===========

Release 1.1 of ``grillet`` is commit 10d5726. It gates the register banks in the outline,
floorplan and pins of release 1.0 (``clock-gating.rst``). Two clean checkouts of that
commit were built from empty build folders on the same machine at the same time, each with
eight layout threads, and both gave the same final layout (the DEF identical but for its
date line, and identical to that of whole-4).

Checkout A ran ``make signoff`` and then ``make handoff``. Checkout B ran ``make final`` and
then ``signoff run signoff/grillet.toml --release``. The commits after 10d5726 change only
documents, pictures and the tools README.

Verdicts
--------

Checkout B, the release bars::

    PASS  drc          3 of 3 items passed, 1653 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS grillet: 30 passed; not applicable: frozen, rebuilt, levels, faults

Checkout A, ``make signoff`` (the whole run with the kit's extra DRC rules, then the
project's own checks) exited 0::

    PASS  drc          3 of 3 items passed, 4158 s
    SIGNOFF PASS grillet: 30 passed; not applicable: frozen, rebuilt, levels, faults
    make signoff rc=0

The equivalence of the final netlist with the RTL (``make eq-final``) gave EQUIVALENT. The
power breakdown gave 18.824 mW and failed on its two bad activity files. The own checks
all passed, and each bad case failed as it must: the one-source check, the four-state
reset check on the synthesized and the final netlist, the scan shift through all eight
chains, the port equivalence (134 report beats bit-identical, 52,571 search cycles each),
their planted faults (among them the inferred gates with their test enables tied low), the
SRAM clock advance (1.163 ns slow, 0.508 ns fast) and its placed case, the clock tree
report (0.244 ns slow, 0.126 ns fast) and its placed case, and the survivor proofs of
mutants 3 and 109 with their bad mutants. ``make handoff`` then exited 0 with every view
written and its three view checks passing, each failing on its bad case (LEF pins against
the final DEF and GDS, 242 pins; Liberty arcs within 3.0 ps of the block at every corner;
each mode's SDC with no unmatched object and no unconstrained endpoint).

Main figures
------------

=========================  =================================  ============================
Figure                     Release 1.0                        Release 1.1
=========================  =================================  ============================
setup slack                +0.916 ns (shift, reset recovery)  +0.620 ns (func)
hold slack                 +0.134 ns (fast)                   +0.134 ns (fast)
clock skew, port skew      0.248 ns, 0.058 ns                 0.242 ns, 0.092 ns
clock tree skew            0.270 ns slow, 0.103 ns fast       0.244 ns slow, 0.126 ns fast
power                      25.9 mW                            18.9 mW
static IR drop             0.098% (VSS), 0.074% (VDD)         0.065% (VSS), 0.058% (VDD)
search cycles, four pens   52,571                             52,571
synthesized, placed cells  54,494, 62,416                     43,808, 52,744
clock gates                8                                  933 (8 unit, 925 bank)
standard-cell area         0.896 mm2                          0.843 mm2
utilization                60.0%                              58.6%
die                        2,493.60 x 1,564.92 um             2,493.60 x 1,564.92 um
DRC, LVS                   pass, pass                         pass, pass
coverage                   98.5% lines, 97.2% branches        98.5% lines, 97.2% branches
mutants                    27 of 30, 17 of 20                 27 of 30, 18 of 20
=========================  =================================  ============================

What ran and what did not
-------------------------

The release run (checkout B) did not run the kit's extra DRC rules, which sign-off leaves
out of a release above 10,000 cells; the whole run of checkout A and whole-4 ran them and
passed. Sign-off has no [[fault]], [[rebuilt]] or [[frozen]] entry for this block, and no
hardened level, so those checks were not applicable. Three mutant survivors (15, 18 and
110) are argued and not proved (tb/README.rst). The IR figure feeds the grid over the
block's TopMetal1 pins as ideal sources. Sign-off's ``rtl`` check rests 611 of 20,755
compare points on random cycles; ``make eq-final`` proved the whole final netlist. The
SRAM clocks are not gated, and the power breakdown reads one activity file at the typical
corner.
