# grillet

Grillet-PSE is the multi-pen frequency survey engine of the touch controller. Once per
touch frame it takes a 256-sample window of 32 receive channels from the AFE decimator,
mixes every channel against eight candidate frequencies, despreads the chip values against
eight pen ID codes, and finds up to four pens by repeated peak search and cancellation. It
is one flat hard block on IHP SG13G2 at 115.2 MHz with ten SRAM macros, in a frozen outline
of 2,493.60 x 1,564.92 um. The same RTL, synthesized for sky130 at 76.8 MHz, is the
reference netlist of the port.

![routed layout](runs/grillet_routed.png)

Release 1.1 (commit 10d5726) is the block's **signed-off** release. The work for release
1.2 adds spare cells for metal-only changes and times the scan enable and the capture
cycle in shift mode, in the same outline, floorplan and pins. Its layout passes the whole
sign-off run (whole-6, `SIGNOFF PASS grillet: 29 passed`, runs/signoff.rst) and every
project check but one, and it is **not signed off**: the clk_core tree misses the plan's
skew budget (0.323 ns slow and 0.170 ns fast against 0.30 and 0.15 ns), and the block draws
19.03 mW against release 1.1's 18.95 mW. Both stand open in signoff/pending, so release 1.2
has not been made.

## Targets and results

Figures from whole-6 (`signoff run --record` on the layout of commit 09725bf,
runs/signoff.rst) and the project's own checks on that layout, unless the row names
another run. Timing is sign-off's, on its own extraction, at the slow corner (1.08 V,
125 C) for setup and both corners for hold, with 5% derates.

