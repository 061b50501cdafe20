include = ["signoff/grillet_fast.limits.toml", "signoff/grillet_block.toml"]
design = "build/fast/design.json"
patience = 3

[files]
synth = "build/fast/synth/grillet.v"
def = "build/fast/pnr/final.def"
gds = "build/fast/pnr/final.gds"

# The grade reads the block's constraints with the functional core period at 8.0 ns, which
# also sets the bounds of the register port crossings and of the resets.
[[mode]]
name = "func"
sdc = ["constraints/grillet.sdc"]
vars = { CORE_PERIOD = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/grillet.sdc"]
vars = { CORE_PERIOD = "8.0" }

# power on the workload at 8.0 ns: release 1.3's 18.413 mW scaled by 8.68/8.0, plus 3%
[[goal]]
figure = "power_mw"
max = 20.58
