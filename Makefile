include tools/tools.mk

.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

LANES ?= 6

IHP_FILES := rtl/files_ihp.f
SKY130_FILES := rtl/files_sky130.f
IHP_SDC := constraints/grillet.sdc
REF_SDC := constraints/sky130/grillet_ref.sdc
# the reference's clk_core period, 76.8 MHz
REF_PERIOD := 13.02
SYNTH_VIEW_SDC := constraints/synthesis.sdc

# fewest register bits behind one inferred clock gate
GATE_BITS ?= 4

# The constraints read the functional core period from CORE_PERIOD, 8.68 ns when it is not
# set. A speed grade sets it for every stage that it runs.
ifdef CORE_PERIOD
export CORE_PERIOD
endif
PERIOD_SETTING = $(if $(CORE_PERIOD),CORE_PERIOD=$(CORE_PERIOD))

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
# The stamp is written under a name of its own shell and renamed, because the three
# sign-off makes of make signoff can check one stamp at the same time.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(1) > $$new || { rm -f $$new; exit 1; }; echo '$(2)' >> $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: synth ref eq clean FORCE

# IHP synthesis
synth: $(SYNTH_NETLIST)

SYNTH_INPUTS = $(IHP_FILES) $(call listed,$(IHP_FILES)) $(HEADERS) $(IHP_SDC) $(SYNTH_VIEW_SDC) $(SYNTH_IHP_SCRIPTS) tools/tools.mk

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(SYNTH_INPUTS),LANES=$(LANES) GATE_BITS=$(GATE_BITS) $(PERIOD_SETTING) $(TOOL_VERSIONS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	$(call synthesize,$(SYNTH_IHP_SCRIPT),$(IHP_FILES),$(IHP_SDC) $(SYNTH_VIEW_SDC),$(SYNTH_DIR),$(LANES))
	@cat $(SYNTH_DIR)/counts.txt

# sky130 reference
ref: $(REF_NETLIST)

REF_INPUTS = $(SKY130_FILES) $(call listed,$(SKY130_FILES)) $(HEADERS) $(REF_SDC) $(SYNTH_VIEW_SDC) $(SYNTH_SKY130_SCRIPTS) tools/tools.mk

$(REF_DIR)/inputs.sha256: FORCE
	$(call stamp,$(REF_INPUTS),LANES=$(LANES) GATE_BITS=$(GATE_BITS) $(TOOL_VERSIONS))

$(REF_NETLIST): $(REF_DIR)/inputs.sha256
	$(call synthesize,$(SYNTH_SKY130_SCRIPT),$(SKY130_FILES),$(REF_SDC) $(SYNTH_VIEW_SDC),$(REF_DIR),$(LANES))
	@cat $(REF_DIR)/counts.txt

# equivalence of the last netlist with the RTL
eq: $(EQ_DIR)/verdict.txt

EQ_INPUTS = $(IHP_FILES) $(call listed,$(IHP_FILES)) $(HEADERS) $(EQ_NETLIST) $(EQ_JOB) tools/tools.mk

$(EQ_DIR)/inputs.sha256: $(EQ_NETLIST) FORCE
	$(call stamp,$(EQ_INPUTS),LANES=$(LANES) NETLIST=$(EQ_NETLIST) $(TOOL_VERSIONS))

$(EQ_DIR)/verdict.txt: $(EQ_DIR)/inputs.sha256 $(EQ_NETLIST) $(SYNTH_NETLIST)
	$(call equivalence,$(EQ_DIR),$(IHP_FILES),$(LANES),$(EQ_NETLIST),$(SYNTH_DIR)/hints)
	@grep -h Verdict $(EQ_DIR)/run.log > $@

# equivalence of the final netlist, routed and through the ECO stage, with the RTL
EQ_FINAL_DIR := build/eq-final
EQ_FINAL_NETLIST = $(FINAL_NETLIST)

.PHONY: eq-final
eq-final: $(EQ_FINAL_DIR)/verdict.txt

$(EQ_FINAL_DIR)/inputs.sha256: FORCE
	$(call stamp,$(filter-out $(EQ_NETLIST),$(EQ_INPUTS)) $(EQ_FINAL_NETLIST),LANES=$(LANES) NETLIST=$(EQ_FINAL_NETLIST) $(TOOL_VERSIONS))

$(EQ_FINAL_DIR)/verdict.txt: $(EQ_FINAL_DIR)/inputs.sha256 $(EQ_FINAL_NETLIST) $(SYNTH_NETLIST)
	$(call equivalence,$(EQ_FINAL_DIR),$(IHP_FILES),$(LANES),$(EQ_FINAL_NETLIST),$(SYNTH_DIR)/hints)
	@grep -h Verdict $(EQ_FINAL_DIR)/run.log > $@

clean::
	rm -rf build/grillet/synth build/synth build/ref build/eq $(EQ_FINAL_DIR)

FORCE:

# landing checks: function, the flow through placement, its equivalence and the early sign-off
SIGNOFF_CONFIG := signoff/grillet.toml
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci ci-function ci-flow ci-early

# three at a time: the sign-off runs of function of every level, the base flow and, once its
# pins are placed, the grade's, and the derivative's
ci:
	$(MAKE) --no-print-directory -j3 --output-sync=target ci-function ci-eco1 ci-flow ci-early eq ci-fast ci-small \
	  ci-eco2 ci-small_eco1

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out build/signoff/ci-function

ci-flow: place check-floorplan check-floorplan-case

CI_EARLY_OUT ?= build/signoff/ci-early

ci-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(CI_EARLY_OUT)

# small copies of the layout pictures for runs/ and the README
RUN_PICTURES := runs/grillet_placed.png runs/grillet_routed.png runs/grillet_congestion.png runs/grillet_spares.png

.PHONY: pictures
pictures: $(RUN_PICTURES)

runs/grillet_%.png: build/grillet/pnr/grillet_%.png
	convert $< -resize 800x -colors 64 $@

# the 125 MHz grade's
FAST_PICTURES := runs/grillet_fast_routed.png runs/grillet_fast_congestion.png

.PHONY: fast-pictures
fast-pictures: $(FAST_PICTURES)

runs/grillet_fast_%.png: build/fast/pnr/grillet_%.png
	convert $< -resize 800x -colors 64 $@

# hand-off views: GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode, and the
# sky130 reference
HANDOFF_DIR := build/handoff
HANDOFF_CHECK_DIR := build/checks/handoff
FINAL_ODB ?= build/grillet/pnr/results/6_final.odb
FINAL_GDS ?= build/grillet/pnr/final.gds
FINAL_DEF ?= build/grillet/pnr/final.def
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_SCRIPTS := flow/ihp/write_views.tcl flow/ihp/corner_libraries.tcl flow/ihp/corner_parasitics.tcl
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

# reference netlist and its synthesis reports: cells by type, area, typical timing, SRAM instances
REF_HANDOFF := grillet_sky130.v cells.rpt area.rpt timing.rpt macros.rpt

HANDOFF_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/grillet_$(corner).lib $(HANDOFF_DIR)/grillet_$(corner).spef) \
  $(addprefix $(HANDOFF_DIR)/,grillet.gds grillet.lef grillet.v grillet_lvs.v) \
  $(VIEW_MODES:%=$(HANDOFF_DIR)/grillet_%.sdc) $(REF_HANDOFF:%=$(HANDOFF_DIR)/reference/%)
HANDOFF_CHECKS := check-handoff-lef check-handoff-lef-case check-handoff-liberty check-handoff-liberty-case \
  check-handoff-sdc check-handoff-sdc-case

.PHONY: handoff handoff-views handoff-checks $(HANDOFF_CHECKS)
handoff: handoff-views handoff-checks
handoff-views: $(HANDOFF_VIEWS)
handoff-checks: $(HANDOFF_CHECKS)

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