| Target | Requirement | Measured | Run, commit | Status |
|---|---|---|---|---|
| core clock | 115.2 MHz (8.68 ns), setup uncertainty 0.26 ns | worst setup +1.056 ns (func, clk_core register paths); shift +1.756 ns | whole-6, 09725bf | met |
| hold | 50 ps uncertainty, slow and fast corners | +0.130 ns (fast) | whole-6, 09725bf | met |
| register port clock | 48 MHz, uncertainty 0.62 ns, asynchronous | crossing bounds clk_reg to clk_core +1.756 ns; clk_core to clk_reg hold in shift +1.161 ns; all clk_reg paths met (runs/worst-paths.rst) | whole-6, 09725bf | met |
| sample stream in (`smp_*`) | 3.5 ns from the mean clock arrival | func +1.135 ns setup, +0.188 ns hold | whole-6, 09725bf | met |
| `smp_ready` out | 3.5 ns | func +2.292 ns setup, +0.794 ns hold | whole-6, 09725bf | met |
| report stream out (`rpt_*`) | 3.9 ns | func +3.042 ns setup, +0.247 ns hold | whole-6, 09725bf | met |
| `rpt_ready` in | 3.9 ns | func +1.589 ns setup, +0.194 ns hold | whole-6, 09725bf | met |
| register port in (`reg_*`) | 10.4 ns | func +8.045 ns setup, +0.130 ns hold | whole-6, 09725bf | met |
| register port out (`reg_*`) | 10.4 ns | func +9.011 ns setup, +0.161 ns hold | whole-6, 09725bf | met |
| scan ports (`scan_*`) | 8 ns in shift | shift: in +30.259 ns setup, +0.170 ns hold; out +29.642 ns setup, +0.268 ns hold | whole-6, 09725bf | met |
| scan enable (`scan_en`) | 8 ns in shift, against clk_core, to every scan enable and clock gate test enable | +20.160 ns setup (slow), +0.215 ns hold (fast) over 6,855 pins | whole-6, 09725bf | met |
| port skew | registers on port paths within sign-off's bound | 0.209 ns | whole-6, 09725bf | met |
| clock tree skew | 0.30 ns slow, 0.15 ns fast (doc/plan.rst, Clock tree) | 0.323 ns slow, 0.170 ns fast over all clk_core registers (`make check-clock-tree`); sign-off 0.324 ns | whole-6 own checks, 09725bf | **not met**, pending (runs/clock-tree-spares.rst) |
| modes | func and shift, full scan, clock gating | both modes timed, shift with `scan_en` free and capture at the tester clock; 8 chains of 833 to 834 flops and 87 on clk_reg shift through all 933 clock gates (`make check-scan`) | whole-6 own checks, 09725bf | met |
| search cycles, four pens | at most 55,000 | 52,571 (`+test=workload`) | whole-6, 09725bf | met |
| power | at least 15% below release 1.0's 25.9 mW | 19.026 mW, 26.5% below | whole-6, 09725bf | met |
| power, release 1.2 | no more than release 1.1's 18.946 mW plus the spares' own (0.0002 mW) | 19.026 mW, 0.080 mW over; the register tree draws 0.093 mW more | whole-6, 09725bf | **not met**, pending |
| spare cells | clusters about 150 um apart over every standard-cell area, near 2% of the cell area | 112 clusters of 16 cells (1,792 cells, 21,947 um2, 2.6% of the design's cells), every design cell within 184 um of a cluster (`make check-floorplan`) | whole-6, 09725bf | met, 2.6% by the plan's mix (doc/plan.rst, Spare cells) |
| outline | near 1.6:1, 56% starting utilization, frozen | die 2,493.60 x 1,564.92 um (3,902,285 um2 goal met), 59.1% after routing | whole-6, 09725bf | met |
| edges | samples west, reports and register port east | held by the floorplan check; pins as in release 1.1 | ci-flow, 09725bf | met |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | routing passes with top layer Metal5 | whole-6, 09725bf | met |
| static IR drop | 3% per rail | 0.055% (0.66 mV) at 19.0 mW, fed over the TopMetal1 pins | whole-6, 09725bf | met, see note |
| SRAM clock advance | at least 0.9 ns slow, 0.35 ns fast | 1.277 ns slow, 0.555 ns fast (`make check-advance`) | whole-6 own checks, 09725bf | met |
| port equivalence | bit-identical reports, sky130 reference against the routed IHP netlist | 134 beats identical, 52,571 cycles each (`make check-port`) | whole-6 own checks, 09725bf | met |
| equivalence | final netlist equal to the RTL | `make eq-final`: EQUIVALENT on the routed, ECO'd netlist with the spares; sign-off's `rtl` check passes but notes 610 of 20,755 compare points resting on 20,000 random cycles | whole-6 own checks, 09725bf | met |
| one source | kit code only in wrappers, clock gates, constraints | `make check-onesource` passes | whole-6 own checks, 09725bf | met |
| coverage | 90% of lines and branches | 98.5% lines, 97.2% branches | whole-6, 09725bf | met |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20; survivors 3 and 109 proved, 15, 18, 110 argued (tb/README.rst) | whole-6, 09725bf | met |
| global route before detailed routing | no overflow | 0 gcell edges over | whole-6 layout, 09725bf | met |
| DRC, LVS | no marker, every pin on its net | pass, pass | whole-6, 09725bf | met |
| size | the specification estimates about 32,000 placed cells; the plan corrects this to 54,084 cells (0.737 mm2) at 6 lanes after the first synthesis (doc/plan.rst, Size and outline); sign-off's bar is 1.5 times the limits' 64,000 planned cells for the synthesized netlist | 43,808 synthesized; 54,892 placed, of which 1,792 spare; cell area 0.861 mm2, of which 0.022 mm2 spare | whole-6, 09725bf | estimate exceeded, as the plan records; sign-off's bar met |
| sky130 reference | synthesized at 76.8 MHz | 27,604 cells with 696 bank gates, 18 SRAMs, 0.309 mm2 of cells (typical corner only, an estimate) | make ref, e16d781 | met |
| sign-off | SIGNOFF PASS in one whole run, and the project's checks | SIGNOFF PASS; the clock tree report fails on the skew budget | whole-6, 09725bf | **not met** (skew) |

The IR figure feeds the grid over all of its TopMetal1 pins as ideal sources, since the
chip's bumps are not known here, so it leaves out the chip's own drop down to those pins.
The sky130 figures rest on the typical corner alone, because the sky130 SRAMs have only a
typical view, and are estimates. The hold and setup slack of each port interface are the
worst over both corners (runs/worst-paths.rst, Worst slack by interface); shift mode keeps
the same budgets on every port.

## Release 1.1 and the release 1.2 layout

| Figure | Release 1.1 (whole-4, e16d781) | Release 1.2 layout (whole-6, 09725bf) |
|---|---|---|
| power, sign-off | 18.946 mW | 19.026 mW (spares 0.0002 mW) |
| clock network: register tree, delay chain, SRAM tree, gates | 3.67, 0.19, 0.99, 1.11 mW | 3.76, 0.19, 1.00, 1.10 mW |
| standard-cell area, with spares | 0.843 mm2 | 0.861 mm2 |
| standard-cell area, without spares | 0.843 mm2 | 0.839 mm2 |
| cells, synthesized | 43,808 | 43,808 |
| cells, placed, without spares | 52,744 | 53,100 |
| spare cells | none | 1,792 in 112 clusters, 21,947 um2 |
| setup, hold | +0.620 ns, +0.134 ns | +1.056 ns, +0.130 ns |
| scan enable slack, shift | not timed | +20.160 ns setup, +0.215 ns hold |
| clock tree skew, slow and fast | 0.244 ns, 0.126 ns | 0.323 ns, 0.170 ns |
| IR drop | 0.065% | 0.055% |
| search cycles | 52,571 | 52,571 |

Power by group comes from `make power-breakdown` (runs/power-breakdown.rst, and
runs/clock-tree-spares.rst for the release 1.2 layout). Release 1.0 (whole-3, 28aeb33) drew
25.87 mW with 0.896 mm2 of cells and 62,416 placed cells.

## Release 1.2

Release 1.2 has not been made. Its layout passes sign-off, but the clock tree skew and the
power against release 1.1 stand open in signoff/pending, and the release needs every
target met, so the clean-checkout `make signoff`, `make handoff` and
`signoff run signoff/grillet.toml --release` were not run for it. On the working build of
whole-6, `make handoff` wrote and checked every view (Liberty arcs within 3.6 ps of the
layout's timing, 242 LEF pins, the shift SDC constraining `scan_en`).

## Release 1.1

Release 1.1 is commit 10d5726. From clean checkouts of it, `make signoff` gave
`SIGNOFF PASS grillet: 30 passed` with every project check passing, the final netlist
proved equal to the RTL and the power breakdown run, `make handoff` wrote and checked every
view, and `signoff run signoff/grillet.toml --release` gave `SIGNOFF PASS grillet: 30 passed`
with the record within 2% of runs/signoff.csv. Nothing was open. Both checkouts built the
layout of whole-4. See runs/release-1.1.rst for what ran and the main figures. It stays
buildable from its commit: `git checkout 10d5726`, then `make signoff` and `make handoff` in
a clean checkout rebuild its layout, sign-off run and views.

## Release 1.0

Release 1.0 is commit 9ee7230. From clean checkouts of it, `make signoff` gave
`SIGNOFF PASS grillet: 30 passed` with every project check passing, `make handoff` wrote and
checked every view, and `signoff run signoff/grillet.toml --release` gave
`SIGNOFF PASS grillet: 30 passed` (runs/release-1.0.rst). It stays buildable from its
commit: `git checkout 9ee7230`, then `make signoff` and `make handoff` in a clean checkout
rebuild its layout, sign-off run and views. Its record is runs/release-1.0.rst, and its
figures stand in the table above.

## Closed and open

Closed in the release 1.2 work: `scan_en` is an input of the shift mode with the scan
budget, its tree is timed and repaired in both modes, capture is timed at the tester clock,
and the crossings of a capture are timed or bounded with their reasons (runs/scan-enable.rst,
doc/integration.rst, Scan); spare cells are placed, tied and counted apart, and every check
takes them (runs/spare-cells.rst); the plan's changes were reviewed before the first run
(doc/design_review.rst, S1 to S7).

Open: the clock tree skew budget (0.323 and 0.170 ns against 0.30 and 0.15 ns) after three
attempts, and the power limit of release 1.2 (0.080 mW over), both in signoff/pending with
their cause (runs/clock-tree-spares.rst). Not targets: three mutant survivors (15, 18, 110)
are argued and not proved; the IR figure assumes ideal sources on the block's TopMetal1
pins; the SRAMs' BIST ports are tied off and the memories are not covered by scan
(doc/integration.rst); sign-off's own `rtl` check is not a full proof on 610 compare
points, which `make eq-final` covers; the scan enable tree, repaired against 40 ns, had up
to 1.7 ns of slew at the slow corner (limit 2.5 ns) and about 7 ns of insertion in whole-5; 349
clk_core ends of the register port crossings must be masked after a capture that pulses
both clocks.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/kit/ihp` and `rtl/kit/sky130` hold the memory and clock-gate wrappers |
| `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC of both modes, and the sky130 reference constraints |
| `flow/ihp/` | layout settings and hook scripts (floorplan, macros, pins, grid, scan, placement) |
| `scripts/`, `tests/` | the project's own checks, their benches and their bad inputs |
| `signoff/` | sign-off configuration, locked limits and the pending list |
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
make signoff    # the whole sign-off run and the project's own checks
make pictures   # small copies of the layout pictures for runs/
```

The RTL is frozen (see doc/plan.rst, Size and outline). An RTL change now needs a reason
from a report, a review or a failing test, named in its commit.

Test command (what CI runs):

```
make ci
```
