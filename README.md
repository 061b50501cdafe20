# grillet

Grillet-PSE is the multi-pen frequency survey engine of the touch controller. Once per
touch frame it takes a 256-sample window of 32 receive channels from the AFE decimator,
mixes every channel against eight candidate frequencies, despreads the chip values against
eight pen ID codes, and finds up to four pens by repeated peak search and cancellation. It
is one flat hard block on IHP SG13G2 at 115.2 MHz with ten SRAM macros. The same RTL,
synthesized for sky130 at 76.8 MHz, is the reference netlist of the port.

![routed layout](runs/grillet_routed.png)

The block is **not signed off**. It is routed and streamed in its frozen outline (die
2,493.60 x 1,564.92 um), and the RTL is frozen. No whole sign-off run has passed yet: the
last whole run (on the layout before commit a56be22) failed only on names in the written
netlist, which a56be22 mended, and on missing crossing entries, which eeb7b1d added. The
checks that the fixes touched were then rerun on the final layout (subset run below), and
pass. LVS passes on the final layout. DRC passed on the earlier layout, and its rerun on the
final one had not finished when this was written; see runs/signoff.rst for what was run
on which layout.

## Targets and results

Figures from the sign-off subset run on commit eeb7b1d's layout (checks logic, timing,
layout and gatesim; runs/signoff.rst), the bench and mutants from the whole run on
commit 92c1624, and the SRAM clock advance from `make check-advance`.

| Target | Requirement | Measured | Status |
|---|---|---|---|
| core clock | 115.2 MHz (8.68 ns), setup uncertainty 0.26 ns, slow corner, 5% OCV | setup slack +0.655 ns (func and shift) | met |
| hold | 50 ps uncertainty, slow and fast corners | hold slack +0.030 ns (fast) | met |
| register port clock | 48 MHz, uncertainty 0.62 ns, asynchronous | within the setup slack above; crossings listed and passed | met |
| port budgets | sample 3.5 ns, report 3.9 ns, register 10.4 ns, from the mean clock arrival | sdc and slack pass; port skew 0.144 ns | met |
| modes | func and shift, full scan, clock gating | both modes timed; 8 chains of 833 to 834 flops and 87 on clk_reg shift through (`make check-scan`) | met |
| search cycles, four pens | at most 55,000 | 52,571 (`+test=workload`) | met |
| outline | near 1.6:1, 56% starting utilization | core 2,473.44 x 1,542.24 um (1.60:1) at 56.0%, 59.9% after routing | met |
| edges | samples west, reports and register port east | held by the floorplan check | met |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | routing passes with top layer Metal5 | met |
| static IR drop | 3% per rail | 0.117% (1.40 mV) at 25.3 mW, fed over the TopMetal1 pins | met, see note |
| SRAM clock advance | at least 0.9 ns slow, 0.35 ns fast | 1.219 ns slow, 0.545 ns fast | met |
| port equivalence | bit-identical reports, sky130 reference against the routed IHP netlist | 134 beats identical, 52,571 cycles each (`make check-port`) | met |
| one source | kit code only in wrappers, clock gates, constraints | `make check-onesource` passes | met |
| coverage | 90% of lines and branches | 98.5% lines, 97.2% branches | met |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 | met |
| LVS | every pin on its net | passes on the final layout (decks-3) | met |
| DRC | no marker | passed on the layout before a56be22; not finished on the final layout | open |
| global route before detailed routing | no overflow | one gcell edge 2 tracks over its adjusted capacity | open |
| sign-off | SIGNOFF PASS in one whole run | not yet | open |

The IR figure feeds the grid over all of its TopMetal1 pins as ideal sources, since the
chip's bumps are not known here, so it leaves out the chip's own drop down to those pins.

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

The tools needed are those of `tools/README.rst`, OpenROAD-flow-scripts with the
IHP SG13G2 and sky130A kits, Verilator, ImageMagick for the pictures, and the sign-off
command `signoff`, which is the project's sign-off.

```
make synth      # IHP netlist
make ref        # sky130 reference netlist and its reports
make place      # floorplan, grid, scan and placement
make final      # clock tree, routing, GDS, final netlist and pictures
make eq         # equivalence of the placed netlist with the RTL
make handoff    # GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode
make signoff    # the whole sign-off run and the project's own checks
```

The RTL is frozen (see doc/plan.rst, Size and outline). An RTL change now needs a reason
from a report, a review or a failing test, named in its commit.

Test command (what CI runs):

```
make ci
```
