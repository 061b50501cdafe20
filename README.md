# grillet

Grillet-PSE is the multi-pen frequency survey engine of the touch controller. Once per
touch frame it takes a 256-sample window of 32 receive channels from the AFE decimator,
mixes every channel against eight candidate frequencies, despreads the chip values against
eight pen ID codes, and finds up to four pens by repeated peak search and cancellation. It
is one flat hard block on IHP SG13G2 at 115.2 MHz with ten SRAM macros, in a frozen outline
of 2,493.60 x 1,564.92 um. The same RTL, synthesized for sky130 at 76.8 MHz, is the
reference netlist of the port.

![routed layout](runs/grillet_routed.png)

The block is **signed off** on its gated layout: the whole sign-off run whole-4 on the
layout of commit e16d781 gave `SIGNOFF PASS grillet`, and every project check of
`make signoff` passed on the same layout (runs/signoff.rst). Release 1.1 gates the register
banks and draws 18.9 mW where release 1.0 drew 25.9 mW, in the same outline, floorplan and
pins, and its release run from clean checkouts of commit 10d5726 passed the release bars
(Release 1.1 below).

## Targets and results

Figures from whole-4 (`signoff run --record` on the layout of commit e16d781,
runs/signoff.rst) unless the row names another run. Timing is sign-off's, on its own
extraction, at the slow corner (1.08 V, 125 C) for setup and both corners for hold, with
5% derates.

| Target | Requirement | Measured | Run, commit | Status |
|---|---|---|---|---|
| core clock | 115.2 MHz (8.68 ns), setup uncertainty 0.26 ns | worst setup +0.620 ns (func, clk_core register paths); shift +1.257 ns | whole-4, e16d781 | met |
| hold | 50 ps uncertainty, slow and fast corners | +0.134 ns (fast) | whole-4, e16d781 | met |
| register port clock | 48 MHz, uncertainty 0.62 ns, asynchronous | crossing bounds clk_reg to clk_core +1.257 ns; all clk_reg paths met (runs/worst-paths.rst) | whole-4, e16d781 | met |
| sample stream in (`smp_*`) | 3.5 ns from the mean clock arrival | func +1.141 ns setup, +0.192 ns hold | whole-4, e16d781 | met |
| `smp_ready` out | 3.5 ns | func +2.645 ns setup, +0.648 ns hold | whole-4, e16d781 | met |
| report stream out (`rpt_*`) | 3.9 ns | func +2.937 ns setup, +0.225 ns hold | whole-4, e16d781 | met |
| `rpt_ready` in | 3.9 ns | func +1.370 ns setup, +0.160 ns hold | whole-4, e16d781 | met |
| register port in (`reg_*`) | 10.4 ns | func +7.890 ns setup, +0.143 ns hold | whole-4, e16d781 | met |
| register port out (`reg_*`) | 10.4 ns | func +9.048 ns setup, +0.157 ns hold | whole-4, e16d781 | met |
| scan ports (`scan_*`) | 8 ns in shift | shift: in +29.993 ns setup, +0.180 ns hold; out +29.636 ns setup, +0.206 ns hold | whole-4, e16d781 | met |
| port skew | registers on port paths within sign-off's bound | 0.092 ns | whole-4, e16d781 | met |
| clock tree skew | 0.30 ns slow, 0.15 ns fast (doc/plan.rst, Clock tree) | 0.244 ns slow, 0.126 ns fast over all clk_core registers, every gate branch reported (`make check-clock-tree`); sign-off 0.242 ns | whole-4 own checks, e16d781 | met |
| modes | func and shift, full scan, clock gating | both modes timed; 8 chains of 833 to 834 flops and 87 on clk_reg shift through all 933 clock gates (`make check-scan`) | whole-4 own checks, e16d781 | met |
| search cycles, four pens | at most 55,000 | 52,571 (`+test=workload`) | whole-4, e16d781 | met |
| power | at least 15% below release 1.0's 25.9 mW | 18.946 mW, 26.8% below | whole-4, e16d781 | met |
| outline | near 1.6:1, 56% starting utilization, frozen | die 2,493.60 x 1,564.92 um (3,902,285 um2 goal met), 58.6% after routing | whole-4, e16d781 | met |
| edges | samples west, reports and register port east | held by the floorplan check | ci-flow, e16d781 | met |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | routing passes with top layer Metal5 | whole-4, e16d781 | met |
| static IR drop | 3% per rail | 0.065% (0.78 mV) at 18.9 mW, fed over the TopMetal1 pins | whole-4, e16d781 | met, see note |
| SRAM clock advance | at least 0.9 ns slow, 0.35 ns fast | 1.163 ns slow, 0.508 ns fast (`make check-advance`) | whole-4 own checks, e16d781 | met |
| port equivalence | bit-identical reports, sky130 reference against the routed IHP netlist | 134 beats identical, 52,571 cycles each, both netlists gated alike (`make check-port`) | whole-4 own checks, e16d781 | met |
| equivalence | final netlist equal to the RTL | `make eq-final`: EQUIVALENT on the routed, ECO'd netlist; sign-off's `rtl` check passes but notes 611 of 20,755 compare points resting on 20,000 random cycles | whole-4 own checks, e16d781 | met |
| one source | kit code only in wrappers, clock gates, constraints | `make check-onesource` passes | whole-4 own checks, e16d781 | met |
| coverage | 90% of lines and branches | 98.5% lines, 97.2% branches | whole-4, e16d781 | met |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20; survivors 3 and 109 proved, 15, 18, 110 argued (tb/README.rst) | whole-4, e16d781 | met |
| global route before detailed routing | no overflow | 0 gcell edges over | whole-4 layout, e16d781 | met |
| DRC, LVS | no marker, every pin on its net | pass, pass | whole-4, e16d781 | met |
| size | synthesized cells within 1.5 times the 64,000 ceiling | 43,808 synthesized, 52,744 placed | whole-4, e16d781 | met |
| sky130 reference | synthesized at 76.8 MHz | 27,604 cells with 696 bank gates, 18 SRAMs, 0.309 mm2 of cells (typical corner only, an estimate) | make ref, e16d781 | met |
| sign-off | SIGNOFF PASS in one whole run | SIGNOFF PASS | whole-4, e16d781 | met |

