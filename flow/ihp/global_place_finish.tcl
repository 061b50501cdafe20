source $::env(DESIGN_DIR)/clock_gate_sides.tcl
source $::env(DESIGN_DIR)/fanout_trees.tcl
source $::env(DESIGN_DIR)/spare_cells.tcl
