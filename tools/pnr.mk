# Layout from the synthesized netlist through detailed placement, with the
# OpenROAD-flow-scripts stages run by laypnr. A stage reruns only when the
# content of its inputs changes, which the stamps under PNR_DIR follow.

PNR_NETLIST ?= $(or $(SYNTH_NETLIST),build/grillet/synth/grillet.v)
PNR_SDC ?= $(or $(IHP_SDC),constraints/grillet.sdc)
PNR_DIR ?= build/grillet/pnr
PNR_CPUS ?= $(or $(CPUS),0-7)
PNR_THREADS ?= $(or $(THREADS),8)
PNR_FLOW_ARGS ?=
# files that PNR_FLOW_ARGS names for placement, such as a speed grade's released pins
PNR_PLACE_EXTRA ?=
# A flow variant names its own settings file, which includes the block's and overrides some.
PNR_CONFIG ?= flow/ihp/config.mk
PNR_CONFIGS := $(sort flow/ihp/config.mk $(PNR_CONFIG))
LAYPNR_EXE ?= $(shell command -v $(or $(LAYPNR),laypnr))
OPENROAD_EXE_GUI ?= $(shell command -v openroad)
FLOW_HOME ?= /opt/orfs/flow

PNR_RESULTS := $(PNR_DIR)/results
PNR_PINNED := taskset -c $(PNR_CPUS)
# The flow's stage goals follow each other only through their files, so they run one
# at a time, also under a parallel make.
PNR_FLOW := $(PNR_PINNED) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(PNR_CONFIG)) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(abspath $(PNR_DIR)) \
  RESULTS_DIR=$(abspath $(PNR_RESULTS)) LOG_DIR=$(abspath $(PNR_DIR))/logs \
  REPORTS_DIR=$(abspath $(PNR_DIR))/reports OBJECTS_DIR=$(abspath $(PNR_DIR))/objects \
  OPENROAD_EXE=$(LAYPNR_EXE) NUM_CORES=$(PNR_THREADS) \
  SDC_FILE=$(abspath $(PNR_SDC)) SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) $(PNR_FLOW_ARGS)
PNR_LAYPNR := $(PNR_PINNED) $(LAYPNR_EXE) -exit -no_init -threads $(PNR_THREADS)

PNR_KIT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

PNR_FLOORPLAN_INPUTS := $(PNR_NETLIST) $(PNR_SDC) $(PNR_CONFIGS) \
  $(addprefix flow/ihp/,floorplan.tcl tracks.tcl scan_swap.tcl macro_place.tcl pdn.tcl) tools/pnr.mk
PNR_PLACE_INPUTS := $(PNR_CONFIGS) \
  $(addprefix flow/ihp/,mouth_blockages.tcl scan_stitch.tcl pin_place.tcl global_place_finish.tcl macro_detour.tcl \
  clock_gate_sides.tcl fanout_trees.tcl spare_cells.tcl report_place.tcl) $(PNR_PLACE_EXTRA)
PNR_PICTURE_INPUTS := flow/ihp/picture.tcl

PLACED_DEF := $(PNR_RESULTS)/3_place.def
PLACED_NETLIST := $(PNR_RESULTS)/3_place.v
PLACED_PICTURE := $(PNR_DIR)/grillet_placed.png

PNR_CTS_INPUTS := $(PNR_CONFIGS) $(PNR_SDC) \
  $(addprefix flow/ihp/,clock_tree_setup.tcl clock_channel_taps.tcl memory_clock_detach.tcl memory_clock_arrivals.tcl memory_clock_tree.tcl clock_tree_finish.tcl \
  macro_detour.tcl both_modes.tcl)
PNR_GRT_INPUTS := $(PNR_CONFIGS) flow/ihp/global_route_setup.tcl flow/ihp/global_route_final.tcl
PNR_ROUTE_INPUTS := $(PNR_CONFIGS)
PNR_ECO_INPUTS := $(PNR_CONFIGS) $(PNR_SDC) \
  $(addprefix flow/ihp/,routed_parasitics.tcl routed_timing.tcl routed_eco.tcl corner_parasitics.tcl both_modes.tcl) \
  $(if $(filter 1,$(PNR_ROUTED_CLOCK)),flow/ihp/routed_clock.tcl)
