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
