# grillet

Grillet-PSE is the multi-pen frequency survey engine of the touch controller. Once per
touch frame it takes a 256-sample window of 32 receive channels from the AFE decimator,
mixes every channel against eight candidate frequencies, despreads the chip values against
eight pen ID codes, and finds up to four pens by repeated peak search and cancellation. It
is one flat hard block on IHP SG13G2 at 115.2 MHz with ten SRAM macros. The same RTL,
synthesized for sky130 at 76.8 MHz, is the reference netlist of the port.

![placed layout](runs/grillet_placed.png)

The block is **not signed off**. It is placed on its floorplan; the clock tree, routing and
the whole sign-off run are the next work.

## Targets and results

Figures from commit d6fc904 unless a row names another, at the slow corner (1.08 V, 125 C).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| core clock | 115.2 MHz (8.68 ns), setup uncertainty 0.26 ns | placed func setup WNS +0.161 ns, TNS 0 | runs/placement.rst, place-2 |
| register port clock | 48 MHz, uncertainty 0.62 ns | placed setup WNS +7.415 ns | place-2 |
| hold | 50 ps uncertainty, slow and fast | -0.646 ns on SRAM inputs (no clock tree yet) | place-2 |
| port budgets | 3.5 / 3.9 / 10.4 ns | constrained; judged only after routing | |
| search cycles, four pens | at most 55,000 | see tb/pending | |
| outline | near 1.6:1 at 56% starting utilization | core 2,472.00 x 1,542.24 um (1.60:1) at 56.0% | place-2 |
| cells | planned 64,000 (limit file) | 54,084 synthesized at 6 lanes | runs/first-synthesis.rst |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | held by the floorplan check | place-2 |
| static IR drop | 3% per rail | not yet measured on a routed layout | |
| port equivalence | bit-identical reports, sky130 against IHP | not yet run | |
| sign-off | SIGNOFF PASS | not yet run whole | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/kit/ihp` and `rtl/kit/sky130` hold the memory and clock-gate wrappers |
| `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC of both modes, and the sky130 reference constraints |
| `flow/ihp/` | layout settings and hook scripts (floorplan, macros, pins, grid, scan, placement) |
| `scripts/` | the project's own checks |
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
make eq         # equivalence of the placed netlist with the RTL
```

Test command (what CI runs):

```
make ci
```