PNR_FINAL_INPUTS := $(PNR_CONFIGS)
PNR_CONGESTION_INPUTS := flow/ihp/congestion_picture.tcl flow/ihp/global_route_setup.tcl

CTS_DEF := $(PNR_RESULTS)/4_cts.def
GRT_DEF := $(PNR_RESULTS)/5_1_grt.def
ECO_DB := $(PNR_RESULTS)/5_4_eco.odb
ECO_DIR := $(PNR_DIR)/eco
FINAL_DEF := $(PNR_DIR)/final.def
FINAL_NETLIST := $(PNR_DIR)/final.v
FINAL_GDS := $(PNR_DIR)/final.gds
ROUTED_PICTURE := $(PNR_DIR)/grillet_routed.png
CONGESTION_PICTURE := $(PNR_DIR)/grillet_congestion.png
SPARE_PICTURE := $(PNR_DIR)/grillet_spares.png

.PHONY: floorplan place check-floorplan check-floorplan-case pnr-stamps clean-pnr
.PHONY: cts grt route eco final gds check-advance check-advance-case check-clock-tree check-clock-tree-case
floorplan: $(PNR_RESULTS)/2_floorplan.odb
place: $(PNR_RESULTS)/3_place.odb $(PLACED_DEF) $(PLACED_NETLIST) $(PLACED_PICTURE)
cts: $(PNR_RESULTS)/4_cts.odb
grt: $(PNR_RESULTS)/5_1_grt.odb $(CONGESTION_PICTURE)
route: $(PNR_RESULTS)/5_route.odb
eco: $(ECO_DB)
final: $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS) $(ROUTED_PICTURE) $(CONGESTION_PICTURE) $(SPARE_PICTURE)
gds: $(FINAL_GDS)

# content stamps
# written under a name of its own shell and renamed, as the sign-off makes of several
# levels can check one stamp at the same time
define pnr_stamp
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(1) > $$new || { rm -f $$new; exit 1; }; \
	  echo '$(LAYPNR_EXE) PNR_THREADS=$(PNR_THREADS) $(PNR_FLOW_ARGS)$(if $(PERIOD_SETTING), $(PERIOD_SETTING))' >> $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

$(PNR_DIR)/stamps/floorplan.sha256: $(PNR_NETLIST) $(PNR_SDC) pnr-stamps
	$(call pnr_stamp,$(PNR_FLOORPLAN_INPUTS))

$(PNR_DIR)/stamps/place.sha256: pnr-stamps
	$(call pnr_stamp,$(PNR_PLACE_INPUTS))

$(PNR_DIR)/stamps/picture.sha256: pnr-stamps
	$(call pnr_stamp,$(PNR_PICTURE_INPUTS))

$(PNR_DIR)/stamps/cts.sha256: pnr-stamps
	$(call pnr_stamp,$(PNR_CTS_INPUTS))

$(PNR_DIR)/stamps/grt.sha256: pnr-stamps
	$(call pnr_stamp,$(PNR_GRT_INPUTS))

$(PNR_DIR)/stamps/route.sha256: pnr-stamps
	$(call pnr_stamp,$(PNR_ROUTE_INPUTS))

$(PNR_DIR)/stamps/eco.sha256: pnr-stamps
	$(call pnr_stamp,$(PNR_ECO_INPUTS))

$(PNR_DIR)/stamps/final.sha256: pnr-stamps
	$(call pnr_stamp,$(PNR_FINAL_INPUTS))

$(PNR_DIR)/stamps/congestion.sha256: pnr-stamps
	$(call pnr_stamp,$(PNR_CONGESTION_INPUTS))

# stages
$(PNR_RESULTS)/2_floorplan.odb: $(PNR_DIR)/stamps/floorplan.sha256
	@mkdir -p $(PNR_RESULTS)
	cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	cp $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc
	$(PNR_FLOW) do-1_synth do-floorplan
	@if grep -E 'STA-(0349|0471)' $(PNR_DIR)/logs/1_synth.log; then \
	  echo "floorplan: the constraints name objects that the netlist lacks"; rm -f $@; exit 1; fi

$(PNR_RESULTS)/3_place.odb: $(PNR_RESULTS)/2_floorplan.odb $(PNR_DIR)/stamps/place.sha256
	$(PNR_FLOW) do-place