# one session a corner; the typical one also writes the LEF and both netlists
# $(call write_views,CORNER)
define write_views
	@mkdir -p $(HANDOFF_DIR)
	VIEW_CORNER=$(1) VIEW_DIR=$(HANDOFF_DIR) VIEW_ODB=$(FINAL_ODB) VIEW_SDC=$(HANDOFF_DIR)/view.sdc \
	  $(LAYPNR_RUN) flow/ihp/write_views.tcl > $(HANDOFF_DIR)/views_$(1).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/views_$(1).log; exit 1; }
endef

$(HANDOFF_DIR)/grillet_typ.lib $(HANDOFF_DIR)/grillet_typ.spef $(HANDOFF_DIR)/grillet.lef \
  $(HANDOFF_DIR)/grillet.v $(HANDOFF_DIR)/grillet_lvs.v &: $(FINAL_ODB) $(HANDOFF_DIR)/view.sdc $(VIEW_SCRIPTS)
	$(call write_views,typ)

$(HANDOFF_DIR)/grillet_%.lib $(HANDOFF_DIR)/grillet_%.spef: $(FINAL_ODB) $(HANDOFF_DIR)/view.sdc $(VIEW_SCRIPTS)
	$(call write_views,$*)

$(HANDOFF_DIR)/reference/%: $(REF_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(REF_DIR)/,$(filter %.rpt,$(REF_HANDOFF))): $(REF_NETLIST)
	@test -s $@ || { echo "handoff: make ref wrote no $@"; exit 1; }

# hand-off checks, each with a bad case that must fail with the lines of its .expect file
# $(call expect_bad_case,NAME,COMMAND)
define expect_bad_case
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@$(2) > $(HANDOFF_CHECK_DIR)/$(1).log 2>&1; status=$$?; \
	  cat $(HANDOFF_CHECK_DIR)/$(1).log; \
	  test $$status -eq 1 || { echo "$(1): exit $$status on the bad case, expected 1"; exit 1; }; \
	  while read -r line; do grep -qF -- "$$line" $(HANDOFF_CHECK_DIR)/$(1).log || \
	    { echo "$(1): no '$$line' on the bad case"; exit 1; }; done < tests/cases/$(1).expect; \
	  echo "$(1): the bad case fails as expected"
endef

# LEF pins against the final DEF, and the LEF's size against the GDS
LEF_CHECK = $(HANDOFF_PYTHON) scripts/check_lef_pins.py --def $(FINAL_DEF) --gds $(HANDOFF_DIR)/grillet.gds

check-handoff-lef: $(HANDOFF_DIR)/grillet.lef $(HANDOFF_DIR)/grillet.gds $(FINAL_DEF)
	$(LEF_CHECK) $(HANDOFF_DIR)/grillet.lef

check-handoff-lef-case: $(HANDOFF_DIR)/grillet.lef $(HANDOFF_DIR)/grillet.gds $(FINAL_DEF)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	python3 tests/cases/bad_views.py lef $(HANDOFF_DIR)/grillet.lef $(HANDOFF_CHECK_DIR)/bad.lef
	$(call expect_bad_case,bad_lef,$(LEF_CHECK) $(HANDOFF_CHECK_DIR)/bad.lef)

# Liberty arcs against the routed block's own timing, one session a corner, with the
# parasitics extracted afresh
$(HANDOFF_CHECK_DIR)/port_timing_%.txt: $(FINAL_ODB) $(HANDOFF_DIR)/view.sdc flow/ihp/report_port_timing.tcl \
  flow/ihp/corner_libraries.tcl flow/ihp/corner_parasitics.tcl
	@mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_ODB=$(FINAL_ODB) VIEW_SDC=$(HANDOFF_DIR)/view.sdc VIEW_SPEF=$(@D)/grillet_$*.spef \
	  VIEW_OUT=$@ $(LAYPNR_RUN) flow/ihp/report_port_timing.tcl > $(@D)/port_timing_$*.log 2>&1 \
	  || { tail -n 20 $(@D)/port_timing_$*.log; exit 1; }

# The resets are bounded by set_max_delay, which no Liberty arc holds.
HANDOFF_UNCOMPARED := rst_core_n rst_reg_n
LIBERTY_CHECK = python3 scripts/check_liberty_arcs.py --sdc $(HANDOFF_DIR)/view.sdc \
  --not-compared '$(HANDOFF_UNCOMPARED)'

check-handoff-liberty: $(HANDOFF_DIR)/view.sdc $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/grillet_$(corner).lib \
  $(HANDOFF_DIR)/grillet_$(corner).spef $(HANDOFF_CHECK_DIR)/port_timing_$(corner).txt)
	@status=0; for corner in $(VIEW_CORNERS); do \
	  $(LIBERTY_CHECK) --corner $$corner --spef $(HANDOFF_DIR)/grillet_$$corner.spef \
	    $(HANDOFF_DIR)/grillet_$$corner.lib $(HANDOFF_CHECK_DIR)/port_timing_$$corner.txt || status=1; \
	done; exit $$status

check-handoff-liberty-case: $(HANDOFF_DIR)/grillet_slow.lib $(HANDOFF_DIR)/grillet_slow.spef \
  $(HANDOFF_CHECK_DIR)/port_timing_slow.txt
	@mkdir -p $(HANDOFF_CHECK_DIR)
	python3 tests/cases/bad_views.py liberty $(HANDOFF_DIR)/grillet_slow.lib $(HANDOFF_CHECK_DIR)/bad.lib
	$(call expect_bad_case,bad_liberty,$(LIBERTY_CHECK) --corner slow --spef $(HANDOFF_DIR)/grillet_slow.spef \
	  $(HANDOFF_CHECK_DIR)/bad.lib $(HANDOFF_CHECK_DIR)/port_timing_slow.txt)

# each mode's SDC in a clean session on the hand-off netlist and typical SPEF
# $(call read_mode_sdc,SDC,LOG)
read_mode_sdc = VIEW_NETLIST=$(HANDOFF_DIR)/grillet.v VIEW_SPEF=$(HANDOFF_DIR)/grillet_typ.spef VIEW_SDC=$(1) \
  $(LAYPNR_RUN) flow/ihp/check_mode_sdc.tcl > $(2) 2>&1 || echo "session ended with exit $$?" >> $(2)

SDC_CHECK = python3 scripts/check_mode_sdc.py

check-handoff-sdc: $(VIEW_MODES:%=$(HANDOFF_DIR)/grillet_%.sdc) $(HANDOFF_DIR)/grillet.v $(HANDOFF_DIR)/grillet_typ.spef
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@status=0; for mode in $(VIEW_MODES); do \
	  $(call read_mode_sdc,$(HANDOFF_DIR)/grillet_$$mode.sdc,$(HANDOFF_CHECK_DIR)/sdc_$$mode.log); \
	  $(SDC_CHECK) --mode $$mode $(HANDOFF_CHECK_DIR)/sdc_$$mode.log || status=1; \
	done; exit $$status

check-handoff-sdc-case: $(HANDOFF_DIR)/grillet_func.sdc $(HANDOFF_DIR)/grillet.v $(HANDOFF_DIR)/grillet_typ.spef
	@mkdir -p $(HANDOFF_CHECK_DIR)
	python3 tests/cases/bad_views.py sdc $(HANDOFF_DIR)/grillet_func.sdc $(HANDOFF_CHECK_DIR)/bad.sdc
	@$(call read_mode_sdc,$(HANDOFF_CHECK_DIR)/bad.sdc,$(HANDOFF_CHECK_DIR)/sdc_bad.log)
	$(call expect_bad_case,bad_sdc,$(SDC_CHECK) --mode func $(HANDOFF_CHECK_DIR)/sdc_bad.log)

