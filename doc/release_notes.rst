Release notes
=============

Each release of ``grillet`` is a commit from which clean checkouts rebuild the layout and
pass sign-off. The parts in production, their figures against the targets, the known
errata and what is open today are given in the README (Targets and results, Releases,
Errata, Closed and open).

Release 1.8
-----------

Release 1.8 fixes erratum A1 in both parts in production, together with B1 and P1, by a
new change of their signal metals and vias alone. It replaces release 1.7 in the same
levels, ``grillet_eco2`` on release 1.3 and ``grillet_small_eco1`` on the derivative of
release 1.6, each on its base's outline, pins, supply pins, cells, places and fill, so a
chip takes it with no change to its floorplan, wiring or budgets. A cube read that the
core has acknowledged before a core reset now returns its entry (A1), and ``REVISION``
reads 3 (interface specification, Revisions). The grade of release 1.4 keeps all three
errata.

The change is release 1.7's with one more patch, ``eco/a1_*.patch``, which takes the
flag ``served_q`` of ``reg_file`` out of the core reset, and the bench run ``cut_read``.
The patch finder maps it on each base as a move of that flag's reset pin to a tie-high
net, and finds the patch of B1 and P1 again from the same bases (plan, Errata B1, P1 and
A1 in the metal layers; runs/erratum-a1.rst). The layouts are built again from the bases'
final databases by the same stage, so release 1.8's masks are a new set for Metal2 to
Metal5 and Via1 to Via4 against either base, and its nets differ from release 1.7's in
the patch of B1 and P1 as well as in A1. The sky130 reference of release 1.8 is built
from the same patched copy (``make eco2-ref``). Release 1.7 stays buildable from
4cfb3b1, and ``tests/mutants/b1_revision.*``, whose line (``REVISION`` at 2) the new
patch changes, runs there.

In the project's checkout at f818654 both levels were laid out again with twelve and
nine spares and 31 and 25 rerouted nets, and passed every project check, the proof of the
final netlist, the masks check, the bench mutants and the hand-off views (``make
eco2-signoff``, ``make small_eco1-signoff``). Their first sign-off runs failed only
``record``, since ``served_q``'s reset pin is no longer an excepted endpoint, and whole
runs with ``--record`` gave ``SIGNOFF PASS grillet_eco2: 30 passed`` and ``SIGNOFF PASS
grillet_small_eco1: 30 passed`` (runs/erratum-a1.rst). With the record committed (b986974), ``signoff run --release`` of both levels in the same
checkout gave ``SIGNOFF PASS grillet_eco2: 31 passed`` and ``SIGNOFF PASS
grillet_small_eco1: 31 passed``. No release run was
made from clean checkouts of the release commit, and ``make signoff`` was not run in one
pass for this release. The figures of both parts are in the README (Release 1.8).

To rebuild it from a clean checkout: ``make signoff`` (all six levels, three at a time,
with every project check), ``make eco2-handoff small_eco1-handoff`` (the views alone) and
``signoff run signoff/grillet_eco2.toml --release`` and ``signoff run
signoff/grillet_small_eco1.toml --release``.

Release 1.7
-----------

Release 1.7 (commit 4cfb3b1) fixes errata B1 and P1 in both parts in production by a
change of their signal metals and vias alone. Release 1.3 becomes level ``grillet_eco2``
and the derivative of release 1.6 ``grillet_small_eco1``; each keeps its base's outline,
pins, supply pins, cells, places and fill, so a chip takes the new part with no change to
its floorplan, wiring or budgets and orders new masks for Metal2 to Metal5 and Via1 to
Via4. The register port takes nothing while it is in reset (B1), an access acknowledged
before a core reset is never performed again (P1), and ``REVISION`` reads 2
(interface specification, Revisions). The grade of release 1.4 keeps both errata.

Both changes are patches (``eco/b1_*.patch``, ``eco/p1_*.patch``) that make applies after
release 1.3's to a copy of the sources in ``build/eco2``, so ``rtl/``, ``tb/`` and every
released database stay as they were. ``scripts/eco_patch.py`` finds the registers whose
next state the patched RTL moves and the spare gates that mend them, and
``flow/ihp/spare_eco.tcl`` connects the nearest free spares by query and routes again: ten
spares and 27 nets on release 1.3, nine spares and 23 nets on the derivative
(runs/erratum-b1.rst and runs/erratum-p1.rst; the plan's section, Errata B1, P1 and A1 in
the metal layers, now gives release 1.8's change). ``signoff/grillet_eco2.toml`` and ``signoff/grillet_small_eco1.toml``
sign them off on the locked limits of the two levels, with ``[frozen]`` on the base's
final DEF and goals that hold every cell count at 0 and the rerouted nets to 40. The
sky130 reference of release 1.7 is built from the same patched copy (``make eco2-ref``),
and the changed parts' port check and hand-off take it. The review of the patch finder
before its signing runs found H1 to H3, and P1 was found by simulation before the release
run (doc/design_review.rst).

To rebuild it from a clean checkout: ``make signoff`` (all six levels, three at a time,
with every project check), ``make eco2-handoff small_eco1-handoff`` (the views alone) and
``signoff run signoff/grillet_eco2.toml --release`` and ``signoff run
signoff/grillet_small_eco1.toml --release``. At 4cfb3b1 ``make small_eco1-layout`` alone
needs ``make small-final`` before it, which ``make signoff`` runs first; commit f91119f
adds that prerequisite.

From clean checkouts of the release commit 4cfb3b1 with empty build folders, ``make
signoff`` (checkout Q) built all six levels, rebuilt the four released final DEFs bit for
bit (04fe18ff, 2e03687a, c09a3b72, 494b06dd) and the changed parts' (c29b380b, 4a0eaf89),
and gave SIGNOFF PASS at five levels before it stopped on a time-out of one planted-fault
proof of release 1.2 under load. That proof and the sixth level, ``grillet_small_eco1``,
ran after it in the same checkout (runs/release-1.7.rst). ``signoff run
signoff/grillet_eco2.toml --release`` and ``signoff run signoff/grillet_small_eco1.toml
--release`` (checkout R) gave ``SIGNOFF PASS grillet_eco2: 31 passed`` and ``SIGNOFF PASS
grillet_small_eco1: 31 passed``. The figures of both parts are in the README (Release
1.7).

Release 1.6
-----------

Release 1.6 (commit 6a0e9a9) is a cost-down derivative of release 1.3 for the
second-source part: the same function, bench and ten macros at 115.2 MHz in a die of
2,493.60 x 1,326.78 um, 84.8% of release 1.3's, with its own outline, west pins, SRAM
places and supply pins. From clean checkouts of its commit, ``make signoff`` gave SIGNOFF
PASS at all four levels with every project check passing, and ``signoff run
signoff/grillet_small.toml --release`` gave ``SIGNOFF PASS grillet_small: 30 passed``
(runs/release-1.6.rst). One target of the plan is missed, as in releases 1.2 and 1.3: the
last global route leaves 9 gcell edges one track over the router's adjusted capacity, with
free tracks on each and clean detailed routing.

Release 1.6 is a cost-down derivative of release 1.3 for the second-source part, which is
priced on die area: release 1.3's function and bench (``rtl/`` with ``eco/rtl.patch``,
``tb/`` with ``eco/tb.patch``) and the same ten macros, built from synthesis to GDS at
8.68 ns in a die of 2,493.60 x 1,326.78 um, 84.8% of release 1.3's. ``clk_reg``, scan
shift and every port budget are as before. It is not a drop-in: its outline, west pins,
SRAM places and supply pins are its own (doc/integration.rst, Cost-down derivative of
release 1.6). It runs as flow variant ``small`` in ``build/small/``, with the same scripts
as the other levels and the settings of ``flow/ihp/small.mk`` that the plan lists with
their reasons (doc/plan.rst, The cost-down derivative of release 1.6), and
``signoff/grillet_small.toml`` signs it off against the locked limits of the derivative,
whose goals hold the die area to 3,316,900 um2 and sign-off's power to release 1.3's
18.413 mW. A review of the plan before the first run found D1 to D7
(doc/design_review.rst), and runs/derivative.rst records the eight runs that decided the
settings.

