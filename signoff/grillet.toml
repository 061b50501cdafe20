include = ["signoff/grillet.limits.toml", "signoff/grillet_block.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/grillet/synth/grillet.v"
def = "build/grillet/pnr/final.def"
gds = "build/grillet/pnr/final.gds"

# both modes at the released core period
[[mode]]
name = "func"
sdc = ["constraints/grillet.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grillet.sdc"]