clean::
	rm -rf $(HANDOFF_DIR) $(HANDOFF_CHECK_DIR)

# whole sign-off of release 1.2's block, of the release 1.3 change, of the release 1.4
# grade, of the release 1.6 derivative and of release 1.8's changes of releases 1.3 and 1.6,
# three at a time, each followed by the project's own checks; every step runs, and the
# target fails if any of them failed
# The port check compares the sky130 reference with the routed netlist, so the
# reference is built first.
.PHONY: signoff signoff-base signoff-level
signoff: final eco1-layout fast-final small-final eco2-layout small_eco1-layout $(REF_NETLIST) $(ECO1_SYNTH_NETLIST) \
  $(ECO2_SYNTH_NETLIST) eco2-ref
	$(MAKE) --no-print-directory -j3 signoff-base eco1-signoff small-signoff fast-signoff eco2-signoff small_eco1-signoff

signoff-base: final $(REF_NETLIST)
	status=0; \
	$(MAKE) --no-print-directory signoff-level || status=1; \
	$(MAKE) --no-print-directory check-mutants faults-mutants || status=1; \
	exit $$status

# one level's sign-off and the project's checks on its layout
signoff-level: final $(REF_NETLIST)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) --no-print-directory eq-final || status=1; \
	$(MAKE) --no-print-directory power-breakdown power-breakdown-case || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory own-checks-faults || status=1; \
	$(MAKE) --no-print-directory check-advance check-advance-case || status=1; \
	$(MAKE) --no-print-directory check-clock-tree check-clock-tree-case || status=1; \
	$(MAKE) --no-print-directory reset-windows reset-windows-case || status=1; \
	exit $$status

# power by group and unit, from sign-off's activity and typical parasitics on the final layout
POWER_SIGNOFF_DIR ?= build/signoff/grillet
POWER_DIR ?= build/checks/power
POWER_CASE_DIR := $(POWER_DIR)/cases
POWER_SPEF := $(POWER_SIGNOFF_DIR)/parasitics/typ_1p20V_25C.spef
POWER_ACTIVITY := $(POWER_SIGNOFF_DIR)/activity/activity.tcl

# $(call power_breakdown,ACTIVITY,OUT)
power_breakdown = POWER_DEF=$(FINAL_DEF) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(1) POWER_OUT=$(2) \
  taskset -c $(CPUS) openroad -no_splash -exit scripts/power_breakdown.tcl

.PHONY: power-breakdown power-breakdown-case
power-breakdown: scripts/power_breakdown.tcl
	@for file in $(FINAL_DEF) $(POWER_SPEF) $(POWER_ACTIVITY); do \
	  test -s $$file || { echo "power-breakdown: $$file is missing or empty"; exit 1; }; done
	@mkdir -p $(POWER_DIR)
	$(call power_breakdown,$(POWER_ACTIVITY),$(POWER_DIR)) > $(POWER_DIR)/power.log 2>&1 \
	  || { tail -n 20 $(POWER_DIR)/power.log; exit 1; }
	@cat $(POWER_DIR)/summary.txt

# an empty activity file and one with a garbled line must both fail with the lines of the .expect file,
# and so must a layout whose first delay buffer has lost its name
power-breakdown-case: scripts/power_breakdown.tcl tests/cases/bad_activity.expect
	@mkdir -p $(POWER_CASE_DIR)
	@: > $(POWER_CASE_DIR)/empty.tcl
	@printf '%s\n' 'set "::so::activity(clk_core)" {2.30415e+08 0.499998}' \
	  'set "::so::activity(clk_reg)" {9.60145e+07 0.499996}' \
	  'set "::so::activity(reg_we)" {1991.73}' > $(POWER_CASE_DIR)/garbled.tcl
	@: > $(POWER_CASE_DIR)/bad_activity.log
	@for case in empty garbled; do \
	  $(call power_breakdown,$(POWER_CASE_DIR)/$$case.tcl,$(POWER_CASE_DIR)/$$case) \
	    > $(POWER_CASE_DIR)/$$case.log 2>&1; status=$$?; \
	  tee -a $(POWER_CASE_DIR)/bad_activity.log < $(POWER_CASE_DIR)/$$case.log; \
	  test $$status -eq 1 || { echo "bad_activity: exit $$status on the $$case case, expected 1"; exit 1; }; \
	done; \
	while read -r line; do grep -qF -- "$$line" $(POWER_CASE_DIR)/bad_activity.log || \
	  { echo "bad_activity: no '$$line' on the bad cases"; exit 1; }; done < tests/cases/bad_activity.expect; \
	echo "bad_activity: the bad cases fail as expected"
	@sed 's/\bmemory_clock_delay_0_buffer\b/clock_delay_spare/g' $(FINAL_DEF) > $(POWER_CASE_DIR)/broken_chain.def
	@POWER_DEF=$(POWER_CASE_DIR)/broken_chain.def POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(POWER_ACTIVITY) \
	  POWER_OUT=$(POWER_CASE_DIR)/broken_chain taskset -c $(CPUS) openroad -no_splash -exit scripts/power_breakdown.tcl \
	  > $(POWER_CASE_DIR)/broken_chain.log 2>&1; status=$$?; \
	  grep FAIL $(POWER_CASE_DIR)/broken_chain.log; \
	  test $$status -eq 1 || { echo "bad_chain: exit $$status, expected 1"; exit 1; }; \
	  while read -r line; do grep -qF -- "$$line" $(POWER_CASE_DIR)/broken_chain.log || \
	    { echo "bad_chain: no '$$line'"; exit 1; }; done < tests/cases/bad_chain.expect; \
	  echo "bad_chain: a delay buffer out of the chain fails as expected"

clean::
	rm -rf $(POWER_DIR)

# windows after a port clock edge in which a reset release ends at a known edge, from
# sign-off's extraction of the final layout at both corners and the flops' recovery and removal
RESET_DIR ?= $(CHECK_DIR)/reset
RESET_CASE_DIR := $(RESET_DIR)/cases

# $(call reset_windows,CORNER,LOG)
reset_windows = spef=$$(ls $(POWER_SIGNOFF_DIR)/parasitics/$(1)_*.spef 2>/dev/null | head -n 1); \
  test -s "$$spef" || { echo "reset-windows: no $(1) extraction in $(POWER_SIGNOFF_DIR)"; exit 1; }; \
  RESET_CORNER=$(1) RESET_DEF=$(FINAL_DEF) RESET_SPEF=$$spef taskset -c $(CPUS) \
    openroad -no_splash -exit scripts/reset_windows.tcl > $(2) 2>&1

.PHONY: reset-windows reset-windows-case
reset-windows: scripts/reset_windows.tcl
	@mkdir -p $(RESET_DIR)
	@for corner in slow fast; do \
	  $(call reset_windows,$${corner},$(RESET_DIR)/$$corner.log) || { tail -n 5 $(RESET_DIR)/$$corner.log; exit 1; }; \
	  test $$(grep -c '^RESET .* window ' $(RESET_DIR)/$$corner.log) -eq 2 || \
	    { echo "reset-windows: not two windows in $$corner.log"; exit 1; }; \
	  grep '^RESET' $(RESET_DIR)/$$corner.log; \
	done

# the synchronizer flop without its recovery and removal arcs must fail with the lines of the .expect file
reset-windows-case: scripts/reset_windows.tcl tests/cases/bad_reset_liberty.py tests/cases/bad_reset_windows.expect
	@mkdir -p $(RESET_CASE_DIR)
	python3 tests/cases/bad_reset_liberty.py $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(RESET_CASE_DIR)/bad.lib
	@export RESET_LIBERTY=$(RESET_CASE_DIR)/bad.lib; \
	  $(call reset_windows,slow,$(RESET_CASE_DIR)/bad_reset_windows.log); status=$$?; \
	  grep -e FAIL -e '^RESET' $(RESET_CASE_DIR)/bad_reset_windows.log; \
	  test $$status -eq 1 || { echo "bad_reset_windows: exit $$status, expected 1"; exit 1; }; \
	  while read -r line; do grep -qF -- "$$line" $(RESET_CASE_DIR)/bad_reset_windows.log || \
	    { echo "bad_reset_windows: no '$$line'"; exit 1; }; done < tests/cases/bad_reset_windows.expect; \
	  echo "bad_reset_windows: a flop without recovery and removal arcs fails as expected"