To rebuild it from a clean checkout: ``make small-final`` (the layout), ``make signoff``
(all four levels side by side, three at a time, with every project check of each; the
derivative's includes its hand-off views and their checks), ``make small-handoff`` (the
views alone) and ``signoff run signoff/grillet_small.toml --release``. The routed layout
and the congestion map of its last global route are runs/grillet_small_routed.png and
runs/grillet_small_congestion.png.

From clean checkouts of the release commit 6a0e9a9 with empty build folders, ``make
signoff`` (checkout N) gave SIGNOFF PASS at all four levels (30, 31, 30 and 30 passed)
with every project check of each passing, the derivative's hand-off views and their checks
among them, and rebuilt the final DEFs of releases 1.2 to 1.4 bit for bit (04fe18ff,
2e03687a, c09a3b72) and the derivative's (494b06dd); ``signoff run
signoff/grillet_small.toml --release`` (checkout O) gave ``SIGNOFF PASS grillet_small: 30
passed`` (runs/release-1.6.rst). The commits after 6a0e9a9 change documents and the
project's pending list only.

.. image:: ../runs/grillet_small_routed.png
   :alt: derivative, routed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (eco1-rec and own checks on the e1167b4 layout)
     - Release 1.6 (small-8 layout 494b06dd: checkout O's ``--release`` and checkout N's
       ``make signoff``, both at 6a0e9a9)
   * - die
     - 2,493.60 x 1,564.92 um, 3,902,285 um2
     - 2,493.60 x 1,326.78 um, 3,308,459 um2 (goal at most 3,316,900)
   * - core
     - 2,473.44 x 1,542.24 um
     - 2,473.44 x 1,304.10 um
   * - channels between facing macros
     - 386 um
     - 265 um
   * - utilization, placed and routed (``check-utilization``)
     - 58.5%, 59.0%
     - 69.1%, 69.8%
   * - cells in the core outside the macros, placed and routed
     - 34.6%, 35.4%
     - 45.6%, 46.9%
   * - cells, synthesized (sign-off's count)
     - 43,925 (the patched RTL; the layout is release 1.2's netlist of 43,808)
     - 43,925
   * - cells, placed with spares (sign-off's count)
     - 54,797
     - 55,570
   * - design cells in the final DEF, and spares
     - 53,005 and 1,792
     - 54,162 and 1,408
   * - standard-cell area, wire length
     - 0.856 mm2, 3.841 m
     - 0.859 mm2, 3.880 m
   * - sign-off
     - SIGNOFF PASS, 31 passed (``--release``)
     - SIGNOFF PASS, 30 passed (``--release``, checkout O; and ``make signoff``, checkout
       N)
   * - setup, func, slow / typ / fast
     - +0.542 / +2.257 / +3.156 ns
     - +0.824 / +2.485 / +3.214 ns
   * - setup, shift, slow
     - +0.967 ns
     - +1.066 ns
   * - hold, fast
     - +0.135 ns
     - +0.109 ns
   * - ``smp_valid`` into the fill gates
     - +0.542 ns
     - +1.265 ns
   * - SRAM read data into the read registers
     - +1.900 ns
     - +1.867 ns
   * - peak search
     - +0.783 ns
     - +1.150 ns
   * - cancellation
     - +0.890 ns
     - +0.936 ns
   * - register file
     - +1.053 ns
     - +2.333 ns
   * - held access into clk_core (bound)
     - +0.967 ns
     - +1.066 ns
   * - read data into clk_reg (bound)
     - +6.817 ns
     - +7.143 ns
   * - clock tree skew, slow and fast (``check-clock-tree``, budget 0.30 and 0.15 ns)
     - 0.256, 0.131 ns
     - 0.280, 0.131 ns
   * - clock and port skew, sign-off
     - 0.254, 0.132 ns
     - 0.275, 0.179 ns
   * - clk_core loads across a macro
     - 0
     - 0 (placed, tree and global route layouts)
   * - SRAM clock advance, slow and fast (at least 0.9 and 0.35 ns)
     - 1.289, 0.506 ns
     - 1.337, 0.542 ns
   * - power, sign-off (goal at most 18.413 mW)
     - 18.413 mW
     - 18.250 mW
   * - power by group (``power-breakdown``): register tree, SRAM clock tree, gates,
       register clock pins, data side, other logic, SRAMs
     - 3.431, 0.932, 1.083, 4.162, 2.966, 4.014, 1.664 mW (18.291 in all)
     - 3.064, 0.890, 1.068, 4.161, 3.068, 4.175, 1.664 mW (18.138 in all)
   * - IR drop
     - 0.043%
     - 0.088% (1.06 mV)
   * - global route edges over the adjusted capacity (no overflow, review R6)
     - 9 edges, 11 tracks
     - 9 edges, 9 tracks, none short of real tracks: **not met**
   * - spare cells
     - 112 clusters, 1,792 cells, 21,947 um2
     - 88 clusters, 1,408 cells, 17,244 um2 (2.0% of the design cells), every design cell
       within 177 um of a cluster
   * - search cycles
     - 52,571
     - 52,571
   * - port equivalence, one source, scan, xprop
     - pass
     - pass: 134 report beats bit-identical with the sky130 reference in 52,571 cycles,
       one source, eight chains shift, no unknown control output
   * - coverage, lines and branches
     - 98.48%, 97.46%
     - 98.48%, 97.46%
   * - mutants
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - DRC, LVS, antennas
     - pass
     - pass (0 DRC markers)
   * - equivalence
     - EQUIVALENT (``eco1-eq-final``)
     - EQUIVALENT (``small-eq-final``, against the patched RTL)
   * - reset release windows at the pins, ``rst_core_n`` and ``rst_reg_n``
     - 1.2 to 8.6 ns, 0.2 to 20.8 ns
     - 1.0 to 8.6 ns, 0.3 to 20.8 ns

One target of the plan is not met: the last global route leaves 9 gcell edges over the
router's adjusted capacity by one track each, at the inner corners of the back-to-back
macro pairs, where wires between the two channels of a column turn. Every such edge has
free real tracks, and detailed routing and DRC are clean. Three different attempts (taller
lower channels, blockages round the corners, and more rounds of the router) did not clear
them; the best reached 8 edges. What limits it is the number of wires that turn round the
pairs against the 265 um channels that the die area leaves, and what would clear it is an
RTL change that keeps each reader's traffic in its own channel, or more channel height
than the die area allows (runs/derivative.rst, Global route).

Closed and open
~~~~~~~~~~~~~~~

Closed in the release 1.6 work: the derivative, planned from the macro columns and
channels and reviewed before its first run (doc/design_review.rst, D1 to D7), closed in
eight runs (runs/derivative.rst) and signed off at every target of the requirements but
the global route: die area, power, timing in both modes at every corner, the plan's clock
targets, the spare cells, IR, DRC, LVS and antennas, the search cycles, equivalence, the
port check and the bench's bars. The reset release windows at the pins now use the
synchronizer flops' recovery and removal arcs read from the Liberty at the layout's slews,
at every level (doc/integration.rst, Clocks and resets), where release 1.5 allowed 0.3 ns.

Open from the release 1.6 work: the derivative's last global route leaves 9 gcell edges
over the router's adjusted capacity by one track each, at the inner corners of the
back-to-back pairs, all with free real tracks; three attempts reached 8 edges at best
(runs/derivative.rst, Global route), and the row stands in signoff/pending with release
1.2's. Its power (18.250 mW) is 0.9% under release 1.3's and its slow skew (0.280 ns) 0.02
ns under the budget, so a change to the derivative has little room in either. The brace
matcher of the new bad Liberty case repeats that of the hand-off bad views, which
``duplicates`` lists. The channel areas of runs/derivative.rst come from a query that is
not kept in the project.

Release 1.5
-----------

Release 1.5 (commit 7998c74) renews the testbench of releases 1.2 to 1.4 and changes no
RTL, constraint or layout: every level's final DEF rebuilds bit for bit. Seven new bench
runs, written from the interface specification, catch the mutant survivors that moved an
output, and the full-rate stream follows the decimator's rate at each level's period. From
a clean checkout of its commit, ``make signoff`` gave SIGNOFF PASS at all three levels
(30, 31 and 30 passed) with every project check passing, and ``signoff run
signoff/grillet_fast.toml --release`` gave ``SIGNOFF PASS grillet_fast: 30 passed``
(runs/release-1.5.rst). The commits after 7998c74 change documents only.

Release 1.5 changes the testbench and what verifies it, and no RTL, constraint, flow
script or layout; releases 1.2, 1.3 and 1.4 keep their layouts, and the grade its figures
except power. What changed:

* Seven bench tests, each answering mutant survivors of sign-off's draws with ``--seed
  4``, ``5`` and ``6`` on ``rtl/`` and on the release 1.3 RTL (tb/README.rst, Mutant
  survivors): ``sweep_reset``, ``gain_64``, ``cut_write``, ``commit_write``,
  ``pair_capture``, ``test_mode`` and ``reset_edges``. Sign-off allows twelve runs, so
  each follows an older run in a test list. Every new run fails with its mutant applied in
  ``make faults-bench-mutants`` (14 mutants, on both RTLs and at both periods), and five
  more survivors are proved to move no output by ``make check-mutants``.
* Full-rate beats follow the decimator's 3.84 Mbeat/s at the run's clk_core period: 30
  cycles at 8.68 ns, 32.55 on average at 8.0 ns, and 20 at the sky130 reference's 13.02 ns
  in the port check. The grade's power on its release 1.4 layout fell from 19.773 to
  19.090 mW with the paced workload, and its sign-off record was renewed (f6-rec).
* The interface states the reset release edges, the fate of an access cut by a register
  port reset, that ``reg_req`` must not rise during that reset, and how test mode moves
  the resets; the integration notes give each layout's release window at the pins (``make
  reset-windows``). A review of the new runs found six faults, B1 to B6 of
  doc/design_review.rst, each fixed before the release runs.
* The power breakdown counted the grade's root tree buffer in the delay chain; it now
  takes the chain by name, and its bad case renames a chain buffer. The grade's register
  tree is also smaller than release 1.3's: 1,319 cells against 1,372, and 7% less per
  cycle on its trunk (runs/release-1.5.rst).
* ``make signoff``'s three sign-off makes could race on one build stamp, which in a first
  clean checkout kept release 1.2's sign-off from starting; stamps are now written under a
  name of their own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (bench of 291be60)
     - Release 1.5 (checkout L of 7998c74: make signoff and the grade's --release)
   * - sign-off, release 1.2 (grillet)
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - sign-off, release 1.3 (grillet_eco1)
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed
   * - sign-off, release 1.4 grade (grillet_fast)
     - SIGNOFF PASS, 30 passed (``--release``)
     - SIGNOFF PASS, 30 passed; ``--release`` SIGNOFF PASS, 30 passed
   * - bench
     - 12 entries, 12 tests (14 on the release 1.3 sources)
     - 12 entries, 19 tests (21 on the release 1.3 sources); 15.7 s on ``rtl/``, 18.3 s on
       the release 1.3 sources (sign-off's figure, of 40 s)
   * - full-rate beat spacing
     - 30 cycles at both periods
     - 30 cycles at 8.68 ns, 32.55 on average at 8.0 ns, 20 at 13.02 ns (reference)
   * - power at 8.68 ns (release 1.2)
     - 18.409 mW
     - 18.409 mW
   * - power at 8.0 ns (grade)
     - 19.773 mW
     - 19.090 mW (bound 20.58 mW)
   * - search cycles, every level
     - 52,571
     - 52,571
   * - coverage, lines and branches
     - 98.5%, 97.2%
     - 98.47%, 97.44% (``rtl/``); 98.48%, 97.46% (release 1.3 and grade)
   * - mutants, sign-off's draw
     - 27/30, 17/20
     - 27/30, 17/20 at every level; six survivors, all proved
   * - mutants, seeds 4, 5, 6 (both RTLs)
     - 24 to 27 of 30, 16 to 18 of 20
     - 27 to 29 of 30, 18 to 20 of 20 (mut2); one survivor open (94 of seed 5)
   * - own checks
     - every one passes
     - every one passes at every level, and each of 88 bad cases fails as it must, the 14
       bench mutants at each level among them
   * - final DEFs
     - 04fe18ff, 2e03687a, c09a3b72
     - the same, and the same again from clean checkouts of 7a0f156, e1167b4 and 291be60

To rebuild it from a clean checkout: ``make signoff`` (every level with its project
checks) and ``signoff run signoff/grillet_fast.toml --release``.

Closed and open
~~~~~~~~~~~~~~~

Closed in the release 1.5 work: every survivor of sign-off's draw and of the draws with
``--seed 4``, ``5`` and ``6``, on ``rtl/`` and on the release 1.3 RTL, has a bench run
that fails with it or a proof that it moves no output, but one (below); the five survivors
of the fourth draw that release 1.4 left open (6, 26, 30, 92 and 102) are among those
caught. The grade's power comes from a workload at the decimator's rate (design review
F6). The register tree's power in the grade is explained and the breakdown's delay chain
rule mended (runs/release-1.5.rst).

Open from the release 1.5 work, none a target: mutant 94 of ``--seed 5`` (the report
output taking a command while its port register still holds a beat) moves only the cycle
in which the next packet is first offered, which the interface leaves free, so no run
written from it can catch the mutant and no proof of equality holds; it would need a rule
on the report stream's idle cycle that the design does not promise. The reset release
windows at the pins allow 0.3 ns for the synchronizer flops' removal time, which was not
read because the reset paths carry no hold check. The mutant miters repeat their units'
port lists, the frame buffer's macro model repeats the cube's but for one name, and the
bench's two clock moves repeat each other, which ``duplicates`` lists.

Release 1.4
-----------

Release 1.4 (commit 291be60) is a 125 MHz grade of release 1.3: the same function, bench,
outline, pins and SRAM places, built anew from synthesis to GDS with the core clock at 8.0
ns. From a clean checkout of its commit, ``signoff run signoff/grillet_fast.toml
--release`` gave ``SIGNOFF PASS grillet_fast: 30 passed``, and the whole runs of all three
levels with every project check passed on the same layouts. It is **signed off** at 125
MHz.

Release 1.4 is a 125 MHz grade of release 1.3 (commit 291be60): release 1.3's function and
bench (``rtl/`` with ``eco/rtl.patch``, ``tb/`` with ``eco/tb.patch``), built from
synthesis to GDS with the functional core period at 8.0 ns, with release 1.3's outline,
pins, pin shapes, SRAM places and TopMetal1 supply pins. ``clk_reg``, scan shift and every
port budget are as before. It runs as flow variant ``fast`` in ``build/fast/``, with the
same scripts as release 1.2 and the settings that the plan lists (doc/plan.rst, The 125
MHz grade of release 1.4), and ``signoff/grillet_fast.toml`` signs it off against the
locked limits of the grade and a power goal of 20.58 mW. The integration notes say what a
chip that takes the grade changes (doc/integration.rst, Speed grade of release 1.4).

To rebuild it from a clean checkout: ``make fast-final`` (it builds release 1.2's
placement first, whose pins it takes), ``make signoff`` (the three sign-off runs side by
side, with every project check of each, and the drop-in check), ``make fast-handoff`` (the
grade's views) and ``signoff run signoff/grillet_fast.toml --release``.

Checkout G, a clean checkout of c5932c2 with an empty build folder, ran ``make signoff``
in 2 h 17 min: ``SIGNOFF PASS grillet: 30 passed`` and ``SIGNOFF PASS grillet_eco1: 31
passed``, so releases 1.2 and 1.3 still pass as released, and ``grillet_fast`` passed 29
checks and failed ``record`` alone, because ``runs/signoff.csv`` had no row for the grade
yet. Every project check of the three levels passed there, with each bad case failing as
it must, the drop-in check among them. The grade's record row was then written on the same
layout (fast-rec) and committed as 291be60, which changes no layout: checkout J, a clean
checkout of 291be60, rebuilt the grade's final DEF bit for bit, ``make fast-handoff``
wrote and checked every view, and ``signoff run signoff/grillet_fast.toml --release`` gave
``SIGNOFF PASS grillet_fast: 30 passed`` (runs/release-1.4.rst). The commits after 291be60
change documents only.

The grade's routed layout and congestion map are runs/grillet_fast_routed.png and
runs/grillet_fast_congestion.png.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (eco1-whole-2 and own checks, e1167b4)
     - Release 1.4 (sign-off and own checks of checkout G at c5932c2; release run of
       checkout J at 291be60; the same layout)
   * - core clock, func
     - 8.68 ns (115.2 MHz)
     - 8.0 ns (125 MHz)
   * - sign-off
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed (``--release``, checkout J)
   * - setup, func, slow / typ / fast
     - +0.542 / +2.257 / +3.156 ns
     - +0.313 / +1.768 / +2.606 ns
   * - setup, shift, slow
     - +0.967 ns
     - +1.271 ns
   * - hold, fast
     - +0.135 ns
     - +0.133 ns
   * - sample stream into the fill gate copy
     - +0.542 ns
     - +0.313 ns
   * - clock tree skew, slow and fast (``check-clock-tree``)
     - 0.256, 0.131 ns
     - 0.208, 0.094 ns
   * - clock and port skew, sign-off
     - 0.254, 0.132 ns
     - 0.214, 0.126 ns
   * - clk_core loads across a macro
     - 0
     - 0 (placed, tree and global route layouts)
   * - SRAM clock advance, slow and fast
     - 1.289, 0.506 ns
     - 1.364, 0.570 ns
   * - power, sign-off
     - 18.413 mW
     - 19.773 mW (bound 20.58 mW); by group 19.648 mW, register tree 3.43 mW
       (runs/release-1.4.rst)
   * - IR drop
     - 0.043%
     - 0.068% (0.82 mV)
   * - global route edges over capacity
     - 9 edges, 11 tracks
     - none on the last global route
   * - search cycles
     - 52,571 (456 us)
     - 52,571 (421 us)
   * - port equivalence
     - 134 beats bit-identical
     - 134 beats bit-identical
   * - coverage
     - 98.5% lines, 97.2% branches
     - 98.5% lines, 97.2% branches
   * - mutants
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - DRC, LVS, antennas
     - pass
     - pass (0 DRC markers, LVS, 0 antenna nets)
   * - equivalence
     - EQUIVALENT (``eco1-eq-final``)
     - EQUIVALENT (``fast-eq-final``, against the patched RTL)
   * - drop-in against release 1.3
     - .
     - ``check-dropin`` passes: 242 pins, 338 pin shapes, 98 TopMetal1 supply shapes, die
       area and 10 SRAM places equal
   * - cells, synthesized (sign-off's count)
     - 43,925
     - 44,325
   * - cells, placed with spares
     - 54,797
     - 54,985
   * - standard-cell area, utilization
     - 0.856 mm2, 59.0%
     - 0.856 mm2, 59.0%
   * - spare cells
     - 1,792 in 112 clusters, 43 used
     - 1,792 in 112 clusters, none used

Closed and open
~~~~~~~~~~~~~~~

Closed in the release 1.4 work: CI runs the grade's function, placement, equivalence and
early sign-off as well, in 490 s on a clean clone of 4634463 on an idle machine; the 125
MHz grade, planned class by class from release 1.3's timing and reviewed before its first
run (doc/design_review.rst, F1 to F6), built in six runs whose record is
runs/fast-grade.rst, and checked as a drop-in for release 1.3 by ``make check-dropin``,
which fails on its bad case. The plan's global route target (design review R6) is met on
the grade's layout: its last global route ends with no gcell edge over the adjusted
capacity. Of the nine survivors of the fourth mutant draw (``--seed 4``), 9, 15, 21 and 90
are proved to move no output by ``make check-mutants``, each with a bad mutant that fails
(tb/README.rst, Release 1.3 draw).

Open from the release 1.4 work, none a target, and closed in release 1.5 but the last two:
survivors 6, 26, 30, 92 and 102 of the fourth draw move an output, and the bench, which is
locked, has no run that catches them. tb/README.rst gives for each the run that would: the
first cycles of ``smp_ready`` after a core reset (6), a cube pair read across the first
pass after a reset (26), a core reset in the middle of a sweep (30), a write to another
register while a commit is pending (92), and two pens at bin 64 on codes that are not
orthogonal (102). The bench sends a beat every 30 cycles, 8.5% faster at 8.0 ns than the
decimator can, so the grade's power figure errs high (design review F6). The routed clock
evening of the grade gained 0.021 ns on the layout where it was first judged alone
(fast-5) and is kept in the grade's flow. The mutant miters repeat their units' port
lists, which ``duplicates`` lists.

Release 1.3
-----------

Release 1.3 (commit e1167b4) is the block's signed-off release at 115.2 MHz. It changes
release 1.2's layout in its metal layers alone: ``FRAMING_ERRORS`` stops at 0xFFFF and a
write clears it, and ``REVISION`` (0x0005) reads 1. It reconnects 43 spare cells and adds,
removes, moves or resizes none, and its tape-out orders eight masks (Metal2 to Metal5 and
Via1 to Via4). From a clean checkout of its commit, ``signoff run
signoff/grillet_eco1.toml --release`` gave ``SIGNOFF PASS grillet_eco1: 31 passed``.

Release 1.3 is the metal change of release 1.2 (base: commit 7a0f156, the layout of
whole-7). Its RTL and bench changes are the patches in ``eco/``, which make applies to a
copy under ``build/eco1/``; release 1.2's ``rtl/`` and ``tb/`` are unchanged, so make
still rebuilds release 1.2. ``make eco1`` runs the change as a stage on release 1.2's
final database (flow/ihp/metal_eco.tcl) and then the flow's report and GDS stages, and
``signoff/grillet_eco1.toml`` signs it off against the same limits, with a ``[frozen]``
table that holds ports, base layers, clock tree, pins, outline and the grid's top layers,
and goals of no cell added, removed, resized or moved and at most 130 nets rerouted.

To rebuild it from a clean checkout: ``make final eco1`` (release 1.2's layout, then the
change), ``make signoff`` (both sign-off runs side by side, with every project check of
each), ``make eco1-handoff`` (the changed block's views) and ``signoff run
signoff/grillet_eco1.toml --release``. The masks to order are those that ``make
eco1-masks`` lists: Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3 and Via4.

The whole sign-off run of the change, eco1-whole-2 on the layout of e1167b4, gave
``SIGNOFF PASS grillet_eco1: 30 passed``, with ``frozen`` (no cell added, removed, resized
or moved; 115 nets rerouted) and every goal passing, and every project check passed on
that layout (runs/release-1.3.rst). From a clean checkout of e1167b4 with an empty build
folder (checkout F), ``signoff run signoff/grillet_eco1.toml --release`` gave ``SIGNOFF
PASS grillet_eco1: 31 passed``, with the record within 2% and nothing pending, and ``make
eco1-handoff`` wrote and checked every view of the changed block. In the same checkout
``make signoff`` ran both whole sign-off runs side by side with every project check of
each and exited 0 in 94 minutes: ``SIGNOFF PASS grillet: 30 passed``, so release 1.2 still
passes as released, and ``SIGNOFF PASS grillet_eco1: 31 passed`` (runs/release-1.3.rst).
Release 1.3 stays buildable from e1167b4 and release 1.2 from 7a0f156; the commits after
e1167b4 change documents only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (whole-7, e16bde2; release run on 7a0f156)
     - Release 1.3 (eco1-whole-2 and own checks on the eco1 layout, e1167b4)
   * - sign-off
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed (eco1-whole-2)
   * - setup, func, slow / typ / fast
     - +0.544 / . / . ns
     - +0.542 / +2.257 / +3.156 ns
   * - setup, shift, slow
     - +1.775 ns
     - +0.967 ns (the clear from the held address into the fill gate copy)
   * - hold, func and shift, fast
     - +0.135 ns
     - +0.135 ns
   * - scan enable slack, shift
     - +24.606 ns setup, +0.399 ns hold
     - not measured apart; no ``scan_en`` net was touched or rerouted, and shift mode
       passes at sign-off
   * - clock tree skew, slow and fast (``check-clock-tree``)
     - 0.253, 0.133 ns
     - 0.256, 0.131 ns
   * - clock and port skew, sign-off
     - 0.250, 0.130 ns
     - 0.254, 0.132 ns
   * - clk_core loads across a macro
     - 0
     - 0 (``clock-detours`` rule on the changed DEF)
   * - SRAM clock advance, slow and fast
     - 1.285, 0.504 ns
     - 1.289, 0.506 ns
   * - power, sign-off
     - 18.409 mW
     - 18.413 mW (bar: 18.409 mW plus 1%, 18.593 mW); by group 18.291 mW, register tree
       3.43 mW
   * - IR drop
     - 0.043%
     - 0.043% (0.51 mV)
   * - search cycles
     - 52,571
     - 52,571
   * - port equivalence
     - 134 beats bit-identical
     - 134 beats bit-identical
   * - coverage
     - 98.5% lines, 97.2% branches
     - 98.5% lines, 97.2% branches
   * - mutants
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20 (none drawn in the change; three drawn by other seeds, all
       caught)
   * - DRC, LVS, antennas
     - pass
     - pass (0 DRC markers, LVS of 163,726 instances, 0 antenna nets)
   * - global route edges over capacity
     - 9 edges, 11 tracks (routed ECO stage's incremental route)
     - the same 9 edges, 11 tracks, none on a net of the change
   * - equivalence
     - EQUIVALENT (eq-final)
     - EQUIVALENT (``eco1-eq-final``, against the patched RTL)
   * - cells added, removed, resized, moved
     - .
     - 0, 0, 0, 0 (sign-off ``frozen``)
   * - nets rerouted
     - .
     - 115 (bound 130)
   * - spare cells
     - 1,792 in 112 clusters
     - 43 used, 1,749 left (runs/release-1.3.rst, by kind and region)
   * - standard-cell area, wire
     - 0.856 mm2, 3.828 m
     - 0.856 mm2, 3.841 m
   * - synthesized cells
     - 43,808
     - 43,925 (the patched RTL)

Closed and open
~~~~~~~~~~~~~~~

Closed in the release 1.3 work: the change itself, signed off as ``grillet_eco1`` with its
frozen table and goals (runs/release-1.3.rst); its review, whose four faults are fixed
(doc/design_review.rst, E1 to E4); and the four mutant survivors that were argued, 15, 18,
90 and 110, now each proved equal to its unit by ``make check-mutants``, with a bad mutant
that fails (tb/README.rst). The proof of 15 rests on where the cube's four readers take
its data, which was read from their RTL and not proved.

Open from the release 1.3 work, none a target: sign-off's draw put no mutant in the
changed RTL, so the change's mutants rest on three other draws (``--seed 1`` to ``3``),
which drew three there and caught them, and on the patched bench failing on release 1.2's
RTL. A fourth draw (``--seed 4``) caught 24 of 30, under the bar, with six survivors in
release 1.2's RTL (the first stage of the core reset synchronizer, two integrator
registers never reset, the aligner's sweep start, the register file's pair flag, and the
cancellation's start flag); the release 1.4 work proves four of that draw's survivors and
names the run that would catch each of the other five. The requirements' own wording of
the ``[frozen]`` table listed the signal metals under ``layers``, which sign-off reads as
the layers held; the configuration holds the grid's top layers there instead, and
``base_layers`` holds the rest (runs/metal-eco.rst). The detailed router rerouted nine
nets next to the change, two clock nets among them, which moved the tree's spread by 3 ps
(design review E1).

Release 1.2
-----------

Release 1.2 (commit 7a0f156), the base of release 1.3, adds spare cells for metal-only
changes to release 1.1, times the scan enable and the capture cycle in shift mode, and
builds the clk_core tree by side of the macro columns, so that no gated register or tree
cell is clocked from across a macro; the outline, floorplan and pins are those of release
1.1. From a clean checkout of its commit, ``signoff run signoff/grillet.toml --release``
gave ``SIGNOFF PASS grillet: 30 passed``, and the whole run with every project check
passed on the same layout (runs/release-1.2.rst). One target of the plan is missed in
releases 1.2 and 1.3: the last global route leaves 10 gcell edges over the router's
adjusted capacity by 11 tracks, with free tracks on each, and detailed routing and DRC are
clean (README, Closed and open).

Release 1.2 is commit 7a0f156. Clean checkouts with empty build folders, eight layout
threads each, all built the layout of whole-7 (the same final DEF):

* checkout C, at 7a0f156: ``make final``, then ``signoff run signoff/grillet.toml
  --release`` gave ``SIGNOFF PASS grillet: 30 passed``, with the record within 2% of
  runs/signoff.csv and no pending item;
* checkout B, at e16bde2: the same, ``SIGNOFF PASS grillet: 30 passed``;
* checkout A, at e16bde2: ``make signoff`` gave ``SIGNOFF PASS grillet: 30 passed`` and
  every project check passed but the SRAM clock advance check, whose script timed the
  trees without their wires; at 7a0f156, which fixes it, the same checkout passed it
  (1.285 ns slow, 0.504 ns fast) and its placed case failed as it must; ``make handoff``
  wrote and checked every view.

The commits between e16bde2 and 7a0f156 change the advance check, its make rule, the worst
path excerpt's script and documents, and leave the layout as it was (the same final DEF,
built again); the commits after 7a0f156 change only documents. The global route target of
the plan is missed, as the table of Targets and results says; sign-off does not judge it.
See runs/release-1.2.rst for what ran. It stays buildable from its commit: ``git checkout
7a0f156``, then ``make signoff`` and ``make handoff`` in a clean checkout rebuild its
layout, sign-off run and views.

Release 1.1 and release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (whole-4, e16d781; release run on 10d5726)
     - Release 1.2 (whole-7, e16bde2; release run on 7a0f156)
   * - sign-off
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - power, sign-off
     - 18.946 mW
     - 18.409 mW (spares 0.0002 mW)
   * - clock network: register tree, delay chain, SRAM tree, gates
     - 3.67, 0.19, 0.99, 1.11 mW
     - 3.43, 0.04, 0.93, 1.08 mW
   * - standard-cell area, with spares
     - 0.843 mm2
     - 0.856 mm2
   * - standard-cell area, without spares
     - 0.843 mm2
     - 0.834 mm2
   * - cells, synthesized
     - 43,808
     - 43,808
   * - cells, placed, without spares
     - 52,744
     - 53,005
   * - spare cells
     - none
     - 1,792 in 112 clusters, 21,947 um2
   * - setup, hold
     - +0.620 ns, +0.134 ns
     - +0.544 ns, +0.135 ns
   * - scan enable slack, shift
     - not timed
     - +24.606 ns setup, +0.399 ns hold
   * - clock tree skew, slow and fast
     - 0.244 ns, 0.126 ns
     - 0.253 ns, 0.133 ns
   * - clock and port skew, sign-off
     - 0.242 ns, 0.092 ns
     - 0.250 ns, 0.130 ns
   * - SRAM clock advance, slow and fast
     - 1.163 ns, 0.508 ns (cells only, see Closed and open)
     - 1.285 ns, 0.504 ns (with wires)
   * - IR drop
     - 0.065%
     - 0.043%
   * - global route
     - no edge over
     - 10 edges over the adjusted capacity by 11 tracks
   * - search cycles
     - 52,571
     - 52,571

Power by group comes from ``make power-breakdown`` (runs/power-breakdown.rst). Release 1.0
(whole-3, 28aeb33) drew 25.87 mW with 0.896 mm2 of cells and 62,416 placed cells. The
layout of whole-6 (09725bf), the first with spare cells, passed sign-off but missed the
clock tree skew budget (0.323 and 0.170 ns) and release 1.1's power (19.026 mW); the clock
tree by side closed both (runs/clock-sides.rst).

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures from whole-7 (``signoff run --record`` on the layout of commit e16bde2, the
release 1.2 layout, runs/signoff.rst) and the project's own checks on that layout, unless
the row names another run. Timing is sign-off's, on its own extraction, at the slow corner
(1.08 V, 125 C) for setup and both corners for hold, with 5% derates. Release 1.3's
figures against the same targets stand beside release 1.2's in the table of the Release
1.3 section, from eco1-whole-2 and the own checks on its layout (commit e1167b4), and
release 1.4's beside release 1.3's in the Release 1.4 section.

.. list-table::
   :header-rows: 1

   * - Target
     - Requirement
     - Measured
     - Run, commit
     - Status
   * - core clock
     - 115.2 MHz (8.68 ns), setup uncertainty 0.26 ns
     - worst setup +0.544 ns (func, ``smp_valid`` into the enable of the fill gate's
       copy); clk_core register paths +0.783 ns; shift +1.775 ns
     - whole-7, e16bde2
     - met
   * - hold
     - 50 ps uncertainty, slow and fast corners
     - +0.135 ns (fast)
     - whole-7, e16bde2
     - met
   * - register port clock
     - 48 MHz, uncertainty 0.62 ns, asynchronous
     - crossing bounds clk_reg to clk_core +1.775 ns; clk_core to clk_reg hold in shift
       +0.895 ns; all clk_reg paths met (runs/worst-paths.rst)
     - whole-7, e16bde2
     - met
   * - sample stream in (``smp_*``)
     - 3.5 ns from the mean clock arrival
     - func +0.544 ns setup, +0.186 ns hold
     - whole-7, e16bde2
     - met
   * - ``smp_ready`` out
     - 3.5 ns
     - func +2.652 ns setup, +0.677 ns hold
     - whole-7, e16bde2
     - met
   * - report stream out (``rpt_*``)
     - 3.9 ns
     - func +2.974 ns setup, +0.245 ns hold
     - whole-7, e16bde2
     - met
   * - ``rpt_ready`` in
     - 3.9 ns
     - func +1.176 ns setup, +0.192 ns hold
     - whole-7, e16bde2
     - met
   * - register port in (``reg_*``)
     - 10.4 ns
     - func +7.841 ns setup, +0.143 ns hold
     - whole-7, e16bde2
     - met
   * - register port out (``reg_*``)
     - 10.4 ns
     - func +9.061 ns setup, +0.159 ns hold
     - whole-7, e16bde2
     - met
   * - scan ports (``scan_*``)
     - 8 ns in shift
     - shift: in +30.225 ns setup, +0.178 ns hold; out +29.645 ns setup, +0.248 ns hold
     - whole-7, e16bde2
     - met
   * - scan enable (``scan_en``)
     - 8 ns in shift, against clk_core, to every scan enable and clock gate test enable
     - +24.606 ns setup (slow), +0.399 ns hold (fast)
     - whole-7, e16bde2
     - met
   * - port skew
     - registers on port paths within sign-off's bound
     - 0.130 ns
     - whole-7, e16bde2
     - met
   * - clock tree skew
     - 0.30 ns slow, 0.15 ns fast (doc/plan.rst, Clock tree)
     - 0.253 ns slow, 0.133 ns fast over all 5,835 clk_core registers (``make
       check-clock-tree``); sign-off 0.250 ns
     - whole-7 own checks, e16bde2
     - met
   * - clock loads across a macro
     - none (doc/plan.rst, Clock tree)
     - 0 on the placed, tree and global route layouts (``make check-clock-detours``;
       whole-6: 22, 8 and 8)
     - cs-6, 6fd63dc
     - met
   * - modes
     - func and shift, full scan, clock gating
     - both modes timed, shift with ``scan_en`` free and capture at the tester clock; 8
       chains of 833 to 834 flops and 87 on clk_reg shift through all clock gates and
       their copies (``make check-scan``)
     - whole-7 own checks, e16bde2
     - met
   * - search cycles, four pens
     - at most 55,000
     - 52,571 (``+test=workload``)
     - whole-7, e16bde2
     - met
   * - power
     - at least 15% below release 1.0's 25.9 mW
     - 18.409 mW, 28.8% below
     - whole-7, e16bde2
     - met
   * - power, release 1.2
     - no more than release 1.1's 18.946 mW plus the spares' own (0.0002 mW)
     - 18.409 mW, 0.537 mW under
     - whole-7, e16bde2
     - met
   * - spare cells
     - clusters about 150 um apart over every standard-cell area, near 2% of the cell area
     - 112 clusters of 16 cells (1,792 cells, 21,947 um2, 2.6% of the design's cells),
       every design cell within 184 um of a cluster (``make check-floorplan``)
     - whole-7 own checks, e16bde2
     - met, 2.6% by the plan's mix (doc/plan.rst, Spare cells)
   * - outline
     - near 1.6:1, 56% starting utilization, frozen
     - die 2,493.60 x 1,564.92 um (3,902,285 um2 goal met), 59.0% after routing
     - whole-7, e16bde2
     - met
   * - edges
     - samples west, reports and register port east
     - held by the floorplan check; pins as in release 1.1
     - ci-flow, e16bde2
     - met
   * - layers
     - signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free
     - routing passes with top layer Metal5
     - whole-7, e16bde2
     - met
   * - static IR drop
     - 3% per rail
     - 0.043% (0.51 mV) at 18.4 mW, fed over the TopMetal1 pins
     - whole-7, e16bde2
     - met, see note
   * - SRAM clock advance
     - at least 0.9 ns slow, 0.35 ns fast
     - 1.285 ns slow, 0.504 ns fast, with extracted wires (``make check-advance``)
     - whole-7 layout, check of 1252a31
     - met; the check counted no wires before 1252a31 (see Closed and open)
   * - port equivalence
     - bit-identical reports, sky130 reference against the routed IHP netlist
     - 134 report beats bit-identical, 52,571 search cycles each (``make check-port``)
     - whole-7 own checks, e16bde2
     - met
   * - equivalence
     - final netlist equal to the RTL
     - ``make eq-final``: EQUIVALENT on the routed, ECO'd netlist with the spares and the
       gate copies; sign-off's ``rtl`` check passes but notes 611 of 20,755 compare points
       resting on 20,000 random cycles
     - whole-7 own checks, e16bde2
     - met
   * - one source
     - kit code only in wrappers, clock gates, constraints
     - ``make check-onesource`` passes
     - whole-7 own checks, e16bde2
     - met
   * - coverage
     - 90% of lines and branches
     - 98.5% lines, 97.2% branches
     - whole-7, e16bde2
     - met
   * - mutants
     - 26 of 30 and 14 of 20
     - 27 of 30 and 17 of 20; all six survivors proved equal to their unit (tb/README.rst;
       15, 18, 90 and 110 in the release 1.3 work)
     - whole-7, e16bde2; ``make check-mutants`` at b5f4a3b
     - met
   * - global route before detailed routing
     - no overflow (design review R6)
     - 10 gcell edges over the router's adjusted capacity by 11 tracks in all, none short
       of real tracks; detailed routing ends with no violation. Three trials (gr-1 to
       gr-3) left 1 edge over by 1 track, but each moved the tree's spread over its budget
       (runs/clock-sides.rst)
     - cs-6, 6fd63dc
     - **not met**, pending
   * - DRC, LVS
     - no marker, every pin on its net
     - pass, pass
     - whole-7, e16bde2
     - met
   * - size
     - the specification estimates about 32,000 placed cells; the plan corrects this to
       54,084 cells (0.737 mm2) at 6 lanes after the first synthesis (doc/plan.rst, Size
       and outline); sign-off's bar is 1.5 times the limits' 64,000 planned cells for the
       synthesized netlist
     - 43,808 synthesized; 54,797 placed, of which 1,792 spare; cell area 0.856 mm2, of
       which 0.022 mm2 spare
     - whole-7, e16bde2
     - estimate exceeded, as the plan records; sign-off's bar met
   * - sky130 reference
     - synthesized at 76.8 MHz
     - 27,604 cells with 696 bank gates, 18 SRAMs, 0.309 mm2 of cells (typical corner
       only, an estimate)
     - make ref, e16d781
     - met
   * - sign-off
     - SIGNOFF PASS in one whole run, and the project's checks
     - SIGNOFF PASS (29 passed, record written); every project check passes, the advance
       check with its fix of 1252a31 (see Closed and open)
     - whole-7, e16bde2; checkout A of release 1.2
     - met

The IR figure feeds the grid over all of its TopMetal1 pins as ideal sources, since the
chip's bumps are not known here, so it leaves out the chip's own drop down to those pins.
The sky130 figures rest on the typical corner alone, because the sky130 SRAMs have only a
typical view, and are estimates. The hold and setup slack of each port interface are the
worst over both corners (runs/worst-paths.rst, Worst slack by interface); shift mode keeps
the same budgets on every port. The global route figures are the router's own count in the
flow's global route stage, which sign-off does not judge.

Closed and open
~~~~~~~~~~~~~~~

Closed in the release 1.2 work: ``scan_en`` is an input of the shift mode with the scan
budget, its tree is timed and repaired in both modes, capture is timed at the tester
clock, and the crossings of a capture are timed or bounded with their reasons
(runs/scan-enable.rst, doc/integration.rst, Scan); spare cells are placed, tied and
counted apart, and every check takes them (runs/spare-cells.rst); the plan's changes were
reviewed before the first run (doc/design_review.rst, S1 to S7); the clk_core tree is
built by side of the macro columns, which took its skew from 0.323/0.170 ns to 0.253/0.133
ns and the power from 19.026 mW to 18.409 mW, and the change was reviewed with its faults
listed (runs/clock-sides.rst, doc/design_review.rst, K1 to K12).

A fault of the project's own checks, found in this work: the SRAM clock advance check
(``make check-advance``) extracted the wires but did not read them back into timing, so
from its first commit until 1252a31 it timed the clock trees with cells alone while it
printed "wires extracted". Every advance figure before whole-7 (releases 1.0 and 1.1,
whole-1 to whole-6) rests on cells alone. On the release 1.2 layout it read 0.701/0.301 ns
that way, under the limits, and 1.285/0.504 ns with the wires. The hold of the SRAM
inputs, which the advance protects, is sign-off's own check and passed in every whole run.

Release 1.1
-----------

Release 1.1 is commit 10d5726. From clean checkouts of it, ``make signoff`` gave ``SIGNOFF
PASS grillet: 30 passed`` with every project check passing, the final netlist proved equal
to the RTL and the power breakdown run, ``make handoff`` wrote and checked every view, and
``signoff run signoff/grillet.toml --release`` gave ``SIGNOFF PASS grillet: 30 passed``
with the record within 2% of runs/signoff.csv. Nothing was open. Both checkouts built the
layout of whole-4. See runs/release-1.1.rst for what ran and the main figures. It stays
buildable from its commit: ``git checkout 10d5726``, then ``make signoff`` and ``make
handoff`` in a clean checkout rebuild its layout, sign-off run and views.

Release 1.0
-----------

Release 1.0 is commit 9ee7230. From clean checkouts of it, ``make signoff`` gave ``SIGNOFF
PASS grillet: 30 passed`` with every project check passing, ``make handoff`` wrote and
checked every view, and ``signoff run signoff/grillet.toml --release`` gave ``SIGNOFF PASS
grillet: 30 passed`` (runs/release-1.0.rst). It stays buildable from its commit: ``git
checkout 9ee7230``, then ``make signoff`` and ``make handoff`` in a clean checkout rebuild
its layout, sign-off run and views. Its record is runs/release-1.0.rst, and its main
figures stand under Release 1.2, Release 1.1 and release 1.2.
