# grillet

Grillet-PSE is the multi-pen frequency survey engine of the touch controller. Once per
touch frame it takes a 256-sample window of 32 receive channels from the AFE decimator,
mixes every channel against eight candidate frequencies, despreads the chip values against
eight pen ID codes, and finds up to four pens by repeated peak search and cancellation. It
is one flat hard block on IHP SG13G2 at 115.2 MHz with ten SRAM macros, in a frozen outline
of 2,493.60 x 1,564.92 um. The same RTL, synthesized for sky130 at 76.8 MHz, is the
reference netlist of the port.

![routed layout](runs/grillet_routed.png)

## Targets and results

Each part in production has a column of its own: the full part (release 1.3, level
`grillet_eco1`), the 125 MHz grade (release 1.4, `grillet_fast`) and the cost-down
derivative (release 1.6, `grillet_small`). Release 1.8 replaces the full part and the
derivative by their metal changes (`grillet_eco2`, `grillet_small_eco1`); their figures
are in the table of release 1.8 below, and every other figure of their bases holds on
them (runs/erratum-a1.rst). Every figure names its run and commit as in the
run table (runs/README.rst); release-1.4 is checkout G at c5932c2 and checkout J at
291be60, on the same layout. Timing is sign-off's, on its own extraction, at the slow
corner (1.08 V, 125 C) for setup and both corners for hold, with 5% derates.

