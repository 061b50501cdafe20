include = ["signoff/grillet_small.limits.toml", "signoff/grillet_block.toml"]
design = "build/small/design.json"
patience = 3

[files]
synth = "build/small/synth/grillet.v"
def = "build/small/pnr/final.def"
gds = "build/small/pnr/final.gds"

# release 1.3's function in the derivative's outline, both modes at the released core period
[[mode]]
name = "func"
sdc = ["constraints/grillet.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grillet.sdc"]
