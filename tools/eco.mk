# Release 1.3: the metal ECO on release 1.2's final database, as a flow variant of its
# own, then the flow's report and GDS stages and the routed timing of each corner and mode.

ECO1_PNR_DIR := $(ECO1_DIR)/pnr
ECO1_RESULTS := $(ECO1_PNR_DIR)/results
ECO1_BASE_DB := $(PNR_RESULTS)/6_final.odb
ECO1_STAGE_INPUTS := $(PNR_CONFIG) flow/ihp/metal_eco.tcl tools/eco.mk
# The flow's stage goals follow each other only through their files, so they run one
# at a time, also under a parallel make.
ECO1_FLOW := $(PNR_PINNED) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(PNR_CONFIG)) FLOW_HOME=$(FLOW_HOME) FLOW_VARIANT=eco1 \
  WORK_HOME=$(abspath $(ECO1_PNR_DIR)) RESULTS_DIR=$(abspath $(ECO1_RESULTS)) \
  LOG_DIR=$(abspath $(ECO1_PNR_DIR))/logs REPORTS_DIR=$(abspath $(ECO1_PNR_DIR))/reports \
  OBJECTS_DIR=$(abspath $(ECO1_PNR_DIR))/objects \
  OPENROAD_EXE=$(LAYPNR_EXE) NUM_CORES=$(PNR_THREADS) \
  SDC_FILE=$(abspath $(PNR_SDC)) SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) $(PNR_FLOW_ARGS)
ECO1_FINAL_DEF := $(ECO1_PNR_DIR)/final.def
ECO1_FINAL_NETLIST := $(ECO1_PNR_DIR)/final.v
ECO1_FINAL_GDS := $(ECO1_PNR_DIR)/final.gds
ECO1_TIMING_DIR := $(ECO1_PNR_DIR)/timing

.PHONY: eco1 eco1-layout eco1-timing
eco1: eco1-layout eco1-timing
eco1-layout: $(ECO1_FINAL_DEF) $(ECO1_FINAL_NETLIST) $(ECO1_FINAL_GDS)

$(ECO1_PNR_DIR)/stamps/eco.sha256: pnr-stamps
	$(call pnr_stamp,$(ECO1_STAGE_INPUTS) $(ECO1_BASE_DB))

