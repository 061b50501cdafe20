# grillet

Grillet-PSE is the multi-pen frequency survey engine of the touch controller. Once per
touch frame it takes a 256-sample window of 32 receive channels from the AFE decimator,
mixes every channel against eight candidate frequencies, despreads the chip values against
eight pen ID codes, and finds up to four pens by repeated peak search and cancellation. It
is one flat hard block on IHP SG13G2 at 115.2 MHz with ten SRAM macros, in a frozen outline
of 2,493.60 x 1,564.92 um. The same RTL, synthesized for sky130 at 76.8 MHz, is the
reference netlist of the port.

![routed layout](runs/grillet_routed.png)

The block is **signed off** on its closed layout: the whole sign-off run whole-3 on the
layout of commit 28aeb33 gave `SIGNOFF PASS grillet`, every project check of
`make signoff` passed on the same layout (runs/signoff.rst), and the release run from
clean checkouts of commit 9ee7230 passed the release bars (Release 1.0 below).

## Targets and results

Figures from whole-3 (`signoff run --record` on the layout of commit 28aeb33, runs/signoff.rst)
unless the row names another run. Timing is sign-off's, on its own extraction, at the slow
corner (1.08 V, 125 C) for setup and both corners for hold, with 5% derates.

| Target | Requirement | Measured | Run, commit | Status |
|---|---|---|---|---|
| core clock | 115.2 MHz (8.68 ns), setup uncertainty 0.26 ns | worst setup +0.916 ns (shift, reset recovery from `rst_core_n`); clk_core register paths +1.089 ns (func) | whole-3, 28aeb33 | met |
| hold | 50 ps uncertainty, slow and fast corners | +0.134 ns (fast, a scan hop in cube bank 0's wrapper) | whole-3, 28aeb33 | met |
| register port clock | 48 MHz, uncertainty 0.62 ns, asynchronous | clk_reg register paths +17.26 ns; crossing bounds clk_reg to clk_core +1.491 ns, clk_core to clk_reg +7.082 ns | whole-3 (runs/worst-paths.rst), 28aeb33 | met |
| sample stream in | 3.5 ns from the mean clock arrival | input paths to clk_core +1.326 ns (worst of all clk_core inputs) | whole-3, 28aeb33 | met |
| report stream out | 3.9 ns | clk_core outputs +2.676 ns | whole-3, 28aeb33 | met |
| register port | 10.4 ns each way | inputs to clk_reg +7.787 ns, clk_reg outputs +9.069 ns | whole-3, 28aeb33 | met |
| port skew | registers on port paths within sign-off's bound | 0.058 ns | whole-3, 28aeb33 | met |
| clock tree skew | 0.30 ns slow, 0.15 ns fast (doc/plan.rst, Clock tree) | 0.270 ns slow, 0.103 ns fast over all clk_core registers (`make check-clock-tree`); sign-off 0.248 ns | int-4 / whole-3, 28aeb33 | met |
| modes | func and shift, full scan, clock gating | both modes timed; 8 chains of 833 to 834 flops and 87 on clk_reg shift through (`make check-scan`) | whole-3 own checks, 28aeb33 | met |
| search cycles, four pens | at most 55,000 | 52,571 (`+test=workload`) | whole-3, 28aeb33 | met |
| outline | near 1.6:1, 56% starting utilization, frozen | die 2,493.60 x 1,564.92 um (3,902,285 um2 goal met), core 1.60:1 at 56.0%, 60.0% after routing | whole-3, 28aeb33 | met |
| edges | samples west, reports and register port east | held by the floorplan check | ci-flow, 28aeb33 | met |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | routing passes with top layer Metal5 | whole-3, 28aeb33 | met |
| static IR drop | 3% per rail | 0.098% (1.17 mV) at 25.9 mW, fed over the TopMetal1 pins | whole-3, 28aeb33 | met, see note |
| SRAM clock advance | at least 0.9 ns slow, 0.35 ns fast | 1.085 ns slow, 0.473 ns fast (`make check-advance`) | whole-3 own checks, 28aeb33 | met |
| port equivalence | bit-identical reports, sky130 reference against the routed IHP netlist | 134 beats identical, 52,571 cycles each (`make check-port`) | whole-3 own checks, 28aeb33 | met |
| one source | kit code only in wrappers, clock gates, constraints | `make check-onesource` passes | whole-3 own checks, 28aeb33 | met |
| coverage | 90% of lines and branches | 98.5% lines, 97.2% branches | whole-3, 28aeb33 | met |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 17 of 20; survivors 3 and 109 proved, 15, 18, 90, 110 argued (tb/README.rst) | whole-3, 28aeb33 | met |
| global route before detailed routing | no overflow | 0 gcell edges over | int-4, 28aeb33 | met |
| flow against sign-off | within about 25 ps | setup within 2 ps, fast hold 9 ps lower in the flow (runs/routed-eco.rst) | int-4 / whole-3, 28aeb33 | met |
| DRC, LVS | no marker, every pin on its net | pass, pass | whole-3, 28aeb33 | met |
| size | synthesized cells within 1.5 times the 64,000 ceiling | 54,494 synthesized, 62,416 placed | whole-3, 28aeb33 | met |
| sky130 reference | synthesized at 76.8 MHz | 28,408 cells, 18 SRAMs, 0.351 mm2 of cells (typical corner only, an estimate) | make ref, 28aeb33 | met |
| sign-off | SIGNOFF PASS in one whole run | SIGNOFF PASS | whole-3, 28aeb33 | met |

The IR figure feeds the grid over all of its TopMetal1 pins as ideal sources, since the
chip's bumps are not known here, so it leaves out the chip's own drop down to those pins.
The sky130 figures rest on the typical corner alone, because the sky130 SRAMs have only a
typical view, and are estimates.

## Closed and open

Closed: every target above, with no pending row in signoff/pending. The global route
overflow was removed at its cause (runs/global-route.rst), the routed ECO stage repairs on
sign-off's extraction (runs/routed-eco.rst), and the 0.85 ns of clock skew came from two
frame buffer leaf nets routed round a back-to-back macro pair, which the clock tree hook now
moves (runs/clock-tree.rst).

Open, and not a target: four mutant survivors (15, 18, 90, 110) are argued and not proved;
the IR figure assumes ideal sources on the block's TopMetal1 pins; the SRAMs' BIST ports are
tied off and the memories are not covered by scan (doc/integration.rst).

## Release 1.0

Release 1.0 is commit 9ee7230. From clean checkouts of it, `make signoff` gave
`SIGNOFF PASS grillet: 30 passed` with every project check passing, `make handoff` wrote and
checked every view, and `signoff run signoff/grillet.toml --release` gave
`SIGNOFF PASS grillet: 30 passed`. Nothing was open. The release run leaves out the kit's
extra DRC rules above 10,000 cells; the whole run ran them and passed. See
runs/release-1.0.rst for what ran and the main figures.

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