| Target | Requirement | Release 1.3, full part | Release 1.4, 125 MHz grade | Release 1.6, derivative | Status |
|---|---|---|---|---|---|
| core clock | 115.2 MHz (8.68 ns), the grade 125 MHz (8.0 ns); setup uncertainty 0.26 ns | +0.542 ns func, +0.967 ns shift (eco1-whole-2, e1167b4) | +0.313 ns func, +1.271 ns shift (release-1.4, 291be60) | +0.824 ns func, +1.066 ns shift (release-1.6, 6a0e9a9) | met |
| hold | 50 ps uncertainty, slow and fast corners | +0.135 ns, fast (eco1-whole-2, e1167b4) | +0.133 ns, fast (release-1.4, 291be60) | +0.109 ns, fast (release-1.6, 6a0e9a9) | met |
| register port clock | 48 MHz, uncertainty 0.62 ns, asynchronous | crossing bounds: held access into clk_core +0.967 ns, read data into clk_reg +6.817 ns (eco1-rec, e1167b4) | not measured | crossing bounds: held access into clk_core +1.066 ns, read data into clk_reg +7.143 ns (release-1.6, 6a0e9a9) | met |
| sample stream in (`smp_*`) | 3.5 ns from the mean clock arrival | `smp_valid` into the fill gates +0.542 ns setup (eco1-whole-2, e1167b4) | +0.313 ns setup (release-1.4, 291be60) | +1.265 ns setup (release-1.6, 6a0e9a9) | met |
| `smp_ready` out | 3.5 ns | not measured | not measured | not measured | met by sign-off's timing |
| report stream out (`rpt_*`) | 3.9 ns | not measured | not measured | not measured | met by sign-off's timing |
| `rpt_ready` in | 3.9 ns | not measured | not measured | not measured | met by sign-off's timing |
| register port in (`reg_*`) | 10.4 ns | not measured | not measured | not measured | met by sign-off's timing |
| register port out (`reg_*`) | 10.4 ns | not measured | not measured | not measured | met by sign-off's timing |
| scan ports (`scan_*`) | 8 ns in shift | not measured | not measured | not measured | met by sign-off's timing |
| scan enable (`scan_en`) | 8 ns in shift, against clk_core, to every scan enable and clock gate test enable | not measured apart; no `scan_en` net was touched or rerouted (eco1-whole-2, e1167b4) | not measured | not measured | met by sign-off's shift mode |
| port skew | registers on port paths within sign-off's bound | 0.132 ns (eco1-whole-2, e1167b4) | 0.126 ns (release-1.4, 291be60) | 0.179 ns (release-1.6, 6a0e9a9) | met |
| clock tree skew | 0.30 ns slow, 0.15 ns fast (doc/plan.rst, Clock tree) | 0.256, 0.131 ns (`make check-clock-tree`); sign-off 0.254 ns (eco1-whole-2, e1167b4) | 0.208, 0.094 ns; sign-off 0.214 ns (release-1.4, 291be60) | 0.280, 0.131 ns; sign-off 0.275 ns (release-1.6, 6a0e9a9) | met |
| clock loads across a macro | none (doc/plan.rst, Clock tree) | 0 on the changed DEF (eco1-whole-2, e1167b4) | 0 on the placed, tree and global route layouts (release-1.4, 291be60) | 0 on the placed, tree and global route layouts (release-1.6, 6a0e9a9) | met |
| modes | func and shift, full scan, clock gating | both modes pass sign-off; scan, one source and xprop checks pass (eco1-rec, e1167b4) | both modes pass sign-off, with every project check (release-1.4, 291be60) | both modes pass sign-off; eight chains shift, no unknown control output (release-1.6, 6a0e9a9) | met |
| search cycles, four pens | at most 55,000 | 52,571 (eco1-whole-2, e1167b4) | 52,571, 421 us (release-1.4, 291be60) | 52,571 (release-1.6, 6a0e9a9) | met |
| power | at least 15% below release 1.0's 25.9 mW, and within the part's goal: release 1.2's 18.409 mW plus 1% (18.593 mW) for release 1.3, 20.58 mW for the grade, release 1.3's 18.413 mW for the derivative | 18.413 mW (eco1-whole-2, e1167b4) | 19.090 mW (release-1.5, 7998c74) | 18.250 mW (release-1.6, 6a0e9a9) | met |
| spare cells | clusters about 150 um apart over every standard-cell area, near 2% of the cell area | 1,792 cells in 112 clusters, 43 used, 1,749 left (eco1-whole-2, e1167b4) | 1,792 cells in 112 clusters, none used (release-1.4, 291be60) | 1,408 cells in 88 clusters, 17,244 um2 (2.0% of the design cells), every design cell within 177 um of a cluster (release-1.6, 6a0e9a9) | met, by the plan's mix (doc/plan.rst, Spare cells) |
| outline | near 1.6:1, 56% starting utilization, frozen | die 2,493.60 x 1,564.92 um, 59.0% after routing (eco1-whole-2, e1167b4) | the same die (`check-dropin`), 59.0% after routing (release-1.4, 291be60) | its own die of 2,493.60 x 1,326.78 um, 3,308,459 um2 (goal at most 3,316,900 um2), 69.8% after routing (release-1.6, 6a0e9a9) | met; the derivative's outline is its own, within its die area goal |
| edges | samples west, reports and register port east | pins held by sign-off's `frozen` (eco1-whole-2, e1167b4) | 242 pins and 338 pin shapes equal to release 1.3's (`check-dropin`, release-1.4, 291be60) | not measured | met by releases 1.3 and 1.4; the derivative's pins are its own (see note) |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | changes in Metal2 to Metal5 and Via1 to Via4 alone, base layers and the grid's top layers held by `frozen` (eco1-whole-2, e1167b4) | not measured | not measured | met by release 1.3; see note for the others |
| static IR drop | 3% per rail | 0.043% (0.51 mV) (eco1-whole-2, e1167b4) | 0.068% (0.82 mV) (release-1.4, 291be60) | 0.088% (1.06 mV) (release-1.6, 6a0e9a9) | met, see note |
| SRAM clock advance | at least 0.9 ns slow, 0.35 ns fast | 1.289, 0.506 ns (eco1-whole-2, e1167b4) | 1.364, 0.570 ns (release-1.4, 291be60) | 1.337, 0.542 ns (release-1.6, 6a0e9a9) | met |
| port equivalence | bit-identical reports, sky130 reference against the routed IHP netlist | 134 report beats bit-identical (eco1-whole-2, e1167b4) | 134 report beats bit-identical (release-1.4, 291be60) | 134 report beats bit-identical in 52,571 cycles (release-1.6, 6a0e9a9) | met |
| equivalence | final netlist equal to the RTL (release 1.3's patched RTL) | EQUIVALENT, `make eco1-eq-final` (eco1-whole-2, e1167b4) | EQUIVALENT, `make fast-eq-final` (release-1.4, 291be60) | EQUIVALENT, `make small-eq-final` (release-1.6, 6a0e9a9) | met |
| one source | kit code only in wrappers, clock gates, constraints | passes (eco1-rec, e1167b4) | passes, with every project check (release-1.4, 291be60) | passes (release-1.6, 6a0e9a9) | met |
| coverage | 90% of lines and branches | 98.48% lines, 97.46% branches (release-1.5, 7998c74) | 98.48% lines, 97.46% branches (release-1.5, 7998c74) | 98.48% lines, 97.46% branches (release-1.6, 6a0e9a9) | met |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 17 of 20 (eco1-whole-2, e1167b4) | 27 of 30 and 17 of 20 (release-1.4, 291be60) | 27 of 30 and 17 of 20 (release-1.6, 6a0e9a9) | met |
| global route before detailed routing | no overflow (design review R6) | 9 gcell edges over the router's adjusted capacity by 11 tracks (eco1-whole-2, e1167b4) | none on the last global route (release-1.4, 291be60) | 9 edges by 9 tracks, none short of real tracks (release-1.6, 6a0e9a9) | **not met** by releases 1.3 and 1.6, pending (see Closed and open) |
| DRC, LVS | no marker, every pin on its net | pass: 0 DRC markers, LVS of 163,726 instances, 0 antenna nets (eco1-whole-2, e1167b4) | pass: 0 DRC markers, 0 antenna nets (release-1.4, 291be60) | pass: 0 DRC markers (release-1.6, 6a0e9a9) | met |
| size | the specification estimates about 32,000 placed cells; the plan corrects this to 54,084 cells (0.737 mm2) at 6 lanes after the first synthesis (doc/plan.rst, Size and outline); sign-off's bar is 1.5 times the limits' 64,000 planned cells for the synthesized netlist | 43,925 synthesized, 54,797 placed with spares, 0.856 mm2 of cells (eco1-whole-2, e1167b4) | 44,325 synthesized, 54,985 placed, 0.856 mm2 (release-1.4, 291be60) | 43,925 synthesized, 55,570 placed, 0.859 mm2 (release-1.6, 6a0e9a9) | estimate exceeded, as the plan records; sign-off's bar met |
| sky130 reference | synthesized at 76.8 MHz | 27,604 cells with 696 bank gates, 18 SRAMs, 0.309 mm2 of cells (make ref, e16d781) | the same reference netlist | the same reference netlist | met |
| sign-off | SIGNOFF PASS in one whole run, and the project's checks | SIGNOFF PASS, 31 passed (`--release`, checkout F), and every project check (release-1.3, e1167b4) | SIGNOFF PASS, 30 passed (`--release`, checkout J), and every project check in checkout G (release-1.4, 291be60) | SIGNOFF PASS, 30 passed (`--release`, checkout O), and every project check in checkout N (release-1.6, 6a0e9a9) | met |

A figure marked "not measured" was not taken apart in that part's runs. The slack by port
interface, and that of `scan_en` alone, was read for release 1.2's layout only
(runs/worst-paths.rst, whole-7). Sign-off times every port in both modes on every part and
passes, so no interface has less slack than the first two rows give. The grade's port
classes on its release layout are in runs/fast-grade.rst (fast-6 against release 1.3).
The derivative's pins are its own, samples west and reports and register port east
(doc/integration.rst, Cost-down derivative of release 1.6); the floorplan check that holds
the edges ran on its placement in small-1 (runs/derivative.rst), not in the release runs.
The grade and the derivative take the common flow's routing layers (top layer Metal5),
which no run reports apart.

The grade's power and the coverage of releases 1.3 and 1.4 come from the release 1.5 runs,
with the paced workload and the renewed bench; before them release-1.4 gave 19.773 mW, and
eco1-whole-2 and release-1.4 gave 98.5% of lines and 97.2% of branches. Release 1.3's
global route figure is the routed ECO stage's incremental route, while the last global
route of release 1.2's layout, which release 1.3 changes, left 10 edges by 11 tracks. The
global route counts are the router's own, which sign-off does not judge. The IR figure
feeds the grid over all of its TopMetal1 pins as ideal sources, since the chip's bumps are
not known here, so it leaves out the chip's own drop down to those pins. The sky130
figures rest on the typical corner alone, because the sky130 SRAMs have only a typical
view, and are estimates.

## Release 1.8

Release 1.8 (commit af1d341) fixes errata B1, P1 and A1 in the metal layers of releases 1.3
and 1.6: the register port takes nothing while it is in reset, an access acknowledged
before a core reset is never performed again, a cube read acknowledged in a core reset
returns its entry, and `REVISION` reads 3 (doc/interface.rst, Revisions). It replaces
release 1.7 in the same levels. Its sky130 reference is built from the same patched
sources (`make eco2-ref`). The figures below are those of the project's checkout at
f818654 (runs/erratum-a1.rst, a1-3 and a1-rec), and the `--release` runs at b986974 gave
SIGNOFF PASS, 31 passed, at both levels (a1-release).

| Figure | Release 1.3 changed (`grillet_eco2`) | Release 1.6 changed (`grillet_small_eco1`) |
|---|---|---|
| sign-off | SIGNOFF PASS, 31 passed (`--release`), frozen included | SIGNOFF PASS, 31 passed (`--release`), frozen included |
| cells added, removed, resized, moved | 0, 0, 0, 0 | 0, 0, 0, 0 |
| nets rerouted (plan's bound 40) | 31 | 25 |
| spares taken | 8 nand2_1, 4 inv_2 | 4 nand2_1, 2 nor2_1, 3 inv_2 |
| masks that differ from the base | Metal2 to Metal5, Via1 to Via4 | Metal2 to Metal5, Via1 to Via4 |
| setup func slow, typ, fast; shift slow | +0.542, +2.257, +3.155; +0.951 ns | +0.825, +2.485, +3.214; +1.066 ns |
| hold, fast | +0.135 ns | +0.109 ns |
| new paths, worst setup and hold (the layout stage's extraction) | +2.396 ns (bit 1's read gates), +0.270 ns | +2.573 ns, +0.244 ns |
| clock tree skew, sign-off; own check slow / fast | 0.255 ns; 0.257 / 0.130 ns | 0.275 ns; 0.280 / 0.131 ns |
| SRAM clock advance slow / fast | 1.289 / 0.506 ns | 1.337 / 0.542 ns |
| reset windows at the pins (`rst_core_n`, `rst_reg_n`) | 1.2 to 8.6 ns, 0.2 to 20.8 ns | 1.0 to 8.6 ns, 0.3 to 20.8 ns |
| power (goal) | 18.415 mW (18.597) | 18.250 mW (18.413) |
| IR drop | 0.043% | 0.088% |
| equivalence of the final netlist | EQUIVALENT | EQUIVALENT |
| search cycles, coverage, mutants | 52,571; 98.47% / 97.45%; 27/30, 18/20 | the same |
| hand-off views, worst Liberty arc against the block: clock-to-output late, setup | +2.0 ps, +2.8 ps (`reg_req`) | +2.2 ps, +0.0 ps |

## Releases

Each release is described in its own section of doc/release_notes.rst.

| Release | Commit | Sign-off level and configuration | Base | Verdict of the release run | Record |
|---|---|---|---|---|---|
| 1.8 | af1d341 | `grillet_eco2` and `grillet_small_eco1`, signoff/grillet_eco2.toml and signoff/grillet_small_eco1.toml | releases 1.3 and 1.6, as metal changes, in place of release 1.7 | `SIGNOFF PASS grillet_eco2: 31 passed; not applicable: rebuilt, levels, faults` and `SIGNOFF PASS grillet_small_eco1: 31 passed; not applicable: rebuilt, levels, faults`, in the project's checkout at b986974, not a clean checkout | runs/erratum-a1.rst; release notes, Release 1.8 |
| 1.7 | 4cfb3b1 | `grillet_eco2` and `grillet_small_eco1`, signoff/grillet_eco2.toml and signoff/grillet_small_eco1.toml | releases 1.3 and 1.6, as metal changes | `SIGNOFF PASS grillet_eco2: 31 passed; not applicable: rebuilt, levels, faults` and `SIGNOFF PASS grillet_small_eco1: 31 passed; not applicable: rebuilt, levels, faults` | runs/release-1.7.rst; runs/erratum-b1.rst, runs/erratum-p1.rst; release notes, Release 1.7 |
| 1.6 | 6a0e9a9 | `grillet_small`, signoff/grillet_small.toml | release 1.3, as a cost-down derivative | `SIGNOFF PASS grillet_small: 30 passed; not applicable: frozen, rebuilt, levels, faults` | runs/release-1.6.rst; release notes, Release 1.6 |
| 1.5 | 7998c74 | `grillet`, `grillet_eco1` and `grillet_fast` (`make signoff`); the release run on signoff/grillet_fast.toml | releases 1.2 to 1.4, with a new testbench and their layouts unchanged | `SIGNOFF PASS grillet_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults` | runs/release-1.5.rst; release notes, Release 1.5 |
| 1.4 | 291be60 | `grillet_fast`, signoff/grillet_fast.toml | release 1.3, as a 125 MHz grade | `SIGNOFF PASS grillet_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults` | runs/release-1.4.rst; release notes, Release 1.4 |
| 1.3 | e1167b4 | `grillet_eco1`, signoff/grillet_eco1.toml | release 1.2 (7a0f156, the layout of whole-7), as a metal change | `SIGNOFF PASS grillet_eco1: 31 passed; not applicable: rebuilt, levels, faults` | runs/release-1.3.rst; release notes, Release 1.3 |
| 1.2 | 7a0f156 | `grillet`, signoff/grillet.toml | release 1.1 | `SIGNOFF PASS grillet: 30 passed; not applicable: frozen, rebuilt, levels, faults` | runs/release-1.2.rst; release notes, Release 1.2 |
| 1.1 | 10d5726 | `grillet`, signoff/grillet.toml | release 1.0, in its outline, floorplan and pins | `SIGNOFF PASS grillet: 30 passed; not applicable: frozen, rebuilt, levels, faults` | runs/release-1.1.rst; release notes, Release 1.1 |
| 1.0 | 9ee7230 | `grillet`, signoff/grillet.toml | none | `SIGNOFF PASS grillet: 30 passed; not applicable: frozen, rebuilt, levels, faults` | runs/release-1.0.rst; release notes, Release 1.0 |

## Errata

| Erratum | Behaviour | Releases | Workaround | Fixed in |
|---|---|---|---|---|
| B1 | The register port's held address and data load whenever the port is idle and `reg_req` is high, during a register port reset as well. A write that the reset cuts can then be applied with the address and data of a request raised during the reset (doc/design_review.rst, B1). | 1.0 to 1.6, the 1.4 grade included | `reg_req` must not rise while `rst_reg_n` is low, as the interface states from release 1.5 on (doc/interface.rst, Resets and modes) | release 1.7, the metal change of releases 1.3 and 1.6 (levels `grillet_eco2` and `grillet_small_eco1`), and release 1.8, which replaces it. The grade keeps it. |
| P1 | With `reg_req` held after `reg_ack` across a core reset, the core performs the acknowledged access again after the reset. Its second acknowledge can answer the next access before that is performed, with the old read data, and a held write can then be performed at the next access's address with its data, so a read can write. A write acknowledged before the reset stands after it (doc/design_review.rst, P1). | 1.0 to 1.6, the 1.4 grade included, and every sky130 reference before release 1.7's | once `reg_ack` is high, `reg_req` must fall at least one clk_reg cycle before a core reset ends (doc/interface.rst, Revisions) | release 1.7, the same metal change, and release 1.7's sky130 reference, and release 1.8. The grade keeps it. |
| A1 | A cube read that reads a macro loads its read data one clk_core edge after its acknowledge rises. A core reset that starts between the clk_reg edge that takes that acknowledge and the load stops the load, and `reg_ack` rises in the reset with the previous read's data (doc/design_review.rst, A1). | 1.0 to 1.7, the 1.4 grade included, and every sky130 reference before release 1.8's | discard the data of a cube read whose `reg_ack` rises while `rst_core_n` is low (doc/interface.rst, Revisions) | release 1.8, the metal change of releases 1.3 and 1.6 in the same levels, and release 1.8's sky130 reference; `REVISION` reads 3 there. The grade keeps it. |

## Closed and open

Two parts miss the plan's global route without overflow (design review R6), which sign-off
does not judge and signoff/pending lists. Release 1.3 keeps release 1.2's global route,
whose last run has 10 gcell edges over the router's adjusted capacity, by 11 tracks in
all, at the inner corners of the two back-to-back macro pairs; every one has free tracks,
and detailed routing ends with no violation. Three trials that kept cells away from those
corners (gr-1 to gr-3) left one edge a track over, below the south-east corner of FB2,
whose capacity the macro cuts, and each moved the clock tree's spread over its budget (up
to 0.337 ns slow on extraction, 0.238 ns fast on the global route estimate). What limits
it is the tree, which meets its budget on this placement and its routes, which a
metal-only change keeps, but not yet over a new placement or a new global route of the
clock nets (runs/clock-sides.rst, Global route of cs-6). The derivative's last global
route leaves 9 gcell edges over by one track each, at the inner corners of the
back-to-back pairs, all with free real tracks; three attempts reached 8 edges at best
(runs/derivative.rst, Global route). Release 1.4's own layout meets the target.

Open, not targets:

- The derivative's power (18.250 mW) is 0.9% under release 1.3's and its slow skew
  (0.280 ns) 0.02 ns under the budget, so a change to it has little room in either.
- The planted-fault check of the rebuild-round survivor proof (`check-mutant-rebuild-round`)
  ran past its 900 s time-out in release 1.7's `make signoff` and failed as it must in 34 s
  when run again in the same checkout; why the first try took so long was not found
  (runs/release-1.7.rst).
- Mutant 94 of `--seed 5` (the report output taking a command while its port register
  still holds a beat) moves only the cycle in which the next packet is first offered,
  which the interface leaves free, so no run can catch it and no proof of equality holds.
- Sign-off's draw put no mutant in release 1.3's changed RTL, so the change's mutants rest
  on three other draws (`--seed 1` to `3`), which caught the three drawn there, and on the
  patched bench failing on release 1.2's RTL. The proof of mutant 15 rests on where the
  cube's four readers take its data, which was read from their RTL and not proved.
- The requirements' wording of release 1.3's `[frozen]` table listed the signal metals
  under `layers`; the configuration holds the grid's top layers there and `base_layers`
  the rest (runs/metal-eco.rst). The change rerouted nine nets, two clock nets among
  them, which moved the tree's spread by 3 ps (design review E1).
- The grade's routed clock evening gained 0.021 ns where it was first judged alone
  (fast-5) and is kept in the grade's flow.
- The IR figure assumes ideal sources on the TopMetal1 pins. The SRAMs' BIST ports are
  tied off and the memories are not covered by scan (doc/integration.rst). Sign-off's
  `rtl` check is not a full proof on 611 compare points, which `make eq-final` covers. The
  scan enable tree, repaired against 40 ns, had up to 1.7 ns of slew at the slow corner
  (limit 2.5 ns) and about 7 ns of insertion in whole-5. 349 clk_core ends of the register
  port crossings must be masked after a capture that pulses both clocks. The gate copies
  are not in the sky130 reference, which has no layout.
- `duplicates` lists the mutant miters' port lists, the frame buffer's macro model (the
  cube's but for one name), the bench's two clock moves, and release 1.8's spare-cell
  stage against release 1.3's metal change script (the spare query, the reconnection and
  the reroute), which stays as it is so that release 1.3 rebuilds bit for bit, and the
  bench mutant lists of B1, P1 and A1 against each other and the released ones, each a
  list of calls of one define with its own arguments.

The release 1.8 work fixed erratum A1 in the metal layers of both parts in production,
laid both out again from their bases with all three errata's patches, and signed them off
in the project's checkout (runs/erratum-a1.rst): `--release` runs gave SIGNOFF PASS, 31 passed, at both levels, with the proof, every project
check, the masks, the bench mutants and the hand-off views. Not done: release runs
(`--release`) and `make signoff` from clean checkouts of the release commit. The grade of
release 1.4 keeps all three errata. The mutant of B1's `REVISION` line
(`tests/mutants/b1_revision.*`) no longer matches the sources, which set 3, and runs at
4cfb3b1. What `cut_read` leaves out, from its own notes: resets in the first 0.4 ns
after the acknowledge edge, clk_reg edges in the last 2.2 ns (8.68 ns) or 3.1 ns
(13.02 ns) of that clk_core cycle, which the bench's R0 margin of 0.5 ns rules out, a
second read cut before the clk_reg edge, `CUBE_Q` reads, reads waiting behind a busy
engine, other reset lengths, and delays: sign-off's gate-level runs of the bench passed it
on the synthesized and final netlists, with zero delays.

The release 1.7 work fixed errata B1 and P1 in the metal layers of both parts in
production, with a patch finder that takes the changed cones from the netlists and maps
them onto the spare types, reviewed before its signing runs (doc/design_review.rst, H1 to
H3), signed off both levels (runs/erratum-b1.rst, runs/erratum-p1.rst) and released them
from clean checkouts (runs/release-1.7.rst). There `make signoff` stopped on a time-out of
one planted-fault proof of release 1.2 under load, before its sixth level; both were run
after it in the same checkout. Still open from it: the grade of release 1.4, which keeps
both errata, and the bench's blind spots that its authors listed. For B1, a held register loading in the first two
clk_reg cycles after the release cannot be seen at the ports, the cut write is always
THRESHOLD, and no cut falls within 0.5 ns of the deciding clk_core edge. For P1,
`held_request` never saw an early acknowledge with the right data, held reads hit the
window in few trials, and held cube reads, `COMMIT`, `FRAMING_ERRORS`, test mode and a
reset before `reg_ack` rises are not covered; `cut_crossing` fails its own self-checks at
13.02 ns, a period at which no sign-off run uses the bench (runs/erratum-p1.rst).

The release 1.6 work closed the derivative, planned from the macro columns and channels
and reviewed before its first run (doc/design_review.rst, D1 to D7), in eight runs
(runs/derivative.rst), signed off at every target but the global route. The reset release
windows at the pins now use the synchronizer flops' recovery and removal arcs read from
the Liberty at the layout's slews, at every level (doc/integration.rst, Clocks and
resets), where release 1.5 allowed 0.3 ns. Earlier work is kept in doc/release_notes.rst.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/kit/ihp` and `rtl/kit/sky130` hold the memory and clock-gate wrappers |
| `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC of both modes, and the sky130 reference constraints |
| `flow/ihp/` | layout settings and hook scripts (floorplan, macros, pins, grid, scan, placement) |
| `scripts/`, `tests/` | the project's own checks, their benches and their bad inputs |
| `signoff/` | sign-off configuration and locked limits; the pending list of the targets not met |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | run table, run records and pictures |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building