$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_BASE_DB) $(ECO1_PNR_DIR)/stamps/eco.sha256
	@mkdir -p $(ECO1_RESULTS) $(ECO1_PNR_DIR)/logs $(ECO1_PNR_DIR)/reports
	cp $(PNR_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	cp $(PNR_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	ECO_BASE_DB=$(abspath $(ECO1_BASE_DB)) ECO_DB=$(abspath $@).new \
	  ECO_TABLE=$(abspath $(ECO1_PNR_DIR))/reports/spare_assignment.txt \
	  ECO_NETS=$(abspath $(ECO1_PNR_DIR))/reports/nets_touched.txt \
	  $(ECO1_FLOW) run RUN_SCRIPT=$(abspath flow/ihp/metal_eco.tcl) RUN_LOG_NAME_STEM=6_0_metal_eco \
	  > /dev/null || { tail -n 20 $(ECO1_PNR_DIR)/logs/6_0_metal_eco.log; exit 1; }
	@grep 'metal ECO' $(ECO1_PNR_DIR)/logs/6_0_metal_eco.log
	mv $@.new $@

$(ECO1_RESULTS)/6_final.odb: $(ECO1_RESULTS)/6_1_fill.odb
	$(ECO1_FLOW) do-6_final.sdc do-6_report elapsed

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_final.odb
	$(ECO1_FLOW) do-gds

$(ECO1_FINAL_DEF): $(ECO1_RESULTS)/6_final.odb
	cp $(ECO1_RESULTS)/6_final.def $@

$(ECO1_FINAL_NETLIST): $(ECO1_RESULTS)/6_final.odb
	cp $(ECO1_RESULTS)/6_final.v $@

$(ECO1_FINAL_GDS): $(ECO1_RESULTS)/6_final.gds
	cp $< $@

# extraction and timing of each corner and mode, as after the routed ECO of the base
eco1-timing: $(ECO1_FINAL_DEF)
	@mkdir -p $(ECO1_TIMING_DIR)
	@for corner in slow fast; do \
	  ROUTED_DEF=$(abspath $(ECO1_FINAL_DEF)) ROUTED_LEFS="$(PNR_KIT_LEFS)" ROUTED_CORNER=$$corner \
	    ROUTED_SPEF=$(abspath $(ECO1_TIMING_DIR))/$$corner.spef \
	    $(PNR_PINNED) $(OPENROAD_EXE_GUI) -exit -no_init flow/ihp/routed_parasitics.tcl \
	    > $(ECO1_TIMING_DIR)/$${corner}_parasitics.log 2>&1 || \
	    { tail -n 5 $(ECO1_TIMING_DIR)/$${corner}_parasitics.log; exit 1; }; \
	done
	@for corner in slow fast; do for mode in func shift; do \
	  stem=eco1_$${corner}_$${mode}; \
	  ROUTED_DB=$(abspath $(ECO1_RESULTS))/6_final.odb ROUTED_CORNER=$$corner ROUTED_MODE=$$mode \
	    ROUTED_SPEF=$(abspath $(ECO1_TIMING_DIR))/$$corner.spef \
	    ROUTED_REPORT=$(abspath $(ECO1_TIMING_DIR))/$$stem.rpt \
	    $(ECO1_FLOW) run RUN_SCRIPT=$(abspath flow/ihp/routed_timing.tcl) RUN_LOG_NAME_STEM=$$stem \
	    > /dev/null || { tail -n 5 $(ECO1_PNR_DIR)/logs/$$stem.log; exit 1; }; \
	  head -n 1 $(ECO1_TIMING_DIR)/$$stem.rpt; \
	done; done

# Release 1.7: the spare-cell ECO of erratum B1 on the final databases of releases 1.3 and 1.6,
# one flow variant a part, then the flow's report and GDS stages and the routed timing of each
# corner and mode. The patch logic comes from scripts/eco_patch.py, run by the Makefile.
# $(call spare_eco_level,NAME,BASE RESULTS,SETTINGS FILE,PATCH FILE)
define spare_eco_level
$(1)_PNR_DIR := build/$(1)/pnr
$(1)_RESULTS := build/$(1)/pnr/results
$(1)_FLOW := $$(PNR_PINNED) $$(MAKE) -j1 --no-print-directory -f $$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$(abspath $(3)) FLOW_HOME=$$(FLOW_HOME) FLOW_VARIANT=$(1) \
  WORK_HOME=$$(abspath build/$(1)/pnr) RESULTS_DIR=$$(abspath build/$(1)/pnr/results) \
  LOG_DIR=$$(abspath build/$(1)/pnr)/logs REPORTS_DIR=$$(abspath build/$(1)/pnr)/reports \
  OBJECTS_DIR=$$(abspath build/$(1)/pnr)/objects \
  OPENROAD_EXE=$$(LAYPNR_EXE) NUM_CORES=$$(PNR_THREADS) \
  SDC_FILE=$$(abspath $$(IHP_SDC)) SYNTH_NETLIST_FILES=$$(abspath $$(ECO2_SYNTH_NETLIST))

.PHONY: $(1) $(1)-layout $(1)-timing
$(1): $(1)-layout $(1)-timing
$(1)-layout: build/$(1)/pnr/final.def build/$(1)/pnr/final.v build/$(1)/pnr/final.gds

# The patch is rewritten whenever its finder runs, so the stage follows its content through
# the stamp and not its date.
build/$(1)/pnr/stamps/eco.sha256: pnr-stamps | $(4)
	$$(call pnr_stamp,$(3) flow/ihp/config.mk flow/ihp/spare_eco.tcl tools/eco.mk $(2)/6_final.odb $(4))

build/$(1)/pnr/results/6_1_fill.odb: $(2)/6_final.odb build/$(1)/pnr/stamps/eco.sha256
	@mkdir -p build/$(1)/pnr/results build/$(1)/pnr/logs build/$(1)/pnr/reports
	cp $(2)/5_route.sdc build/$(1)/pnr/results/5_route.sdc
	cp $(2)/6_1_fill.sdc build/$(1)/pnr/results/6_1_fill.sdc
	ECO_BASE_DB=$$(abspath $(2))/6_final.odb ECO_DB=$$(abspath $$@).new ECO_PATCH=$$(abspath $(4)) ECO_PREFIX=$(1) \
	  ECO_TABLE=$$(abspath build/$(1)/pnr)/reports/spare_assignment.txt \
	  ECO_SPARES=$$(abspath build/$(1)/pnr)/reports/spares.txt \
	  ECO_NETS=$$(abspath build/$(1)/pnr)/reports/nets_touched.txt \
	  $$($(1)_FLOW) run RUN_SCRIPT=$$(abspath flow/ihp/spare_eco.tcl) RUN_LOG_NAME_STEM=6_0_spare_eco \
	  > /dev/null || { tail -n 20 build/$(1)/pnr/logs/6_0_spare_eco.log; exit 1; }
	@grep 'spare ECO' build/$(1)/pnr/logs/6_0_spare_eco.log
	mv $$@.new $$@

build/$(1)/pnr/results/6_final.odb: build/$(1)/pnr/results/6_1_fill.odb
	$$($(1)_FLOW) do-6_final.sdc do-6_report elapsed

build/$(1)/pnr/results/6_final.gds: build/$(1)/pnr/results/6_final.odb
	$$($(1)_FLOW) do-gds

build/$(1)/pnr/final.def: build/$(1)/pnr/results/6_final.odb
	cp build/$(1)/pnr/results/6_final.def $$@

build/$(1)/pnr/final.v: build/$(1)/pnr/results/6_final.odb
	cp build/$(1)/pnr/results/6_final.v $$@

build/$(1)/pnr/final.gds: build/$(1)/pnr/results/6_final.gds
	cp $$< $$@

$(1)-timing: build/$(1)/pnr/final.def
	@mkdir -p build/$(1)/pnr/timing
	@for corner in slow fast; do \
	  ROUTED_DEF=$$(abspath build/$(1)/pnr/final.def) ROUTED_LEFS="$$(PNR_KIT_LEFS)" ROUTED_CORNER=$$$$corner \
	    ROUTED_SPEF=$$(abspath build/$(1)/pnr/timing)/$$$$corner.spef \
	    $$(PNR_PINNED) $$(OPENROAD_EXE_GUI) -exit -no_init flow/ihp/routed_parasitics.tcl \
	    > build/$(1)/pnr/timing/$$$${corner}_parasitics.log 2>&1 || \
	    { tail -n 5 build/$(1)/pnr/timing/$$$${corner}_parasitics.log; exit 1; }; \
	done
	@for corner in slow fast; do for mode in func shift; do \
	  stem=$(1)_$$$${corner}_$$$${mode}; \
	  ROUTED_DB=$$(abspath build/$(1)/pnr/results)/6_final.odb ROUTED_CORNER=$$$$corner ROUTED_MODE=$$$$mode \
	    ROUTED_SPEF=$$(abspath build/$(1)/pnr/timing)/$$$$corner.spef \
	    ROUTED_REPORT=$$(abspath build/$(1)/pnr/timing)/$$$$stem.rpt \
	    $$($(1)_FLOW) run RUN_SCRIPT=$$(abspath flow/ihp/routed_timing.tcl) RUN_LOG_NAME_STEM=$$$$stem \
	    > /dev/null || { tail -n 5 build/$(1)/pnr/logs/$$$$stem.log; exit 1; }; \
	  head -n 1 build/$(1)/pnr/timing/$$$$stem.rpt; \
	done; done
	@for corner in slow fast; do for mode in func shift; do \
	  stem=$(1)_paths_$$$${corner}_$$$${mode}; \
	  ROUTED_DB=$$(abspath build/$(1)/pnr/results)/6_final.odb ROUTED_CORNER=$$$$corner ROUTED_MODE=$$$$mode \
	    ROUTED_SPEF=$$(abspath build/$(1)/pnr/timing)/$$$$corner.spef ECO_PATCH=$$(abspath $(4)) ECO_PREFIX=$(1) \
	    ROUTED_REPORT=$$(abspath build/$(1)/pnr/timing)/$$$$stem.rpt \
	    $$($(1)_FLOW) run RUN_SCRIPT=$$(abspath flow/ihp/eco_paths.tcl) RUN_LOG_NAME_STEM=$$$$stem \
	    > /dev/null || { tail -n 5 build/$(1)/pnr/logs/$$$$stem.log; exit 1; }; \
	done; done
endef
