export DESIGN_NAME = grillet
export DESIGN_NICKNAME = grillet
export PLATFORM = ihp-sg13g2

# memories and corners
export ADDITIONAL_LEFS = \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
export ADDITIONAL_SLOW_LIBS = \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
export ADDITIONAL_GDS = \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
export CORNERS = slow fast

# floorplan
export CORE_UTILIZATION = 56
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN = 10
# outline frozen with the RTL (plan, Size and outline)
export FROZEN_DIE_AREA = 0 0 2493.600 1564.920
export FROZEN_CORE_AREA = 10.080 11.340 2483.520 1553.580
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/floorplan.tcl
export MAKE_TRACKS = $(DESIGN_DIR)/tracks.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl
export MACRO_PLACE_HALO = 20 20
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macro_place.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/mouth_blockages.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/pin_place.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/global_place_finish.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/report_place.tcl

# clock tree
export PRE_CTS_TCL = $(DESIGN_DIR)/clock_tree_setup.tcl
export CTS_CLUSTER_SIZE = 8
# The tree builder and the repair after it spend skew on purpose unless a
# limit is set, which took the register arrivals 0.39 ns apart at the slow
# corner once the bank clock gates were in. A limit of 0 asks for none and
# keeps the tree through repair. Left to pick inverters as well, the builder
# built the tree of the layout with spare cells from 2,246 inverters and 584
# buffers, where it had used 1,457 buffers before, and the register tree drew
# 0.38 mW more, so it is given buffers alone.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0 -no_inverters
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/clock_tree_finish.tcl
export CONSTRAINTS_SDC = $(SDC_FILE)

# timing repair
# Slack shrank from the estimates of the tree stage to sign-off's extraction
# (setup 1.56 ns to 0.65 ns, hold 0.10 ns to 0.03 ns), so repair keeps these
# margins in hand, and the routed ECO stage repairs to them again on the
# extracted layout.
export SETUP_SLACK_MARGIN = 0.2
export HOLD_SLACK_MARGIN = 0.1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/global_route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/global_route_final.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
