Release 1.0
===========

Release 1.0 of ``grillet`` is commit 9ee7230. Two clean checkouts of that commit were built
from empty build folders on the same machine at the same time, each with eight layout
threads, and both gave the same final layout (the DEF identical but for its date line, and
identical to that of whole-3).

Checkout A ran ``make signoff`` and then ``make handoff``. Checkout B ran ``make final`` and
then ``signoff run signoff/grillet.toml --release``. The release run went to a checkout of
its own so that both whole sign-off runs fitted in the session; its layout is the same.

Verdicts
--------

Checkout B, the release bars::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS grillet: 30 passed; not applicable: frozen, rebuilt, levels, faults

Checkout A, ``make signoff`` (the whole run with the kit's extra DRC rules, then the
project's own checks) exited 0::

    PASS  drc          3 of 3 items passed, 3299 s
    SIGNOFF PASS grillet: 30 passed; not applicable: frozen, rebuilt, levels, faults
    make signoff rc=0

Its own checks all passed, and each bad case failed as it must: the one-source check, the
four-state reset check on the synthesized and the final netlist, the scan shift through
all eight chains, the port equivalence (134 report beats bit-identical, 52,571 search
cycles each), their planted faults, the SRAM clock advance (1.085 ns slow, 0.473 ns fast)
and its placed case, the clock tree report at both corners and its placed case, and the
survivor proofs of mutants 3 and 109 with their bad mutants. ``make handoff`` then exited 0
with every view written and its three view checks passing, each failing on its bad case
(Liberty arcs within 2.3 ps of the block at every corner).

Main figures
------------

==========================  ===============================================
Figure                      Release 1.0
==========================  ===============================================
setup slack                 +0.916 ns (shift, reset recovery); func +1.089 ns
hold slack                  +0.134 ns (fast)
clock skew, port skew       0.248 ns, 0.058 ns
clock latency               2.65 ns (clk_core, slow)
power                       25.9 mW (typical corner, func, workload run)
static IR drop              0.098% (VSS), 0.074% (VDD)
search cycles, four pens    52,571
synthesized, placed cells   54,494, 62,416
utilization                 60.0%
die                         2,493.60 x 1,564.92 um
DRC, LVS                    pass, pass
coverage                    98.5% lines, 97.2% branches
mutants                     27 of 30, 17 of 20
==========================  ===============================================

What ran and what did not
-------------------------

The release run (checkout B) did not run the kit's extra DRC rules, which sign-off leaves
out of a release above 10,000 cells; the whole run of checkout A and whole-3 ran them and
passed. Sign-off has no [[fault]], [[rebuilt]] or [[frozen]] entry for this block, and no
hardened level, so those checks were not applicable. Four mutant survivors (15, 18, 90 and
110) are argued and not proved (tb/README.rst). The IR figure feeds the grid over the
block's TopMetal1 pins as ideal sources. The views of ``make handoff`` were checked by the
project's own view checks, and were not put through sign-off or the chip's LVS.