$(PLACED_DEF): $(PNR_RESULTS)/3_place.odb
	ODB_FILE=$(abspath $<) DEF_FILE=$(abspath $@) $(PNR_LAYPNR) $(FLOW_HOME)/scripts/write_def.tcl \
	  > $(PNR_DIR)/logs/3_place_def.log 2>&1

$(PLACED_NETLIST): $(PNR_RESULTS)/3_place.odb
	ODB_FILE=$(abspath $<) VERILOG_FILE=$(abspath $@) $(PNR_LAYPNR) $(FLOW_HOME)/scripts/write_verilog.tcl \
	  > $(PNR_DIR)/logs/3_place_verilog.log 2>&1

$(PLACED_PICTURE): $(PLACED_DEF) $(PNR_DIR)/stamps/picture.sha256
	PICTURE_DEF=$(abspath $<) PICTURE_FILE=$(abspath $@) PICTURE_LEFS="$(PNR_KIT_LEFS)" QT_QPA_PLATFORM=offscreen \
	  $(PNR_PINNED) $(OPENROAD_EXE_GUI) -gui -exit -no_init flow/ihp/picture.tcl > $(PNR_DIR)/logs/picture.log 2>&1
	@test -s $@ || { tail -n 5 $(PNR_DIR)/logs/picture.log; exit 1; }

$(PNR_RESULTS)/4_cts.odb: $(PNR_RESULTS)/3_place.odb $(PNR_DIR)/stamps/cts.sha256
	$(PNR_FLOW) do-cts

$(CTS_DEF): $(PNR_RESULTS)/4_cts.odb
	ODB_FILE=$(abspath $<) DEF_FILE=$(abspath $@) $(PNR_LAYPNR) $(FLOW_HOME)/scripts/write_def.tcl \
	  > $(PNR_DIR)/logs/4_cts_def.log 2>&1

$(PNR_RESULTS)/5_1_grt.odb: $(PNR_RESULTS)/4_cts.odb $(PNR_DIR)/stamps/grt.sha256
	$(PNR_FLOW) do-5_1_grt

$(GRT_DEF): $(PNR_RESULTS)/5_1_grt.odb
	ODB_FILE=$(abspath $<) DEF_FILE=$(abspath $@) $(PNR_LAYPNR) $(FLOW_HOME)/scripts/write_def.tcl \
	  > $(PNR_DIR)/logs/5_1_grt_def.log 2>&1

