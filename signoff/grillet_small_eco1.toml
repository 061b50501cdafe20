include = ["signoff/grillet_small_eco1.limits.toml", "signoff/grillet_block.toml"]
design = "build/eco2/design.json"
patience = 3

[files]
synth = "build/eco2/synth/grillet.v"
def = "build/small_eco1/pnr/final.def"
gds = "build/small_eco1/pnr/final.gds"

# both modes at the released core period
[[mode]]
name = "func"
sdc = ["constraints/grillet.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grillet.sdc"]

# Release 1.6's layout, changed in the signal metals Metal1 to Metal5 and their vias alone,
# with the same held layers as release 1.3's change.
[frozen]
start = "build/small/pnr/final.def"
keep = ["ports", "base_layers", "clock_tree", "pins", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.8 reconnects spare cells of release 1.6 and changes no cell, place or fill"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the plan's bound (plan, Errata B1, P1 and A1 in the metal layers)
[[goal]]
figure = "nets_rerouted"
max = 40
