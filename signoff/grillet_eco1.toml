include = ["signoff/grillet_eco1.limits.toml", "signoff/grillet_block.toml"]
design = "build/eco1/design.json"
patience = 3

[files]
synth = "build/eco1/synth/grillet.v"
def = "build/eco1/pnr/final.def"
gds = "build/eco1/pnr/final.gds"

# both modes at the released core period
[[mode]]
name = "func"
sdc = ["constraints/grillet.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grillet.sdc"]

# Release 1.2's layout, changed in the signal metals Metal1 to Metal5 and their vias
# alone. The layers listed here are the ones held unchanged: the grid's top layers and
# their vias, while base_layers holds every cell, place and fill.
[frozen]
start = "build/grillet/pnr/final.def"
keep = ["ports", "base_layers", "clock_tree", "pins", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.3 reconnects spare cells of release 1.2 and changes no cell, place or fill"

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

[[goal]]
figure = "nets_rerouted"
max = 130