# Release 1.3: a change in the metal layers of the release 1.2 layout
# Release 1.2's rtl/ and tb/ stay as they are. The change's RTL and bench are the patches in
# eco/, applied to a copy in the build folder, whose design description names that copy.
ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := eco/design.patch eco/rtl.patch eco/tb.patch
ECO1_FILES := $(ECO1_SRC)/files_ihp.f
ECO1_DESIGN := $(ECO1_DIR)/design.json
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH_DIR)/grillet.v
ECO1_SIGNOFF_CONFIG := signoff/grillet_eco1.toml
ECO1_SOURCES = design.json $(shell find rtl tb -type f | sort) $(ECO1_PATCHES)

.PHONY: eco1-source eco1-synth
eco1-source: $(ECO1_DESIGN)
eco1-synth: $(ECO1_SYNTH_NETLIST)

$(ECO1_DIR)/source.sha256: FORCE
	$(call stamp,$(ECO1_SOURCES),)

# $(call patched_copy,NAME,SOURCE FOLDER,PATCHES,DESIGN)
define patched_copy
	@rm -rf $(2)
	@mkdir -p $(2)
	@cp -r rtl tb design.json $(2)/
	@for patch in $(3); do \
	  echo "$(1): applying $$patch"; \
	  patch -s -p1 -d $(2) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@sed -e 's@^rtl/@$(2)/rtl/@' rtl/files_ihp.f > $(2)/files_ihp.f
	@sed -e 's@"\(rtl\|tb\)/@"$(2)/\1/@' $(2)/design.json > $(4).new
	@mv $(4).new $(4)
endef

$(ECO1_DESIGN): $(ECO1_DIR)/source.sha256
	$(call patched_copy,eco1,$(ECO1_SRC),$(ECO1_PATCHES),$@)

$(ECO1_SYNTH_DIR)/inputs.sha256: $(ECO1_DESIGN) FORCE
	$(call stamp,$(ECO1_FILES) $(call listed,$(ECO1_FILES)) $(IHP_SDC) $(SYNTH_VIEW_SDC) $(SYNTH_IHP_SCRIPTS) tools/tools.mk,LANES=$(LANES) GATE_BITS=$(GATE_BITS) $(TOOL_VERSIONS))

$(ECO1_SYNTH_NETLIST): $(ECO1_SYNTH_DIR)/inputs.sha256
	@rm -rf $(ECO1_SYNTH_DIR)/stages $(ECO1_SYNTH_DIR)/hints
	$(call synthesize,$(SYNTH_IHP_SCRIPT),$(ECO1_FILES),$(IHP_SDC) $(SYNTH_VIEW_SDC),$(ECO1_SYNTH_DIR),$(LANES))
	@cat $(ECO1_SYNTH_DIR)/counts.txt

# cones of release 1.2's final netlist that the change moves: the points that do not prove
# equal against the patched RTL
ECO1_CONES_DIR := $(ECO1_DIR)/cones

.PHONY: eco1-cones
eco1-cones: $(ECO1_DESIGN) $(FINAL_NETLIST)
	-$(call equivalence,$(ECO1_CONES_DIR),$(ECO1_FILES),$(LANES),$(FINAL_NETLIST),$(SYNTH_DIR)/hints)
	@test -s $(ECO1_CONES_DIR)/run.log || { echo "eco1-cones: no equivalence log"; exit 1; }

# equivalence of the changed final netlist with the patched RTL
ECO1_EQ_DIR := $(ECO1_DIR)/eq-final
ECO1_CHECK_DIR := $(ECO1_DIR)/checks
ECO1_NETLIST := $(ECO1_DIR)/pnr/final.v
ECO1_DEF := $(ECO1_DIR)/pnr/final.def

.PHONY: eco1-eq-final eco1-checks eco1-signoff ci-eco1
eco1-eq-final: $(ECO1_DESIGN)
	@$(call need,eco1-eq-final,$(ECO1_NETLIST))
	$(call equivalence,$(ECO1_EQ_DIR),$(ECO1_FILES),$(LANES),$(ECO1_NETLIST),$(SYNTH_DIR)/hints)
	@grep -h Verdict $(ECO1_EQ_DIR)/run.log > $(ECO1_EQ_DIR)/verdict.txt

# the project's own checks on the changed layout; the layout is built by eco1, not here
ECO1_ON_LAYOUT := FINAL_DEF=$(ECO1_DEF) FINAL_NETLIST=$(ECO1_NETLIST) -o $(ECO1_DEF) -o $(ECO1_NETLIST)
eco1-checks: $(ECO1_DESIGN)
	status=0; \
	$(MAKE) --no-print-directory own-checks own-checks-faults NETLIST=$(ECO1_NETLIST) CHECK_DIR=$(ECO1_CHECK_DIR) \
	  ONESOURCE_ROOT=$(ECO1_SRC) || status=1; \
	$(MAKE) --no-print-directory check-advance $(ECO1_ON_LAYOUT) ADVANCE_DIR=$(ECO1_CHECK_DIR)/advance || status=1; \
	$(MAKE) --no-print-directory check-clock-tree $(ECO1_ON_LAYOUT) CLOCK_TREE_DIR=$(ECO1_CHECK_DIR)/clock_tree || status=1; \
	$(PNR_CHECK) --only clock-detours $(ECO1_DEF) || status=1; \
	$(MAKE) --no-print-directory power-breakdown $(ECO1_ON_LAYOUT) POWER_SIGNOFF_DIR=build/signoff/grillet_eco1 \
	  POWER_DIR=$(ECO1_CHECK_DIR)/power || status=1; \
	$(MAKE) --no-print-directory reset-windows $(ECO1_ON_LAYOUT) POWER_SIGNOFF_DIR=build/signoff/grillet_eco1 \
	  RESET_DIR=$(ECO1_CHECK_DIR)/reset || status=1; \
	exit $$status

# whole sign-off of the change, after release 1.2's own
eco1-signoff: eco1 $(ECO1_SYNTH_NETLIST)
	status=0; \
	signoff run $(ECO1_SIGNOFF_CONFIG) || status=1; \
	$(MAKE) --no-print-directory eco1-eq-final || status=1; \
	$(MAKE) --no-print-directory eco1-checks || status=1; \
	$(MAKE) --no-print-directory eco1-masks || status=1; \
	$(MAKE) --no-print-directory faults-bench-mutants BENCH_ROOT=$(ECO1_SRC) CHECK_DIR=$(ECO1_CHECK_DIR) || status=1; \
	exit $$status

# hand-off views of the changed block, with the same rules and checks as release 1.2's
ECO1_HANDOFF := FINAL_ODB=$(ECO1_DIR)/pnr/results/6_final.odb FINAL_GDS=$(ECO1_DIR)/pnr/final.gds \
  FINAL_DEF=$(ECO1_DEF) HANDOFF_DIR=$(ECO1_DIR)/handoff HANDOFF_CHECK_DIR=$(ECO1_CHECK_DIR)/handoff \
  -o $(ECO1_DIR)/pnr/results/6_final.odb -o $(ECO1_DIR)/pnr/final.gds -o $(ECO1_DEF)

.PHONY: eco1-handoff
eco1-handoff: eco1-layout
	$(MAKE) --no-print-directory handoff $(ECO1_HANDOFF)