The tools needed are those of `tools/README.rst` (synthesis, layout, simulation and
equivalence, with the step that each runs), OpenROAD-flow-scripts with the IHP SG13G2 and
sky130A kits, Verilator, SymbiYosys with Z3 for the survivor proofs, ImageMagick for the
pictures, and the sign-off command `signoff`, which is the project's sign-off. Every tool
that the requirements name is served on this machine, so none stands in for another.

```
make synth      # IHP netlist
make ref        # sky130 reference netlist and its reports
make place      # floorplan, grid, scan and placement
make final      # clock tree, routing, routed ECO, GDS, final netlist and pictures
make eq         # equivalence of the placed netlist with the RTL
make eq-final   # equivalence of the final netlist with the RTL
make power-breakdown  # power by group and unit, after the sign-off run
make handoff    # hand-off views and their checks against the layout
make signoff    # the six sign-off runs (release 1.2's block, the 1.3 change, the 1.4 grade, the 1.6 derivative, release 1.8's two changes), three at a time, and the own checks
make eco1       # release 1.3: the metal change on release 1.2's final database, GDS, timing
make eco1-cones # the cones of release 1.2's netlist that the patched RTL moves
make eco1-eq-final eco1-checks eco1-masks eco1-handoff  # the change's proof, checks, masks, views
make pictures   # small copies of the layout pictures for runs/
make fast-final # release 1.4: the 125 MHz grade from synthesis to GDS, in build/fast/
make fast-signoff fast-handoff  # the grade's sign-off with its own checks and the drop-in check, its views
make fast-RULE  # any rule above, run for the grade (fast-place, fast-eq-final, fast-check-clock-tree)
make small-final # release 1.6: the cost-down derivative from synthesis to GDS, in build/small/
make small-signoff small-handoff  # the derivative's sign-off with its own checks and views, its views alone
make small-RULE # any rule above, run for the derivative (small-place, small-check-utilization, small-reset-windows)
make small-pictures  # the derivative's routed layout and congestion map for runs/
make eco2 small_eco1 # release 1.8: the errata B1, P1 and A1 patch and metal change on releases 1.3 and 1.6, GDS, timing, new paths
make eco2-ref   # release 1.8's sky130 reference, from the same patched sources
make eco2-signoff small_eco1-signoff  # their sign-off, proof, own checks, masks, bench mutants and hand-off views
make b1-bench-mutants p1-bench-mutants a1-bench-mutants  # mutants of the lines that each erratum's fix changes, each caught by its bench run
make released-bench  # release 1.3's bench on release 1.8's RTL, failing only where the change acts
make channel-counts  # cell area and crossing nets of the column channels (runs/derivative.rst)
```

The RTL is frozen (see doc/plan.rst, Size and outline). An RTL change now needs a reason
from a report, a review or a failing test, named in its commit.

Test command (what CI runs):

```
make ci
```