$(PNR_RESULTS)/5_route.odb: $(PNR_RESULTS)/5_1_grt.odb $(PNR_DIR)/stamps/route.sha256
	$(PNR_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# routed ECO: parasitics and timing of each corner and mode, repair of what
# misses or lies within the margins, and the same timing again
# The router's own extraction read up to 6% off sign-off's on single nets, and
# 37 ps of setup on the worst path, so the open tool extracts from the DEF.
# $(call routed_timing,DATABASE,TAG)
define routed_timing
	@mkdir -p $(ECO_DIR)
	ODB_FILE=$(abspath $(1)) DEF_FILE=$(abspath $(ECO_DIR))/$(2).def $(PNR_LAYPNR) $(FLOW_HOME)/scripts/write_def.tcl \
	  > $(PNR_DIR)/logs/5_4_eco_$(2)_def.log 2>&1
	@for corner in slow fast; do \
	  ROUTED_DEF=$(abspath $(ECO_DIR))/$(2).def ROUTED_LEFS="$(PNR_KIT_LEFS)" ROUTED_CORNER=$$corner \
	    ROUTED_SPEF=$(abspath $(ECO_DIR))/$(2)_$$corner.spef \
	    $(PNR_PINNED) $(OPENROAD_EXE_GUI) -exit -no_init flow/ihp/routed_parasitics.tcl \
	    > $(PNR_DIR)/logs/5_4_eco_$(2)_$${corner}_parasitics.log 2>&1 || \
	    { tail -n 5 $(PNR_DIR)/logs/5_4_eco_$(2)_$${corner}_parasitics.log; exit 1; }; \
	done
	@for corner in slow fast; do for mode in func shift; do \
	  stem=5_4_eco_$(2)_$${corner}_$${mode}; \
	  ROUTED_DB=$(abspath $(1)) ROUTED_CORNER=$$corner ROUTED_MODE=$$mode \
	    ROUTED_SPEF=$(abspath $(ECO_DIR))/$(2)_$$corner.spef \
	    ROUTED_REPORT=$(abspath $(PNR_DIR))/reports/$$stem.rpt \
	    $(PNR_FLOW) run RUN_SCRIPT=$(abspath flow/ihp/routed_timing.tcl) RUN_LOG_NAME_STEM=$$stem \
	    > /dev/null || { tail -n 5 $(PNR_DIR)/logs/$$stem.log; exit 1; }; \
	  head -n 1 $(PNR_DIR)/reports/$$stem.rpt; \
	done; done
endef

# A variant that sets PNR_ROUTED_CLOCK = 1 evens out its register tree once more on the
# routed wires, and its routed ECO stage starts from that database.
ROUTED_CLOCK_DB := $(PNR_RESULTS)/5_3_clock.odb
ECO_INPUT_DB := $(if $(filter 1,$(PNR_ROUTED_CLOCK)),$(ROUTED_CLOCK_DB),$(PNR_RESULTS)/5_route.odb)

$(ROUTED_CLOCK_DB): $(PNR_RESULTS)/5_route.odb $(PNR_DIR)/stamps/eco.sha256
	ROUTED_DB=$(abspath $<) CLOCK_DB=$(abspath $@).new \
	  $(PNR_FLOW) run RUN_SCRIPT=$(abspath flow/ihp/routed_clock.tcl) RUN_LOG_NAME_STEM=5_3_clock \
	  > /dev/null || { tail -n 5 $(PNR_DIR)/logs/5_3_clock.log; exit 1; }
	@grep -E 'CTS-09(03|04|05)' $(PNR_DIR)/logs/5_3_clock.log
	mv $@.new $@

$(ECO_DB): $(ECO_INPUT_DB) $(PNR_DIR)/stamps/eco.sha256
	$(call routed_timing,$<,before)
	ROUTED_DB=$(abspath $<) ECO_DB=$(abspath $@).new \
	  ECO_SPEF_SLOW=$(abspath $(ECO_DIR))/before_slow.spef ECO_SPEF_FAST=$(abspath $(ECO_DIR))/before_fast.spef \
	  ECO_BEFORE_REPORTS="$(foreach corner,slow fast,$(foreach mode,func shift,$(abspath $(PNR_DIR))/reports/5_4_eco_before_$(corner)_$(mode).rpt))" \
	  $(PNR_FLOW) run RUN_SCRIPT=$(abspath flow/ihp/routed_eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	  > /dev/null || { tail -n 5 $(PNR_DIR)/logs/5_4_eco.log; exit 1; }
	@grep 'routed ECO' $(PNR_DIR)/logs/5_4_eco.log
	$(call routed_timing,$@.new,after)
	mv $@.new $@

# The repaired layout stands in for the density fill step, which only copies
# the routed database while USE_FILL is off.
$(PNR_RESULTS)/6_final.odb: $(ECO_DB) $(PNR_DIR)/stamps/final.sha256
	cp $(ECO_DB) $(PNR_RESULTS)/6_1_fill.odb
	cp $(PNR_RESULTS)/5_route.sdc $(PNR_RESULTS)/6_1_fill.sdc
	$(PNR_FLOW) do-6_final.sdc do-6_report elapsed

$(PNR_RESULTS)/6_final.gds: $(PNR_RESULTS)/6_final.odb
	$(PNR_FLOW) do-gds

$(FINAL_DEF): $(PNR_RESULTS)/6_final.odb
	cp $(PNR_RESULTS)/6_final.def $@

$(FINAL_NETLIST): $(PNR_RESULTS)/6_final.odb
	cp $(PNR_RESULTS)/6_final.v $@

$(FINAL_GDS): $(PNR_RESULTS)/6_final.gds
	cp $< $@

# pictures
# The congestion map is the open router's global route of the same placement,
# with the same layer adjustments, since the router's own draws no picture.
$(ROUTED_PICTURE): $(FINAL_DEF) $(PNR_DIR)/stamps/picture.sha256
	PICTURE_DEF=$(abspath $<) PICTURE_FILE=$(abspath $@) PICTURE_LEFS="$(PNR_KIT_LEFS)" QT_QPA_PLATFORM=offscreen \
	  $(PNR_PINNED) $(OPENROAD_EXE_GUI) -gui -exit -no_init flow/ihp/picture.tcl > $(PNR_DIR)/logs/picture_routed.log 2>&1
	@test -s $@ || { tail -n 5 $(PNR_DIR)/logs/picture_routed.log; exit 1; }

$(SPARE_PICTURE): $(FINAL_DEF) $(PNR_DIR)/stamps/picture.sha256
	PICTURE_DEF=$(abspath $<) PICTURE_FILE=$(abspath $@) PICTURE_LEFS="$(PNR_KIT_LEFS)" PICTURE_SPARES=1 QT_QPA_PLATFORM=offscreen \
	  $(PNR_PINNED) $(OPENROAD_EXE_GUI) -gui -exit -no_init flow/ihp/picture.tcl > $(PNR_DIR)/logs/picture_spares.log 2>&1
	@test -s $@ || { tail -n 5 $(PNR_DIR)/logs/picture_spares.log; exit 1; }

$(CONGESTION_PICTURE): $(GRT_DEF) $(PNR_DIR)/stamps/congestion.sha256
	PICTURE_DEF=$(abspath $<) PICTURE_FILE=$(abspath $@) PICTURE_LEFS="$(PNR_KIT_LEFS)" QT_QPA_PLATFORM=offscreen \
	  $(PNR_PINNED) $(OPENROAD_EXE_GUI) -gui -exit -no_init -threads $(PNR_THREADS) flow/ihp/congestion_picture.tcl \
	  > $(PNR_DIR)/logs/picture_congestion.log 2>&1
	@test -s $@ || { tail -n 5 $(PNR_DIR)/logs/picture_congestion.log; exit 1; }

# memory clock advance, one corner a session
ADVANCE_DIR := build/route/advance
ADVANCE_SLOW_LIBS := $(IHP_SLOW_LIBS)
ADVANCE_FAST_LIBS := $(IHP_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(IHP_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $(IHP_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

# $(call measure_advance,DEF,FOLDER)
define measure_advance
	@mkdir -p $(2)
	@status=0; for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(ADVANCE_SLOW_LIBS)"; else libs="$(ADVANCE_FAST_LIBS)"; fi; \
	  ADVANCE_DEF=$(abspath $(1)) ADVANCE_CORNER=$$corner ADVANCE_LIBS="$$libs" ADVANCE_LEFS="$(PNR_KIT_LEFS)" \
	    ADVANCE_SDC=$(abspath $(PNR_SDC)) \
	    ADVANCE_RC=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
	    ADVANCE_REPORT=$(abspath $(2))/$$corner.rpt \
	    $(PNR_LAYPNR) scripts/sram_clock_advance.tcl > $(2)/$$corner.log 2>&1 || status=1; \
	  cat $(2)/$$corner.rpt 2>/dev/null || { tail -n 5 $(2)/$$corner.log; status=1; }; \
	done; exit $$status
endef

check-advance: $(FINAL_DEF)
	$(call measure_advance,$(FINAL_DEF),$(ADVANCE_DIR)/final)

check-advance-case: $(PLACED_DEF)
	@mkdir -p $(ADVANCE_DIR)
	@$(MAKE) --no-print-directory measure-advance-placed > $(ADVANCE_DIR)/placed.log 2>&1; status=$$?; \
	  cat $(ADVANCE_DIR)/placed.log; \
	  test $$status -ne 0 || { echo "sram_clock_advance: the placed layout passes, expected a failure"; exit 1; }; \
	  grep -q 'under the limit' $(ADVANCE_DIR)/placed.log || { echo "sram_clock_advance: no pin named under the limit"; exit 1; }; \
	  echo "sram_clock_advance: the placed layout fails as expected"

.PHONY: measure-advance-placed
measure-advance-placed:
	$(call measure_advance,$(PLACED_DEF),$(ADVANCE_DIR)/placed)

# clock tree insertion delay and skew, one corner a session, on sign-off's extraction
CLOCK_TREE_DIR := build/route/clock_tree

# $(call measure_clock_tree,DEF,FOLDER[,ESTIMATE]), on the stage's estimates ESTIMATE_CORNER.spef if given
define measure_clock_tree
	@mkdir -p $(2)
	@status=0; for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(ADVANCE_SLOW_LIBS)"; else libs="$(ADVANCE_FAST_LIBS)"; fi; \
	  rm -f $(2)/$$corner.rpt; \
	  CLOCK_TREE_DEF=$(abspath $(1)) CLOCK_TREE_CORNER=$$corner CLOCK_TREE_LIBS="$$libs" CLOCK_TREE_LEFS="$(PNR_KIT_LEFS)" \
	    CLOCK_TREE_SDC=$(abspath $(PNR_SDC)) \
	    CLOCK_TREE_SPEF=$(if $(3),$(abspath $(3))_$$corner.spef,$(abspath $(2))/$$corner.spef) CLOCK_TREE_EXTRACT=$(if $(3),0,1) \
	    CLOCK_TREE_REPORT=$(abspath $(2))/$$corner.rpt \
	    $(PNR_LAYPNR) scripts/clock_tree_report.tcl > $(2)/$$corner.log 2>&1 || status=1; \
	  cat $(2)/$$corner.rpt 2>/dev/null || tail -n 5 $(2)/$$corner.log; \
	  for section in wires tree groups extremes memories; do \
	    grep -qx $$section $(2)/$$corner.rpt 2>/dev/null || { echo "clock_tree_report: FAIL $$corner: no $$section section"; status=1; }; \
	  done; \
	  grep -qx "$$corner PASS clock tree" $(2)/$$corner.rpt 2>/dev/null || status=1; \
	done; exit $$status
endef

check-clock-tree: $(FINAL_DEF)
	$(call measure_clock_tree,$(FINAL_DEF),$(CLOCK_TREE_DIR)/final)

# the same on the estimates of the tree and global route stages
.PHONY: check-clock-tree-cts check-clock-tree-grt
check-clock-tree-cts: $(CTS_DEF)
	$(call measure_clock_tree,$(CTS_DEF),$(CLOCK_TREE_DIR)/cts,$(PNR_RESULTS)/4_cts_estimate)

check-clock-tree-grt: $(GRT_DEF)
	$(call measure_clock_tree,$(GRT_DEF),$(CLOCK_TREE_DIR)/grt,$(PNR_RESULTS)/5_1_grt_estimate)

check-clock-tree-case: $(PLACED_DEF)
	@mkdir -p $(CLOCK_TREE_DIR)
	@$(MAKE) --no-print-directory measure-clock-tree-placed > $(CLOCK_TREE_DIR)/placed.log 2>&1; status=$$?; \
	  cat $(CLOCK_TREE_DIR)/placed.log; \
	  test $$status -ne 0 || { echo "clock_tree_report: the placed layout passes, expected a failure"; exit 1; }; \
	  while read -r line; do grep -qF -- "$$line" $(CLOCK_TREE_DIR)/placed.log || \
	    { echo "clock_tree_report: no '$$line' on the placed layout"; exit 1; }; done < tests/cases/bad_clock_tree.expect; \
	  echo "clock_tree_report: the placed layout fails as expected"

.PHONY: measure-clock-tree-placed
measure-clock-tree-placed:
	$(call measure_clock_tree,$(PLACED_DEF),$(CLOCK_TREE_DIR)/placed)

# floorplan and scan rules
PNR_CHECK := python3 scripts/check_floorplan.py --config $(PNR_CONFIG) $(addprefix --lef ,$(PNR_KIT_LEFS))

check-floorplan: $(PLACED_DEF)
	$(PNR_CHECK) $(PLACED_DEF)

# no clock load across a macro from its driver, on the placed, tree and global route layouts
.PHONY: check-clock-detours
check-clock-detours: $(PLACED_DEF) $(CTS_DEF) $(GRT_DEF)
	@status=0; for def in $^; do echo "$$def"; $(PNR_CHECK) --only clock-detours $$def || status=1; done; exit $$status

check-floorplan-case:
	@mkdir -p $(PNR_DIR)
	@$(PNR_CHECK) tests/cases/bad_floorplan.def > $(PNR_DIR)/bad_floorplan.log; status=$$?; \
	  cat $(PNR_DIR)/bad_floorplan.log; \
	  test $$status -eq 1 || { echo "check_floorplan: exit $$status on the bad case, expected 1"; exit 1; }; \
	  while read -r line; do grep -q "^$$line:" $(PNR_DIR)/bad_floorplan.log || \
	    { echo "check_floorplan: no '$$line' on the bad case"; exit 1; }; done < tests/cases/bad_floorplan.expect; \
	  echo "check_floorplan: the bad case fails as expected"

clean-pnr:
	rm -rf $(PNR_DIR)

clean:: clean-pnr