# masks that a metal-only tape-out of the change orders: layers that differ from release 1.2
.PHONY: eco1-masks
eco1-masks:
	@$(call need,eco1-masks,$(FINAL_GDS))
	@$(call need,eco1-masks,$(ECO1_DIR)/pnr/final.gds)
	@mkdir -p $(ECO1_CHECK_DIR)
	$(HANDOFF_PYTHON) scripts/mask_changes.py $(FINAL_GDS) $(ECO1_DIR)/pnr/final.gds > $(ECO1_CHECK_DIR)/masks.txt
	@cat $(ECO1_CHECK_DIR)/masks.txt

# the change's function on every landing, with the patches applied
ci-eco1: $(ECO1_DESIGN)
	signoff run $(ECO1_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/ci-eco1

-include tools/eco.mk

# Release 1.4: the 125 MHz grade of release 1.3
# The grade builds release 1.3's patched sources from synthesis to GDS with the functional
# core period at 8.0 ns, through the same floorplan, grid, placement, tree, routing and ECO
# scripts as release 1.2, in a build folder of its own. Any rule above runs for the grade as
# fast-RULE, such as fast-place, fast-final, fast-eq-final or fast-handoff.
FAST_DIR := build/fast
FAST_PERIOD := 8.0
FAST_DESIGN := $(FAST_DIR)/design.json
FAST_PNR_DIR := $(FAST_DIR)/pnr
FAST_CHECK_DIR := $(FAST_DIR)/checks
FAST_SIGNOFF_CONFIG := signoff/grillet_fast.toml
# pins of the released layout (release 1.3's are release 1.2's)
RELEASED_PINS := build/grillet/pnr/results/3_2_place_iop.tcl
FAST_FLOW_ARGS ?= PRE_IO_PLACEMENT_TCL=$(abspath flow/ihp/released_pins.tcl) RELEASED_PINS=$(abspath $(RELEASED_PINS)) \
  PRE_DETAIL_PLACE_TCL=$(abspath flow/ihp/port_buffers.tcl) CLOCK_GATE_COLUMN_COPIES=1
FAST_LEVEL = CORE_PERIOD=$(FAST_PERIOD) IHP_FILES=$(ECO1_FILES) SYNTH_DIR=$(FAST_DIR)/synth \
  PNR_DIR=$(FAST_PNR_DIR) PNR_FLOW_ARGS='$(FAST_FLOW_ARGS)' PNR_ROUTED_CLOCK=1 \
  PNR_PLACE_EXTRA='$(RELEASED_PINS) flow/ihp/released_pins.tcl flow/ihp/port_buffers.tcl' FINAL_ODB=$(FAST_PNR_DIR)/results/6_final.odb \
  EQ_DIR=$(FAST_DIR)/eq EQ_FINAL_DIR=$(FAST_DIR)/eq-final SIGNOFF_CONFIG=$(FAST_SIGNOFF_CONFIG) \
  CHECK_DIR=$(FAST_CHECK_DIR) ONESOURCE_ROOT=$(ECO1_SRC) BENCH_ROOT=$(ECO1_SRC) ADVANCE_DIR=$(FAST_CHECK_DIR)/advance \
  CLOCK_TREE_DIR=$(FAST_CHECK_DIR)/clock_tree POWER_SIGNOFF_DIR=build/signoff/grillet_fast \
  POWER_DIR=$(FAST_CHECK_DIR)/power HANDOFF_DIR=$(FAST_DIR)/handoff HANDOFF_CHECK_DIR=$(FAST_CHECK_DIR)/handoff

.PHONY: fast-source fast-signoff ci-fast
fast-source: $(FAST_DESIGN)

# the patched design description with the grade's clk_core
$(FAST_DESIGN): $(ECO1_DESIGN)
	@mkdir -p $(@D)
	@sed -e 's/"\(period\|target\)_ns": 8.68/"\1_ns": $(FAST_PERIOD)/' $< > $@.new
	@test $$(grep -c '"\(period\|target\)_ns": $(FAST_PERIOD)' $@.new) -eq 2 || \
	  { echo "fast-source: clk_core's period not found in $<"; rm -f $@.new; exit 1; }
	@mv $@.new $@

$(RELEASED_PINS): build/grillet/pnr/results/3_place.odb
	@test -s $@ || { echo "released pins: the placement of release 1.2 wrote no $@"; exit 1; }

fast-%: $(FAST_DESIGN) $(RELEASED_PINS) FORCE
	@$(MAKE) --no-print-directory $* $(FAST_LEVEL)

# the grade's sign-off, its own checks and the drop-in comparison with release 1.3
fast-signoff: $(FAST_DESIGN) $(REF_NETLIST)
	status=0; \
	$(MAKE) --no-print-directory signoff-level $(FAST_LEVEL) || status=1; \
	$(MAKE) --no-print-directory check-clock-detours $(FAST_LEVEL) || status=1; \
	$(MAKE) --no-print-directory handoff-views $(ECO1_HANDOFF) || status=1; \
	$(MAKE) --no-print-directory handoff-views $(FAST_LEVEL) || status=1; \
	$(MAKE) --no-print-directory check-dropin check-dropin-case || status=1; \
	$(MAKE) --no-print-directory faults-bench-mutants $(FAST_LEVEL) || status=1; \
	exit $$status

# the grade against release 1.3: the hand-off LEF's pins, size and supply shapes, and the
# final DEF's die area, pins and SRAM places; both layouts' views are written first
DROPIN_REF_LEF := $(ECO1_DIR)/handoff/grillet.lef
DROPIN_REF_DEF := $(ECO1_DEF)
DROPIN_LEF := $(FAST_DIR)/handoff/grillet.lef
DROPIN_DEF := $(FAST_PNR_DIR)/final.def
DROPIN_CHECK_DIR := $(FAST_CHECK_DIR)/dropin
DROPIN_CHECK = python3 scripts/check_dropin.py --reference-lef $(DROPIN_REF_LEF) --reference-def $(DROPIN_REF_DEF)

.PHONY: check-dropin check-dropin-case
check-dropin:
	@for file in $(DROPIN_REF_LEF) $(DROPIN_REF_DEF) $(DROPIN_LEF) $(DROPIN_DEF); do \
	  $(call need,check-dropin,$$file); done
	$(DROPIN_CHECK) --lef $(DROPIN_LEF) --def $(DROPIN_DEF)

check-dropin-case:
	@for file in $(DROPIN_REF_LEF) $(DROPIN_REF_DEF); do $(call need,check-dropin-case,$$file); done
	@mkdir -p $(DROPIN_CHECK_DIR)
	python3 tests/cases/bad_dropin.py $(DROPIN_REF_LEF) $(DROPIN_REF_DEF) $(DROPIN_CHECK_DIR)/bad.lef $(DROPIN_CHECK_DIR)/bad.def
	$(call expect_bad_case,bad_dropin,$(DROPIN_CHECK) --lef $(DROPIN_CHECK_DIR)/bad.lef --def $(DROPIN_CHECK_DIR)/bad.def)

# the grade on every landing: its function, the flow through global placement with its
# checks, the equivalence of the placed netlist and the early sign-off
FAST_CI_CPUS ?= 7-14

ci-fast: $(FAST_DESIGN) $(RELEASED_PINS)
	signoff run $(FAST_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/ci-fast
	$(MAKE) --no-print-directory place check-floorplan eq ci-early $(FAST_LEVEL) CPUS=$(FAST_CI_CPUS) \
	  CI_EARLY_OUT=build/signoff/ci-fast-early

# Release 1.6: the cost-down derivative of release 1.3
# The derivative builds release 1.3's patched sources from synthesis to GDS at 8.68 ns in
# an outline of its own, through the same scripts as the other levels with the settings of
# flow/ihp/small.mk, in a build folder of its own. Any rule above runs for it as small-RULE,
# such as small-place, small-final, small-eq-final or small-handoff.
SMALL_DIR := build/small
SMALL_DESIGN := $(SMALL_DIR)/design.json
SMALL_PNR_DIR := $(SMALL_DIR)/pnr
SMALL_CHECK_DIR := $(SMALL_DIR)/checks
SMALL_SIGNOFF_CONFIG := signoff/grillet_small.toml
SMALL_CONFIG ?= flow/ihp/small.mk
SMALL_LEVEL = IHP_FILES=$(ECO1_FILES) SYNTH_DIR=$(SMALL_DIR)/synth PNR_DIR=$(SMALL_PNR_DIR) \
  PNR_CONFIG=$(SMALL_CONFIG) PNR_PLACE_EXTRA=flow/ihp/port_buffers.tcl PNR_ROUTED_CLOCK=1 \
  FINAL_ODB=$(SMALL_PNR_DIR)/results/6_final.odb EQ_DIR=$(SMALL_DIR)/eq EQ_FINAL_DIR=$(SMALL_DIR)/eq-final \
  SIGNOFF_CONFIG=$(SMALL_SIGNOFF_CONFIG) CHECK_DIR=$(SMALL_CHECK_DIR) ONESOURCE_ROOT=$(ECO1_SRC) BENCH_ROOT=$(ECO1_SRC) \
  ADVANCE_DIR=$(SMALL_CHECK_DIR)/advance CLOCK_TREE_DIR=$(SMALL_CHECK_DIR)/clock_tree \
  POWER_SIGNOFF_DIR=build/signoff/grillet_small POWER_DIR=$(SMALL_CHECK_DIR)/power RESET_DIR=$(SMALL_CHECK_DIR)/reset \
  HANDOFF_DIR=$(SMALL_DIR)/handoff HANDOFF_CHECK_DIR=$(SMALL_CHECK_DIR)/handoff

.PHONY: small-source small-signoff ci-small
small-source: $(SMALL_DESIGN)

# the patched design description, with both clocks as released
$(SMALL_DESIGN): $(ECO1_DESIGN)
	@mkdir -p $(@D)
	cp $< $@

small-%: $(SMALL_DESIGN) FORCE
	@$(MAKE) --no-print-directory $* $(SMALL_LEVEL)

# the derivative's layout pictures for runs/ and the README
SMALL_PICTURES := runs/grillet_small_routed.png runs/grillet_small_congestion.png

.PHONY: small-pictures
small-pictures: $(SMALL_PICTURES)

# the layout's own pictures stay in the build folder
.PRECIOUS: build/small/pnr/grillet_%.png
runs/grillet_small_%.png: build/small/pnr/grillet_%.png
	convert $< -resize 800x -colors 64 $@

# utilization by the floorplan check's measure, after placement and after routing
.PHONY: check-utilization
check-utilization: $(PLACED_DEF) $(FINAL_DEF)
	@status=0; for def in $^; do echo "$$def"; $(PNR_CHECK) --only outline $$def || status=1; done; exit $$status

# cell area and crossing nets of the four column channels, on the placed layouts of
# release 1.2 and of the derivative (the table of runs/derivative.rst)
CHANNEL_DIR := $(CHECK_DIR)/channels

.PHONY: channel-counts
channel-counts:
	@$(call need,channel-counts,$(PLACED_DEF))
	@$(call need,channel-counts,$(SMALL_PNR_DIR)/results/3_place.def)
	@mkdir -p $(CHANNEL_DIR)
	python3 scripts/channel_counts.py $(addprefix --lef ,$(PNR_KIT_LEFS)) $(PLACED_DEF) > $(CHANNEL_DIR)/release-1.2.txt
	python3 scripts/channel_counts.py $(addprefix --lef ,$(PNR_KIT_LEFS)) $(SMALL_PNR_DIR)/results/3_place.def \
	  > $(CHANNEL_DIR)/small-1.txt
	@cat $(CHANNEL_DIR)/release-1.2.txt $(CHANNEL_DIR)/small-1.txt

# the derivative's sign-off, its own checks and its hand-off views
small-signoff: $(SMALL_DESIGN) $(REF_NETLIST)
	status=0; \
	$(MAKE) --no-print-directory signoff-level $(SMALL_LEVEL) || status=1; \
	$(MAKE) --no-print-directory check-clock-detours check-utilization $(SMALL_LEVEL) || status=1; \
	$(MAKE) --no-print-directory handoff $(SMALL_LEVEL) || status=1; \
	$(MAKE) --no-print-directory faults-bench-mutants $(SMALL_LEVEL) || status=1; \
	exit $$status

# the derivative on every landing: its function, the flow through global placement with
# its checks, the equivalence of the placed netlist and the early sign-off
SMALL_CI_CPUS ?= 7-14

ci-small: $(SMALL_DESIGN)
	signoff run $(SMALL_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/ci-small
	$(MAKE) --no-print-directory place check-floorplan eq ci-early $(SMALL_LEVEL) CPUS=$(SMALL_CI_CPUS) \
	  CI_EARLY_OUT=build/signoff/ci-small-early

# Release 1.8: errata B1, P1 and A1 fixed in the metal layers of releases 1.3 and 1.6
# Both parts take the same sources: release 1.3's patches and then eco/b1_*, eco/p1_* and
# eco/a1_*, applied to a copy in build/eco2, whose design description names that copy. rtl/, tb/ and
# release 1.3's patches stay as they are, so every released database still rebuilds.
ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/b1_*.patch)) $(sort $(wildcard eco/p1_*.patch)) \
  $(sort $(wildcard eco/a1_*.patch))
ECO2_FILES := $(ECO2_SRC)/files_ihp.f
ECO2_DESIGN := $(ECO2_DIR)/design.json
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/grillet.v
ECO2_SOURCES = design.json $(shell find rtl tb -type f | sort) $(ECO2_PATCHES)

.PHONY: eco2-source eco2-synth
eco2-source: $(ECO2_DESIGN)
eco2-synth: $(ECO2_SYNTH_NETLIST)

$(ECO2_DIR)/source.sha256: FORCE
	$(call stamp,$(ECO2_SOURCES),)

$(ECO2_DESIGN): $(ECO2_DIR)/source.sha256
	$(call patched_copy,eco2,$(ECO2_SRC),$(ECO2_PATCHES),$@)

$(ECO2_SYNTH_DIR)/inputs.sha256: $(ECO2_DESIGN) FORCE
	$(call stamp,$(ECO2_FILES) $(call listed,$(ECO2_FILES)) $(IHP_SDC) $(SYNTH_VIEW_SDC) $(SYNTH_IHP_SCRIPTS) tools/tools.mk,LANES=$(LANES) GATE_BITS=$(GATE_BITS) $(TOOL_VERSIONS))

$(ECO2_SYNTH_NETLIST): $(ECO2_SYNTH_DIR)/inputs.sha256
	@rm -rf $(ECO2_SYNTH_DIR)/stages $(ECO2_SYNTH_DIR)/hints
	$(call synthesize,$(SYNTH_IHP_SCRIPT),$(ECO2_FILES),$(IHP_SDC) $(SYNTH_VIEW_SDC),$(ECO2_SYNTH_DIR),$(LANES))
	@cat $(ECO2_SYNTH_DIR)/counts.txt

# The sky130 reference of release 1.8 comes from the same patched copy, so that its sources
# differ from the IHP netlist's only at the kit boundary. Every step that compares with the
# reference or hands it off takes these settings.
ECO2_REF_SETTINGS = REF_DIR=$(ECO2_DIR)/ref SKY130_FILES=$(ECO2_SRC)/files_sky130.f
ECO2_REF_NETLIST := $(ECO2_DIR)/ref/grillet_sky130.v

$(ECO2_SRC)/files_sky130.f: $(ECO2_DESIGN) $(SKY130_FILES)
	sed -e 's@^rtl/@$(ECO2_SRC)/rtl/@' $(SKY130_FILES) > $@

.PHONY: eco2-ref
eco2-ref: $(ECO2_SRC)/files_sky130.f
	$(MAKE) --no-print-directory ref $(ECO2_REF_SETTINGS)

# Patch logic of each part: the registers of the base's final netlist whose next state the
# changed RTL moves, and the spare gates and moved pins that mend them.
# $(call eco_patch,BASE NETLIST,BASE DEF,PREFIX,FOLDER)
define eco_patch
	@mkdir -p $(4)
	python3 scripts/eco_patch.py --base $(1) --changed $(ECO2_SYNTH_NETLIST) --def $(2) --prefix $(3) \
	  --liberty $(firstword $(IHP_SLOW_LIBS)) --patch $(4)/patch.tcl.new > $(4)/patch.log 2>&1 \
	  || { tail -n 20 $(4)/patch.log; exit 1; }
	@grep -v 'differs u_front.hold_' $(4)/patch.log
	@mv $(4)/patch.tcl.new $(4)/patch.tcl
endef

ECO2_PATCH_DIR := $(ECO2_DIR)/patch
SMALL_ECO1_DIR := build/small_eco1
SMALL_ECO1_PATCH_DIR := $(SMALL_ECO1_DIR)/patch

$(ECO2_PATCH_DIR)/inputs.sha256: $(ECO1_FINAL_NETLIST) $(ECO1_FINAL_DEF) $(ECO2_SYNTH_NETLIST) FORCE
	$(call stamp,scripts/eco_patch.py $(ECO1_FINAL_NETLIST) $(ECO1_FINAL_DEF) $(ECO2_SYNTH_NETLIST),)

$(ECO2_PATCH_DIR)/patch.tcl: $(ECO2_PATCH_DIR)/inputs.sha256
	$(call eco_patch,$(ECO1_FINAL_NETLIST),$(ECO1_FINAL_DEF),eco2,$(ECO2_PATCH_DIR))

$(SMALL_ECO1_PATCH_DIR)/inputs.sha256: $(SMALL_PNR_DIR)/final.v $(SMALL_PNR_DIR)/final.def $(ECO2_SYNTH_NETLIST) FORCE
	$(call stamp,scripts/eco_patch.py $(SMALL_PNR_DIR)/final.v $(SMALL_PNR_DIR)/final.def $(ECO2_SYNTH_NETLIST),)

# The derivative's final files come from its own make, so that its change builds from a
# clean checkout as release 1.3's does. That make builds them itself.
ifneq ($(PNR_DIR),$(SMALL_PNR_DIR))
$(SMALL_PNR_DIR)/results/6_final.odb $(SMALL_PNR_DIR)/final.v $(SMALL_PNR_DIR)/final.def: small-final
	@:
endif

$(SMALL_ECO1_PATCH_DIR)/patch.tcl: $(SMALL_ECO1_PATCH_DIR)/inputs.sha256
	$(call eco_patch,$(SMALL_PNR_DIR)/final.v,$(SMALL_PNR_DIR)/final.def,small_eco1,$(SMALL_ECO1_PATCH_DIR))

.PHONY: eco2-patch small_eco1-patch
eco2-patch: $(ECO2_PATCH_DIR)/patch.tcl
small_eco1-patch: $(SMALL_ECO1_PATCH_DIR)/patch.tcl

# the layout stages of both parts, on the final databases of releases 1.3 and 1.6
$(eval $(call spare_eco_level,eco2,$(ECO1_RESULTS),flow/ihp/config.mk,$(ECO2_PATCH_DIR)/patch.tcl))
$(eval $(call spare_eco_level,small_eco1,$(SMALL_PNR_DIR)/results,flow/ihp/small.mk,$(SMALL_ECO1_PATCH_DIR)/patch.tcl))

# $(call changed_part,NAME,SIGN-OFF NAME,SYNTHESIS HINTS,SETTINGS FILE,BASE FINAL FOLDER[,MORE CHECKS])
define changed_part
.PHONY: $(1)-eq-final $(1)-checks $(1)-masks $(1)-signoff $(1)-handoff ci-$(1)

# equivalence of the changed final netlist with the patched RTL
$(1)-eq-final: $$(ECO2_DESIGN)
	@$$(call need,$(1)-eq-final,build/$(1)/pnr/final.v)
	$$(call equivalence,build/$(1)/eq-final,$$(ECO2_FILES),$$(LANES),build/$(1)/pnr/final.v,$(3))
	@grep -h Verdict build/$(1)/eq-final/run.log > build/$(1)/eq-final/verdict.txt

# the project's own checks on the changed layout, which $(1)-layout builds
$(1)-checks: $$(ECO2_DESIGN)
	status=0; \
	$$(MAKE) --no-print-directory own-checks own-checks-faults NETLIST=build/$(1)/pnr/final.v \
	  CHECK_DIR=build/$(1)/checks ONESOURCE_ROOT=$$(ECO2_SRC) $$(ECO2_REF_SETTINGS) || status=1; \
	$$(MAKE) --no-print-directory check-advance check-clock-tree power-breakdown reset-windows \
	  FINAL_DEF=build/$(1)/pnr/final.def FINAL_NETLIST=build/$(1)/pnr/final.v \
	  -o build/$(1)/pnr/final.def -o build/$(1)/pnr/final.v ADVANCE_DIR=build/$(1)/checks/advance \
	  CLOCK_TREE_DIR=build/$(1)/checks/clock_tree POWER_SIGNOFF_DIR=build/signoff/$(2) \
	  POWER_DIR=build/$(1)/checks/power RESET_DIR=build/$(1)/checks/reset || status=1; \
	python3 scripts/check_floorplan.py --config $(4) $$(addprefix --lef ,$$(PNR_KIT_LEFS)) \
	  --only clock-detours build/$(1)/pnr/final.def || status=1; \
	exit $$$$status

# masks that a metal-only tape-out of the change orders: layers that differ from the base
$(1)-masks:
	@$$(call need,$(1)-masks,$(5)/final.gds)
	@$$(call need,$(1)-masks,build/$(1)/pnr/final.gds)
	@mkdir -p build/$(1)/checks
	$$(HANDOFF_PYTHON) scripts/mask_changes.py $(5)/final.gds build/$(1)/pnr/final.gds > build/$(1)/checks/masks.txt
	@cat build/$(1)/checks/masks.txt

# whole sign-off of the change, its proof, checks, masks, bench mutants and hand-off views
$(1)-signoff: $(1)-layout $(1)-timing $$(ECO2_SYNTH_NETLIST) eco2-ref
	status=0; \
	signoff run signoff/$(2).toml || status=1; \
	$$(MAKE) --no-print-directory $(1)-eq-final || status=1; \
	$$(MAKE) --no-print-directory $(1)-checks || status=1; \
	$$(MAKE) --no-print-directory $(1)-masks || status=1; \
	$$(MAKE) --no-print-directory faults-bench-mutants b1-bench-mutants p1-bench-mutants a1-bench-mutants \
	  BENCH_ROOT=$$(ECO2_SRC) \
	  CHECK_DIR=build/$(1)/checks || status=1; \
	$$(MAKE) --no-print-directory $(1)-handoff || status=1; \
	$(if $(6),$$(MAKE) --no-print-directory $(6) || status=1;) \
	exit $$$$status

# hand-off views of the changed part, with the same rules and checks as release 1.3's
$(1)-handoff: $(1)-layout eco2-ref
	$$(MAKE) --no-print-directory handoff $$(ECO2_REF_SETTINGS) FINAL_ODB=build/$(1)/pnr/results/6_final.odb \
	  FINAL_GDS=build/$(1)/pnr/final.gds FINAL_DEF=build/$(1)/pnr/final.def HANDOFF_DIR=build/$(1)/handoff \
	  HANDOFF_CHECK_DIR=build/$(1)/checks/handoff -o build/$(1)/pnr/results/6_final.odb \
	  -o build/$(1)/pnr/final.gds -o build/$(1)/pnr/final.def

# the changed part's function on every landing, with the patches applied
ci-$(1): $$(ECO2_DESIGN)
	signoff run signoff/$(2).toml --only lock,design,bench --out build/signoff/ci-$(1)
endef

$(eval $(call changed_part,eco2,grillet_eco2,$(SYNTH_DIR)/hints,flow/ihp/config.mk,$(ECO1_DIR)/pnr,eco-patch-case released-bench released-bench-case))
$(eval $(call changed_part,small_eco1,grillet_small_eco1,$(SMALL_DIR)/synth/hints,flow/ihp/small.mk,$(SMALL_PNR_DIR)))

# mutants of the lines that erratum B1 changes, each caught by a run of its patched bench
.PHONY: b1-bench-mutants
b1-bench-mutants: BENCH_ROOT = $(ECO2_SRC)
b1-bench-mutants: $(ECO2_DESIGN)
	$(call bench_mutant,b1_reset_term,tests/mutants/b1_reset_term.sed,rtl/reg_front.sv,\
	  +test=cut_request,tests/mutants/b1_reset_term.expect)
	$(call bench_mutant,b1_reset_or,tests/mutants/b1_reset_or.sed,rtl/reg_front.sv,\
	  +test=cut_crossing,tests/mutants/b1_reset_or.expect)

# mutants of the line that erratum P1 changes, each caught by held_request
.PHONY: p1-bench-mutants
p1-bench-mutants: BENCH_ROOT = $(ECO2_SRC)
p1-bench-mutants: $(ECO2_DESIGN)
	$(call bench_mutant,p1_request_kept,tests/mutants/p1_request_kept.sed,rtl/reg_front.sv,\
	  +test=held_request,tests/mutants/p1_request_kept.expect)
	$(call bench_mutant,p1_write_kept,tests/mutants/p1_write_kept.sed,rtl/reg_front.sv,\
	  +test=held_request,tests/mutants/p1_write_kept.expect)
	$(call bench_mutant,p1_read_kept,tests/mutants/p1_read_kept.sed,rtl/reg_front.sv,\
	  +test=held_request,tests/mutants/p1_read_kept.expect)

# mutants of the lines that erratum A1's fix changes, and of REVISION
.PHONY: a1-bench-mutants
a1-bench-mutants: BENCH_ROOT = $(ECO2_SRC)
a1-bench-mutants: $(ECO2_DESIGN)
	$(call bench_mutant,a1_served_reset,tests/mutants/a1_served_reset.sed,rtl/reg_file.sv,\
	  +test=cut_read,tests/mutants/a1_served_reset.expect)
	$(call bench_mutant,a1_revision,tests/mutants/a1_revision.sed,rtl/reg_file.sv,\
	  +test=revision,tests/mutants/a1_revision.expect)

# The patch finder on release 1.8's own netlist with one read-back input of CODE5 bit 0 (past
# the first 64 bits of its bus) tied low must list read_data[0], and nothing else, as differing.
ECO_PATCH_CASE_DIR := $(CHECK_DIR)/eco_patch

.PHONY: eco-patch-case
eco-patch-case: $(ECO2_SYNTH_NETLIST)
	@$(call need,eco-patch-case,$(ECO2_DIR)/pnr/final.v)
	@mkdir -p $(ECO_PATCH_CASE_DIR)
	python3 tests/cases/bad_patch.py $(ECO2_DIR)/pnr/final.v $(ECO_PATCH_CASE_DIR)/bad.v
	@python3 scripts/eco_patch.py --list-only --base $(ECO_PATCH_CASE_DIR)/bad.v --changed $(ECO2_SYNTH_NETLIST) \
	  --liberty $(firstword $(IHP_SLOW_LIBS)) --patch /dev/null > $(ECO_PATCH_CASE_DIR)/bad.log 2>&1; status=$$?; \
	  cat $(ECO_PATCH_CASE_DIR)/bad.log; \
	  test $$status -eq 0 || { echo "eco-patch-case: exit $$status on the bad case, expected 0"; exit 1; }; \
	  grep -qF 'eco patch: differs u_regs.read_data\[0\]$$_DFFE_PP_' $(ECO_PATCH_CASE_DIR)/bad.log && \
	  test $$(grep -c '^eco patch: differs' $(ECO_PATCH_CASE_DIR)/bad.log) -eq 1 || \
	  { echo "eco-patch-case: read_data[0] alone not listed"; exit 1; }; \
	  echo "eco-patch-case: the tied read-back input is found as expected"

# Release 1.3's bench, unpatched, on release 1.8's RTL. A run may fail only where the change
# acts, with the lines of tests/cases/released_bench.expect: the released bench expects
# REVISION to read 1.
RELEASED_BENCH_DIR = $(CHECK_DIR)/released_bench
RELEASED_BENCH_EXPECT ?= tests/cases/released_bench.expect

.PHONY: released-bench released-bench-case
released-bench: $(ECO1_DESIGN) $(ECO2_DESIGN)
	@rm -rf $(RELEASED_BENCH_DIR) && mkdir -p $(RELEASED_BENCH_DIR)
	@cp -r $(ECO2_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/design.json $(RELEASED_BENCH_DIR)/
	@cd $(RELEASED_BENCH_DIR) && status=0; index=0; \
	  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > runs.txt; \
	  while read -r run; do \
	    index=$$((index + 1)); \
	    $(BENCH_SIM) $(BENCH_SOURCES) $$run +period_ns=$(BENCH_PERIOD) > run_$$index.log 2>&1; \
	    if [ "$$(tail -n 1 run_$$index.log)" = "BENCH PASS" ]; then echo "released-bench: $$run passes"; \
	    else \
	      grep -hE '^BENCH FAIL [0-9.]+ ns ' run_$$index.log | sed -E 's/^BENCH FAIL [0-9.]+ ns //' | sort -u > fails_$$index.txt; \
	      if [ -s fails_$$index.txt ] && ! grep -vxFf $(CURDIR)/$(RELEASED_BENCH_EXPECT) fails_$$index.txt; then \
	        echo "released-bench: $$run fails only where the change acts: $$(tr '\n' ' ' < fails_$$index.txt)"; \
	      else echo "released-bench: FAIL $$run"; tail -n 3 run_$$index.log; status=1; fi; \
	    fi; \
	  done < runs.txt; \
	  exit $$status

# with no failure allowed, the same runs must fail on the two REVISION reads
released-bench-case: $(ECO1_DESIGN) $(ECO2_DESIGN)
	@mkdir -p $(CHECK_DIR)/released_bench_case
	@: > $(CHECK_DIR)/released_bench_case/none.expect
	@$(MAKE) --no-print-directory released-bench CHECK_DIR=$(CHECK_DIR)/released_bench_case \
	  RELEASED_BENCH_EXPECT=$(CHECK_DIR)/released_bench_case/none.expect > $(CHECK_DIR)/released_bench_case/run.log 2>&1; \
	  status=$$?; grep FAIL $(CHECK_DIR)/released_bench_case/run.log; \
	  test $$status -ne 0 || { echo "released-bench-case: passed with no failure allowed"; exit 1; }; \
	  test $$(grep -c '^released-bench: FAIL' $(CHECK_DIR)/released_bench_case/run.log) -eq 2 || \
	    { echo "released-bench-case: not the two REVISION runs"; exit 1; }; \
	  echo "released-bench-case: fails on the two REVISION runs as expected"
