Release 1.4
===========

Release 1.4 of ``grillet`` is commit 291be60, the 125 MHz grade of release 1.3 (plan, The
125 MHz grade of release 1.4). It builds release 1.3's patched sources from synthesis to
GDS with the functional core period at 8.0 ns, and keeps release 1.3's outline, pins, pin
shapes, SRAM places and TopMetal1 supply pins. The runs that shaped it are fast-1 to fast-6
(runs/fast-grade.rst), and its sign-off record is fast-rec, on the fast-6 layout.

Release runs
------------

Two clean checkouts, each a sibling of the project's checkout with an empty build folder:

* checkout G, at c5932c2: ``make signoff``, the three levels side by side with every
  project check of each. The commits from c5932c2 to 291be60 change documents, the CI
  rule, the small pictures, a ``-j1`` on the flow's own make, and add the grade's record
  row; none changes a layout, and the grade's final DEF of G and of checkout J are equal
  (MD5 ``c09a3b72``), as are release 1.2's (``04fe18ff``) and release 1.3's
  (``2e03687a``) to the layouts of their own release commits.
* checkout J, at 291be60: ``make fast-final``, ``make fast-handoff`` and
  ``signoff run signoff/grillet_fast.toml --release``.

``make signoff`` in G ran 2 h 17 min and exited 2, from the grade's level alone::

    SIGNOFF PASS grillet: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS grillet_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL grillet_fast (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
            error run: runs/signoff.csv has no row for grillet_fast: run once with --record, and commit it

Every other check of the grade passed there, and so did each of its project checks:
``eq-final`` EQUIVALENT against the patched RTL; the power breakdown (19.648 mW); one
source, xprop, scan through all eight chains and port equivalence (134 report beats
identical with the sky130 reference, 52,571 search cycles), each with its planted faults
failing as expected; the SRAM clock advance (1.364 ns slow, 0.570 ns fast) and the clock
tree (PASS at both corners), each with its placed layout failing as expected; no clk_core
load across a macro on the placed, tree and global route layouts; and the drop-in check
against release 1.3, with its bad case failing::

    check_dropin: note: 240 pins have another status word (PLACED or FIXED) than in the reference
    check_dropin: compared lef: block grillet, size 2493.6 x 1564.92 um, class BLOCK, 242 pins, 338 pin shapes
    check_dropin: compared lef supply: pins VDD, VSS, 98 supply shapes (98 on TopMetal1), equal
    check_dropin: compared def: die area (0 0) (2493.6 1564.92) um, 242 pins, 338 pin shapes, 10 macros (8 RM_IHPSG13_1P_512x64_c2_bm_bist, 2 RM_IHPSG13_2P_256x32_c2_bm_bist)
    check_dropin: all equal
    check_dropin: PASS

The grade's record row was then written by fast-rec (``--only size, bench, placement,
routing, slack, power, sdc, constrained, exceptions --record``) on the same layout in the
project's checkout, and committed as 291be60. Checkout J gave:

* ``make fast-final``: the grade's final DEF equal to G's and to fast-6's (``c09a3b72``).
* ``make fast-handoff``: exit 0. Every view was written, the LEF's 242 pins, size and GDS
  agree with the final DEF, the Liberty of each corner agrees with the block's own timing
  (worst 3.5 ps), each mode's SDC reads cleanly (``clk_core`` at 8.0 ns in ``func``), and
  each bad case fails.
* ``signoff run signoff/grillet_fast.toml --release``, 22 minutes::

    PASS  lvs          11 of 11 items passed, 1313 s
    PASS  drc          3 of 3 items passed, 1314 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS grillet_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

  The kit's extra DRC rules, which the release run leaves out, ran and passed in the
  whole run of checkout G.

Figures
-------

From the grade's sign-off in checkout G (timing on sign-off's extraction, slow corner
for setup, both corners for hold) and the project's checks there, beside release 1.3's
(eco1-whole-2 and the checks of its release runs).

=======================================  ===================  ===================
Figure                                   Release 1.3          Release 1.4
=======================================  ===================  ===================
core period, func                        8.68 ns              8.0 ns
setup, func, slow / typ / fast           +0.542 / +2.257 /    +0.313 / +1.768 /
                                         +3.156 ns            +2.606 ns
setup, shift, slow                       +0.967 ns            +1.271 ns
hold, fast                               +0.135 ns            +0.133 ns
clock and port skew, sign-off            0.254, 0.132 ns      0.214, 0.126 ns
clock latency, slow                      2.357 ns             2.440 ns
power on the workload                    18.413 mW            19.773 mW (bound 20.58)
IR drop                                  0.043%               0.068%
synthesized cells                        43,925               44,325
placed cells                             54,797               54,985
cell area, utilization                   0.856 mm2, 59.0%     0.856 mm2, 59.0%
wire                                     3.841 m              3.861 m
coverage, lines and branches             98.5%, 97.2%         98.5%, 97.2%
mutants, all and control                 27 of 30, 17 of 20   27 of 30, 17 of 20
DRC, router violations                   0, 0                 0, 0
=======================================  ===================  ===================

Power by group (the grade's power breakdown in checkout G, against release 1.3's from
its release runs):

=================================  =========  =========
Group                              1.3 (mW)   1.4 (mW)
=================================  =========  =========
clock network, register tree       3.431      3.428
clock network, delay chain         0.038      0.137
clock network, SRAM clock tree     0.932      1.007
clock network, clock gates         1.083      1.166
register clock pins                4.162      4.494
register data side                 2.966      3.301
hold multiplexers                  0.003      0.004
other combinational logic          4.014      4.308
SRAM macros                        1.664      1.802
total                              18.291     19.648
=================================  =========  =========

Every group but the register tree rises by about the clock ratio (8.68/8.0 = 1.085), and
the delay chain in front of the SRAM clock tree by more, from 0.04 to 0.14 mW. The
register tree stays at 3.43 mW; its cells and wires were not compared with release 1.3's,
so the reason is not known.

Not run, or open
----------------

``make fast-handoff`` in checkout G was stopped when its ``--release`` would have run
without the record row; the hand-off of the grade comes from checkout J. CI (``.ci/run``
with an empty HOME) was run on a clean clone of 331f305, which holds the three-job rule,
and passed in 1,978 s while checkout G's sign-off runs used the machine. On a clean clone
of 4634463, on an idle machine, it passed in 490 s.
