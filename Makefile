include tools/tools.mk

.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

LANES ?= 6

IHP_FILES := rtl/files_ihp.f
SKY130_FILES := rtl/files_sky130.f
IHP_SDC := constraints/grillet.sdc
REF_SDC := constraints/sky130/grillet_ref.sdc

SYNTH_DIR ?= build/grillet/synth
SYNTH_NETLIST := $(SYNTH_DIR)/grillet.v
REF_DIR := build/ref
REF_NETLIST := $(REF_DIR)/grillet_sky130.v
EQ_DIR := build/eq

# sources named by a file list, and the headers beside them
listed = $(filter-out +% -%,$(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(1) 2>/dev/null))
HEADERS := $(wildcard rtl/*.svh rtl/*/*.svh rtl/*.vh rtl/*/*.vh)

-include tools/pnr.mk
-include tools/checks.mk

# The layout, where it exists, gives the last netlist of the flow.
EQ_NETLIST = $(or $(PLACED_NETLIST),$(SYNTH_NETLIST))

# A stage is redone when the content of its inputs changes. Each stamp lists their hashes and
# settings, and is rewritten only when that list differs.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new || { rm -f $@.new; exit 1; }
	@echo '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth ref eq clean FORCE

# IHP synthesis
synth: $(SYNTH_NETLIST)

SYNTH_INPUTS = $(IHP_FILES) $(call listed,$(IHP_FILES)) $(HEADERS) $(IHP_SDC) $(SYNTH_IHP_SCRIPTS) tools/tools.mk

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(SYNTH_INPUTS),LANES=$(LANES) $(TOOL_VERSIONS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@rm -rf $(SYNTH_DIR)/stages
	$(call synthesize,$(SYNTH_IHP_SCRIPT),$(IHP_FILES),$(IHP_SDC),$(SYNTH_DIR),$(LANES))
	@cat $(SYNTH_DIR)/counts.txt

# sky130 reference
ref: $(REF_NETLIST)

REF_INPUTS = $(SKY130_FILES) $(call listed,$(SKY130_FILES)) $(HEADERS) $(REF_SDC) $(SYNTH_SKY130_SCRIPTS) tools/tools.mk

$(REF_DIR)/inputs.sha256: FORCE
	$(call stamp,$(REF_INPUTS),LANES=$(LANES) $(TOOL_VERSIONS))

$(REF_NETLIST): $(REF_DIR)/inputs.sha256
	$(call synthesize,$(SYNTH_SKY130_SCRIPT),$(SKY130_FILES),$(REF_SDC),$(REF_DIR),$(LANES))
	@cat $(REF_DIR)/counts.txt

# equivalence of the last netlist with the RTL
eq: $(EQ_DIR)/verdict.txt

EQ_INPUTS = $(IHP_FILES) $(call listed,$(IHP_FILES)) $(HEADERS) $(EQ_NETLIST) $(EQ_JOB) tools/tools.mk

$(EQ_DIR)/inputs.sha256: $(EQ_NETLIST) FORCE
	$(call stamp,$(EQ_INPUTS),LANES=$(LANES) NETLIST=$(EQ_NETLIST) $(TOOL_VERSIONS))

$(EQ_DIR)/verdict.txt: $(EQ_DIR)/inputs.sha256 $(EQ_NETLIST) $(SYNTH_NETLIST)
	$(call equivalence,$(EQ_DIR),$(IHP_FILES),$(LANES),$(EQ_NETLIST),$(SYNTH_DIR)/stages)
	@grep -h Verdict $(EQ_DIR)/run.log > $@

clean::
	rm -rf build/grillet/synth build/synth build/ref build/eq

FORCE:

# landing checks: function, the flow through placement, its equivalence and the early sign-off
SIGNOFF_CONFIG := signoff/grillet.toml
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci ci-function ci-flow ci-early

ci: ci-function ci-flow ci-early eq

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out build/signoff/ci-function

ci-flow: place check-floorplan check-floorplan-case

ci-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/ci-early

# small copies of the layout pictures for runs/ and the README
RUN_PICTURES := runs/grillet_placed.png runs/grillet_routed.png runs/grillet_congestion.png

.PHONY: pictures
pictures: $(RUN_PICTURES)

runs/grillet_%.png: build/grillet/pnr/grillet_%.png
	convert $< -resize 800x -colors 64 $@

# hand-off views: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode
HANDOFF_DIR := build/handoff
FINAL_ODB ?= build/grillet/pnr/results/6_final.odb
FINAL_GDS ?= build/grillet/pnr/final.gds
VIEW_CORNERS := slow typ fast

.PHONY: handoff
handoff: $(addprefix $(HANDOFF_DIR)/grillet_,$(addsuffix .lib,$(VIEW_CORNERS))) \
  $(HANDOFF_DIR)/grillet.gds $(HANDOFF_DIR)/grillet_func.sdc $(HANDOFF_DIR)/grillet_shift.sdc

$(HANDOFF_DIR)/grillet.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/grillet_%.sdc: $(FINAL_ODB) $(IHP_SDC) flow/ihp/write_mode_sdc.tcl
	@mkdir -p $(@D)
	VIEW_MODE=$* VIEW_ODB=$(FINAL_ODB) VIEW_SDC=$(IHP_SDC) VIEW_OUT=$@ \
	  $(LAYPNR_RUN) flow/ihp/write_mode_sdc.tcl > $(HANDOFF_DIR)/sdc_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/sdc_$*.log; exit 1; }

$(HANDOFF_DIR)/view.sdc: $(IHP_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_DIR)/grillet_%.lib: $(FINAL_ODB) $(HANDOFF_DIR)/view.sdc flow/ihp/write_views.tcl
	VIEW_CORNER=$* VIEW_DIR=$(HANDOFF_DIR) VIEW_ODB=$(FINAL_ODB) VIEW_SDC=$(HANDOFF_DIR)/view.sdc \
	  $(LAYPNR_RUN) flow/ihp/write_views.tcl > $(HANDOFF_DIR)/views_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/views_$*.log; exit 1; }

# whole sign-off of the routed block, then the project's own checks; every step runs,
# and the target fails if any of them failed
.PHONY: signoff
signoff: final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory own-checks-faults || status=1; \
	$(MAKE) --no-print-directory check-advance check-advance-case || status=1; \
	exit $$status