The IR figure feeds the grid over all of its TopMetal1 pins as ideal sources, since the
chip's bumps are not known here, so it leaves out the chip's own drop down to those pins.
The sky130 figures rest on the typical corner alone, because the sky130 SRAMs have only a
typical view, and are estimates. The hold and setup slack of each port interface are the
worst over both corners (runs/worst-paths.rst, Worst slack by interface); shift mode keeps
the same budgets on every port.

## Release 1.0 and release 1.1

| Figure | Release 1.0 (whole-3, 28aeb33) | Release 1.1 (whole-4, e16d781) |
|---|---|---|
| power, sign-off | 25.87 mW | 18.95 mW |
| register clock pins | 10.76 mW | 4.18 mW |
| clock network: register tree, delay chain, SRAM tree, gates | 4.65, 0.10, 0.93, 0.02 mW | 3.67, 0.19, 0.99, 1.11 mW |
| register data side, hold multiplexers | 2.91, 0.18 mW | 3.01, 0.00 mW |
| other logic, SRAM macros | 4.62, 1.66 mW | 4.01, 1.66 mW |
| standard-cell area | 0.896 mm2 | 0.843 mm2 |
| cells, synthesized and placed | 54,494 and 62,416 | 43,808 and 52,744 |
| registers | 5,922 | 5,922 |
| clock gates | 8 unit gates | 8 unit gates and 925 bank gates over 5,357 bits |
| setup, hold | +0.916 ns, +0.134 ns | +0.620 ns, +0.134 ns |
| clock tree skew, slow and fast | 0.270 ns, 0.103 ns | 0.244 ns, 0.126 ns |
| IR drop | 0.098% | 0.065% |
| search cycles | 52,571 | 52,571 |

Power by group comes from `make power-breakdown`, which splits sign-off's figure from the
same activity and parasitics (runs/power-breakdown.rst): 25.83 mW against sign-off's
25.87 mW for release 1.0, and 18.82 mW against 18.95 mW for release 1.1. The register clock
pins fell most, since 5,357 register bits now stop their clocks while they hold, and the
gates themselves draw 1.11 mW. The SRAM clock tree (5.3%) and the delay chain (1.0%) were
left as they were (runs/clock-gating.rst).

## Release 1.1

Release 1.1 is commit 10d5726. From clean checkouts of it, `make signoff` gave
`SIGNOFF PASS grillet: 30 passed` with every project check passing, the final netlist
proved equal to the RTL and the power breakdown run, `make handoff` wrote and checked every
view, and `signoff run signoff/grillet.toml --release` gave `SIGNOFF PASS grillet: 30 passed`
with the record within 2% of runs/signoff.csv. Nothing was open. Both checkouts built the
layout of whole-4. See runs/release-1.1.rst for what ran and the main figures.

## Release 1.0

Release 1.0 is commit 9ee7230. From clean checkouts of it, `make signoff` gave
`SIGNOFF PASS grillet: 30 passed` with every project check passing, `make handoff` wrote and
checked every view, and `signoff run signoff/grillet.toml --release` gave
`SIGNOFF PASS grillet: 30 passed` (runs/release-1.0.rst). It stays buildable from its
commit: `git checkout 9ee7230`, then `make signoff` and `make handoff` in a clean checkout
rebuild its layout, sign-off run and views. Its record is runs/release-1.0.rst, and its
figures stand in the table above.

## Closed and open

Closed: every target above, with no pending row in signoff/pending. Synthesis gates the
register banks once it sees the resets and test inputs timed (runs/clock-gating.rst), the
tree is built with no skew on purpose, and the final netlist is proved equal to the RTL in
`make signoff`.

Open, and not a target: three mutant survivors (15, 18, 110) are argued and not proved;
the IR figure assumes ideal sources on the block's TopMetal1 pins; the SRAMs' BIST ports
are tied off and the memories are not covered by scan (doc/integration.rst); sign-off's own
`rtl` check is not a full proof on 611 compare points, which `make eq-final` covers.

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
