# Cost-down derivative: the block's flow in an outline of its own
# (plan, The cost-down derivative of release 1.6)
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# outline
export CORE_UTILIZATION = 66
export CORE_ASPECT_RATIO = 0.527
export FROZEN_DIE_AREA = 0 0 2493.600 1326.780
export FROZEN_CORE_AREA = 10.080 11.340 2483.520 1315.440

# floorplan
export PIN_REGION_ROWS = 6

# placement
export PLACE_DENSITY = 0.62
export PRE_DETAIL_PLACE_TCL = $(DESIGN_DIR)/port_buffers.tcl

# clock tree
export CLOCK_GATE_COLUMN_COPIES = 1
export CLOCK_REPEATER_UPSTREAM = 1

# routed ECO
export PORT_PATH_MAX_SLEW = 0.9
