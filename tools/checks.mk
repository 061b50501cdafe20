# The checks read the netlists that the flow left, and build none of them.
CHECK_DIR ?= build/checks
CHECK_CPUS ?= 8-11
CHECK_THREADS ?= 4
CHECK_SECONDS ?= 900
# clk_core period of the level's bench and port runs
BENCH_PERIOD ?= $(or $(CORE_PERIOD),8.68)
FINAL_NETLIST ?= build/grillet/pnr/final.v
NETLIST ?=

XPROP_NETLISTS = $(or $(NETLIST),$(SYNTH_NETLIST) $(wildcard $(FINAL_NETLIST)))
SCAN_NETLIST = $(or $(NETLIST),$(wildcard $(FINAL_NETLIST)),$(PLACED_NETLIST))
PORT_NETLIST = $(or $(NETLIST),$(wildcard $(FINAL_NETLIST)),$(SYNTH_NETLIST))
ONESOURCE_ROOT ?= .

# cell and memory models
IHP_STDCELL_MODEL = $(IHP_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
IHP_MODELS = $(IHP_STDCELL_MODEL) $(IHP_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(addprefix $(IHP_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
SKY130_KIT = $(PDK_ROOT)/sky130A/libs.ref
SKY130_SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SKY130_SRAM_COPIES = $(patsubst %,$(CHECK_DIR)/models/%.v,$(SKY130_SRAMS))
SKY130_MODELS = $(SKY130_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
	$(SKY130_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v $(SKY130_SRAM_COPIES)

# Four-state runs of zero-delay netlists. The memory models take the kit's functional view.
CHECK_SIM = timeout $(CHECK_SECONDS) taskset -c $(CHECK_CPUS) $(POPPY_SIM) --threads $(CHECK_THREADS) \
	--timescale 1ns/1ps -nospecify -DFUNCTIONAL

# $(call judge,CHECK,LOG,PASS LINE): the run's exit status stands in $$status
define judge
	test $$status -eq 0 && grep -q '^$(3)' $(2) && ! grep -q 'FAIL' $(2) || \
	  { tail -n 4 $(2); echo "$(1): FAIL (exit $$status), see $(2)"; exit 1; }
endef

# $(call need,CHECK,FILE)
define need
	test -s $(2) || { echo "$(1): FAIL: no $(2)"; exit 1; }
endef

.PHONY: own-checks check-xprop check-scan check-port check-onesource

own-checks: check-onesource check-xprop check-scan check-port

# no unknown control output after reset
check-xprop:
	@for netlist in $(XPROP_NETLISTS); do \
	  out=$(CHECK_DIR)/xprop/$$(basename $$netlist .v); \
	  $(call need,check-xprop,$$netlist); \
	  mkdir -p $$out; \
	  echo "check-xprop: $$netlist"; \
	  $(CHECK_SIM) --top xprop_tb tests/xprop_tb.sv $$netlist $(IHP_MODELS) > $$out/sim.log 2>&1; \
	  status=$$?; \
	  grep -E '^XPROP' $$out/sim.log | head -n 12; \
	  $(call judge,check-xprop,$$out/sim.log,XPROP PASS); \
	done

# scan shift through every chain
SCAN_OUT = $(CHECK_DIR)/scan/$(basename $(notdir $(SCAN_NETLIST)))

check-scan:
	@$(call need,check-scan,$(SCAN_NETLIST))
	@mkdir -p $(SCAN_OUT)
	@echo "check-scan: $(SCAN_NETLIST)"
	@python3 scripts/scan_chains.py $(SCAN_NETLIST) --models $(IHP_STDCELL_MODEL) \
	  --plusargs $(SCAN_OUT)/chains.args > $(SCAN_OUT)/chains.txt 2>&1; \
	  status=$$?; cat $(SCAN_OUT)/chains.txt; \
	  $(call judge,check-scan,$(SCAN_OUT)/chains.txt,scan chains: PASS)
	@$(CHECK_SIM) --top scan_tb -f $(SCAN_OUT)/chains.args tests/scan_tb.sv $(SCAN_NETLIST) $(IHP_MODELS) \
	  > $(SCAN_OUT)/sim.log 2>&1; \
	  status=$$?; grep -E '^SCAN' $(SCAN_OUT)/sim.log; \
	  $(call judge,check-scan,$(SCAN_OUT)/sim.log,SCAN PASS)

# port equivalence of the sky130 reference and the IHP netlist
PORT_OUT = $(CHECK_DIR)/port/$(basename $(notdir $(PORT_NETLIST)))

# The sky130 memory models print a line for each access unless VERBOSE is 0.
$(CHECK_DIR)/models/%.v: FORCE
	@mkdir -p $(@D)
	@sed 's/parameter VERBOSE = 1 *;/parameter VERBOSE = 0 ;/' $(SKY130_KIT)/sky130_sram_macros/verilog/$*.v > $@
	@grep -q 'parameter VERBOSE = 0 ;' $@ || { echo "check-port: FAIL: VERBOSE not found in $*"; rm -f $@; exit 1; }

check-port: $(SKY130_SRAM_COPIES)
	@$(call need,check-port,$(REF_NETLIST))
	@$(call need,check-port,$(PORT_NETLIST))
	@mkdir -p $(CHECK_DIR)/port/sky130 $(PORT_OUT)
	@echo "check-port: $(REF_NETLIST) against $(PORT_NETLIST)"
	@$(CHECK_SIM) -DUNIT_DELAY= --top port_tb tests/port_tb.sv $(REF_NETLIST) $(SKY130_MODELS) \
	  +period_ns=$(REF_PERIOD) > $(CHECK_DIR)/port/sky130/sim.log 2>&1; \
	  status=$$?; grep -E '^PORT' $(CHECK_DIR)/port/sky130/sim.log; \
	  $(call judge,check-port,$(CHECK_DIR)/port/sky130/sim.log,PORT PASS)
	@$(CHECK_SIM) --top port_tb tests/port_tb.sv $(PORT_NETLIST) $(IHP_MODELS) +period_ns=$(BENCH_PERIOD) \
	  > $(PORT_OUT)/sim.log 2>&1; \
	  status=$$?; grep -E '^PORT' $(PORT_OUT)/sim.log; \
	  $(call judge,check-port,$(PORT_OUT)/sim.log,PORT PASS)
	@python3 scripts/port_compare.py $(CHECK_DIR)/port/sky130/sim.log $(PORT_OUT)/sim.log

# kit code only in the kit wrappers
check-onesource:
	@python3 scripts/check_onesource.py --root $(ONESOURCE_ROOT) \
	  --kit-models '$(IHP_KIT)/*/verilog/*.v' --kit-models '$(SKY130_KIT)/*/verilog/*.v' \
	  --kit-prefix sg13g2_ --kit-prefix RM_IHPSG13_ --kit-prefix sky130_

# Each check runs once more on a planted fault, from a make of its own, and must fail
# with the lines that the fault's .expect file gives.
FAULT_DIR = $(CHECK_DIR)/faults
FAULT_NETLIST = python3 tests/faults/break_netlist.py
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# $(call expect_failure,NAME,MAKE ARGUMENTS)
define expect_failure
	@mkdir -p $(FAULT_DIR)/$(1)
	@$(CHECKS_MAKE) $(2) CHECK_DIR=$(FAULT_DIR)/$(1) > $(FAULT_DIR)/$(1)/make.log 2>&1; status=$$?; \
	  test $$status -ne 0 || { tail -n 20 $(FAULT_DIR)/$(1)/make.log; echo "faults: $(1) passed"; exit 1; }; \
	  while read -r line; do grep -qF -- "$$line" $(FAULT_DIR)/$(1)/make.log || \
	    { tail -n 20 $(FAULT_DIR)/$(1)/make.log; echo "faults: $(1) failed without '$$line'"; exit 1; }; \
	  done < tests/faults/$(1).expect; \
	  grep -m 3 -hF -f tests/faults/$(1).expect $(FAULT_DIR)/$(1)/make.log; \
	  echo "faults: $(1) fails as expected"
endef

.PHONY: own-checks-faults faults-missing faults-crash faults-xprop faults-scan faults-port faults-onesource

own-checks-faults: faults-missing faults-crash faults-onesource faults-xprop faults-scan faults-port

faults-missing:
	$(call expect_failure,missing,-k check-xprop check-scan check-port check-onesource \
	  NETLIST=$(FAULT_DIR)/missing/none.v REF_NETLIST=$(FAULT_DIR)/missing/none.v \
	  ONESOURCE_ROOT=$(FAULT_DIR)/missing)

# a netlist cut off in the middle of a statement
faults-crash:
	@$(call need,faults-crash,$(SCAN_NETLIST))
	@mkdir -p $(FAULT_DIR)/crash
	@head -n 20000 $(SCAN_NETLIST) > $(FAULT_DIR)/crash/grillet.v
	$(call expect_failure,crash,-k check-xprop check-scan check-port NETLIST=$(FAULT_DIR)/crash/grillet.v)

faults-onesource:
	@sh tests/faults/break_sources.sh $(FAULT_DIR)/onesource/tree
	$(call expect_failure,onesource,check-onesource ONESOURCE_ROOT=$(FAULT_DIR)/onesource/tree)

faults-xprop:
	@$(call need,faults-xprop,$(SYNTH_NETLIST))
	@mkdir -p $(FAULT_DIR)/xprop
	@$(FAULT_NETLIST) unreset $(SYNTH_NETLIST) $(FAULT_DIR)/xprop/grillet.v --models $(IHP_STDCELL_MODEL) \
	  --port rpt_valid
	$(call expect_failure,xprop,check-xprop NETLIST=$(FAULT_DIR)/xprop/grillet.v)

faults-scan:
	@$(call need,faults-scan,$(SCAN_NETLIST))
	@mkdir -p $(FAULT_DIR)/scan-cut $(FAULT_DIR)/scan-enable
	@$(FAULT_NETLIST) scan-cut $(SCAN_NETLIST) $(FAULT_DIR)/scan-cut/grillet.v --models $(IHP_STDCELL_MODEL) \
	  --chain 5 --position 300
	$(call expect_failure,scan-cut,check-scan NETLIST=$(FAULT_DIR)/scan-cut/grillet.v)
	@$(FAULT_NETLIST) scan-enable-off $(SCAN_NETLIST) $(FAULT_DIR)/scan-enable/grillet.v \
	  --models $(IHP_STDCELL_MODEL) --chain 3 --position 400
	$(call expect_failure,scan-enable,check-scan NETLIST=$(FAULT_DIR)/scan-enable/grillet.v)
	@mkdir -p $(FAULT_DIR)/gate-test
	@$(FAULT_NETLIST) gate-test-low $(SCAN_NETLIST) $(FAULT_DIR)/gate-test/grillet.v --models $(IHP_STDCELL_MODEL)
	$(call expect_failure,gate-test,check-scan NETLIST=$(FAULT_DIR)/gate-test/grillet.v)

faults-port:
	@$(call need,faults-port,$(PORT_NETLIST))
	@mkdir -p $(FAULT_DIR)/port
	@$(FAULT_NETLIST) swap $(PORT_NETLIST) $(FAULT_DIR)/port/grillet.v --models $(IHP_STDCELL_MODEL) \
	  --port 'rpt_data[0]' --port 'rpt_data[63]'
	$(call expect_failure,port,check-port NETLIST=$(FAULT_DIR)/port/grillet.v)

clean::
	rm -rf $(CHECK_DIR)

# Surviving mutants proved equal to their unit, from a start of zeros and under any inputs.
# Both copies are written into the build folder, the mutant by its sed script, and only the
# prover's PASS passes.
SBY := sby
MUTANT_DIR = $(CHECK_DIR)/mutants
MUTANT_SECONDS ?= 900
SWEEP_IDLE_SED ?= tests/mutants/sweep_idle.sed
LAST_PENS_SED ?= tests/mutants/last_pens.sed
SUM_SWEEP_SED ?= tests/mutants/sum_sweep.sed
CANCEL_GATE_SED ?= tests/mutants/cancel_gate.sed
HOLD_STATE_SED ?= tests/mutants/hold_state.sed
READ_FLAG_SED ?= tests/mutants/read_flag.sed
HALT_SWEEP_SED ?= tests/mutants/halt_sweep.sed
REBUILD_ROUND_SED ?= tests/mutants/rebuild_round.sed
TOTAL_VALID_SED ?= tests/mutants/total_valid.sed
CANCEL_STARTED_SED ?= tests/mutants/cancel_started.sed
HALT_TERM_SED ?= tests/mutants/halt_term.sed
HOLD_CLEAR_SED ?= tests/mutants/hold_clear.sed
FRAME_FLAG_SED ?= tests/mutants/read_flag.sed
PEN_INDEX_SED ?= tests/mutants/pen_index.sed
IDLE_PASS_SED ?= tests/mutants/idle_pass.sed

# $(call mutant_proof,NAME,SED SCRIPT,RTL,MODULE,MITER,OTHER RTL)
define mutant_proof
	@rm -rf $(MUTANT_DIR)/$(1) && mkdir -p $(MUTANT_DIR)/$(1)
	@test -s $(2) || { echo "$(1): FAIL: no $(2)"; exit 1; }
	@sed -f $(2) $(3) > $(MUTANT_DIR)/$(1)/patched.sv
	@if cmp -s $(3) $(MUTANT_DIR)/$(1)/patched.sv; then echo "$(1): FAIL: $(2) changes nothing"; exit 1; fi
	@sed 's/^module $(4)\b/module $(4)_original/' $(3) > $(MUTANT_DIR)/$(1)/original.sv
	@sed 's/^module $(4)\b/module $(4)_mutant/' $(MUTANT_DIR)/$(1)/patched.sv > $(MUTANT_DIR)/$(1)/mutant.sv
	@grep -q '^module $(4)_mutant\b' $(MUTANT_DIR)/$(1)/mutant.sv || { echo "$(1): FAIL: no module $(4)"; exit 1; }
	@cp tests/mutants/$(5).sv tests/mutants/$(5).sby tests/mutants/gate_cell.sv $(6) $(MUTANT_DIR)/$(1)/
	@echo "$(1): $(3) against $(2)"
	@cd $(MUTANT_DIR)/$(1) && timeout $(MUTANT_SECONDS) taskset -c $(CHECK_CPUS) $(SBY) -f $(5).sby > sby.log 2>&1; \
	  status=$$?; grep -E 'summary: (engine|successful|  failed)|DONE' sby.log; \
	  test $$status -eq 0 && grep -q 'DONE (PASS, rc=0)' sby.log || \
	  { echo "$(1): FAIL (exit $$status), see $(MUTANT_DIR)/$(1)/sby.log"; exit 1; }
	@echo "$(1): PASS"
endef

# $(call mutant_fault,CHECK,SED VARIABLE,BAD SED SCRIPT,EXPECT)
define mutant_fault
	@mkdir -p $(FAULT_DIR)/$(1)
	@$(CHECKS_MAKE) $(1) $(2)=$(3) CHECK_DIR=$(FAULT_DIR)/$(1) > $(FAULT_DIR)/$(1)/make.log 2>&1; status=$$?; \
	  test $$status -ne 0 || { tail -n 20 $(FAULT_DIR)/$(1)/make.log; echo "faults: $(1) passed"; exit 1; }; \
	  while read -r line; do grep -qF -- "$$line" $(FAULT_DIR)/$(1)/make.log || \
	    { tail -n 20 $(FAULT_DIR)/$(1)/make.log; echo "faults: $(1) failed without '$$line'"; exit 1; }; \
	  done < $(4); \
	  echo "faults: $(1) fails as expected"
endef

.PHONY: check-mutants check-mutant-sweep-idle check-mutant-last-pens check-mutant-sum-sweep \
	check-mutant-cancel-gate check-mutant-hold-state check-mutant-read-flag check-mutant-halt-sweep \
	check-mutant-rebuild-round check-mutant-total-valid check-mutant-cancel-started \
	check-mutant-halt-term check-mutant-hold-clear check-mutant-frame-flag check-mutant-pen-index \
	check-mutant-idle-pass faults-mutants

check-mutants: check-mutant-sweep-idle check-mutant-last-pens check-mutant-sum-sweep check-mutant-cancel-gate \
	check-mutant-hold-state check-mutant-read-flag check-mutant-halt-sweep \
	check-mutant-rebuild-round check-mutant-total-valid check-mutant-cancel-started \
	check-mutant-halt-term check-mutant-hold-clear check-mutant-frame-flag check-mutant-pen-index \
	check-mutant-idle-pass

check-mutant-sweep-idle:
	$(call mutant_proof,sweep_idle,$(SWEEP_IDLE_SED),rtl/sample_align.sv,sample_align,align_miter,)

check-mutant-last-pens:
	$(call mutant_proof,last_pens,$(LAST_PENS_SED),rtl/survey_ctrl.sv,survey_ctrl,summary_miter,\
	  rtl/report_tx.sv rtl/kit/ihp/clock_gate.sv)

check-mutant-sum-sweep:
	$(call mutant_proof,sum_sweep,$(SUM_SWEEP_SED),rtl/despreader.sv,despreader,despread_miter,)

check-mutant-cancel-gate:
	$(call mutant_proof,cancel_gate,$(CANCEL_GATE_SED),rtl/kit/ihp/clock_gate.sv,clock_gate,cancel_miter,\
	  rtl/cancel_unit.sv rtl/grillet_pkg.sv)

check-mutant-hold-state:
	$(call mutant_proof,hold_state,$(HOLD_STATE_SED),rtl/sample_align.sv,sample_align,pass_miter,\
	  rtl/survey_ctrl.sv rtl/mixer_array.sv rtl/mixer_lane.sv rtl/chip_integrator.sv rtl/despreader.sv \
	  rtl/kit/ihp/clock_gate.sv rtl/grillet_pkg.sv)

check-mutant-read-flag:
	$(call mutant_proof,read_flag,$(READ_FLAG_SED),rtl/kit/ihp/mem_1p_512x64.sv,mem_1p_512x64,cube_miter,\
	  rtl/kit/ihp/mem_1p_512x64.sv rtl/cube.sv rtl/peak_search.sv rtl/cancel_unit.sv rtl/report_tx.sv \
	  rtl/reg_file.sv rtl/sync_2ff.sv rtl/grillet_pkg.sv rtl/kit/ihp/clock_gate.sv tests/mutants/sram_cell.sv)

check-mutant-halt-sweep:
	$(call mutant_proof,halt_sweep,$(HALT_SWEEP_SED),rtl/sample_align.sv,sample_align,pass_miter,\
	  rtl/survey_ctrl.sv rtl/mixer_array.sv rtl/mixer_lane.sv rtl/chip_integrator.sv rtl/despreader.sv \
	  rtl/kit/ihp/clock_gate.sv rtl/grillet_pkg.sv)

check-mutant-rebuild-round:
	$(call mutant_proof,rebuild_round,$(REBUILD_ROUND_SED),rtl/cancel_unit.sv,cancel_unit,rebuild_miter,\
	  rtl/grillet_pkg.sv)

check-mutant-total-valid:
	$(call mutant_proof,total_valid,$(TOTAL_VALID_SED),rtl/chip_integrator.sv,chip_integrator,integrator_miter,\
	  rtl/chip_buffer.sv rtl/kit/ihp/mem_2p_256x32.sv rtl/kit/ihp/clock_gate.sv tests/mutants/sram_2p_cell.sv)

check-mutant-cancel-started:
	$(call mutant_proof,cancel_started,$(CANCEL_STARTED_SED),rtl/cancel_unit.sv,cancel_unit,start_miter,\
	  rtl/grillet_pkg.sv)

check-mutant-halt-term:
	$(call mutant_proof,halt_term,$(HALT_TERM_SED),rtl/sample_align.sv,sample_align,pass_miter,\
	  rtl/survey_ctrl.sv rtl/mixer_array.sv rtl/mixer_lane.sv rtl/chip_integrator.sv rtl/despreader.sv \
	  rtl/kit/ihp/clock_gate.sv rtl/grillet_pkg.sv)

check-mutant-hold-clear:
	$(call mutant_proof,hold_clear,$(HOLD_CLEAR_SED),rtl/sample_align.sv,sample_align,pass_miter,\
	  rtl/survey_ctrl.sv rtl/mixer_array.sv rtl/mixer_lane.sv rtl/chip_integrator.sv rtl/despreader.sv \
	  rtl/kit/ihp/clock_gate.sv rtl/grillet_pkg.sv)

check-mutant-frame-flag:
	$(call mutant_proof,frame_flag,$(FRAME_FLAG_SED),rtl/kit/ihp/mem_1p_512x64.sv,mem_1p_512x64,frame_miter,\
	  rtl/kit/ihp/mem_1p_512x64.sv rtl/frame_buffer.sv rtl/sample_align.sv rtl/cancel_unit.sv \
	  rtl/grillet_pkg.sv rtl/kit/ihp/clock_gate.sv tests/mutants/sram_frame_cell.sv)

check-mutant-pen-index:
	$(call mutant_proof,pen_index,$(PEN_INDEX_SED),rtl/survey_ctrl.sv,survey_ctrl,sequencer_miter,\
	  rtl/peak_search.sv rtl/report_tx.sv rtl/kit/ihp/clock_gate.sv)

check-mutant-idle-pass:
	$(call mutant_proof,idle_pass,$(IDLE_PASS_SED),rtl/survey_ctrl.sv,survey_ctrl,sequencer_miter,\
	  rtl/peak_search.sv rtl/report_tx.sv rtl/kit/ihp/clock_gate.sv)

# Survivors that move an output are answered by a bench run. Each such run is repeated by the
# simulator on a copy of the sources, from a start of zeros as in sign-off's runs: it must pass
# on the copy as it stands, and fail with the lines of its .expect file once the mutant's sed
# script has been applied to the listed RTL files.
BENCH_ROOT ?= .
BENCH_SIM = timeout $(CHECK_SECONDS) taskset -c $(CHECK_CPUS) $(POPPY_SIM) --timescale 1ns/1ps -nospecify \
	-DFUNCTIONAL --x-initial 0 --top grillet_tb $(IHP_MODELS)
BENCH_SOURCES = $$(grep -o '"rtl/[^"]*"' design.json | tr -d '"') tb/grillet_model.sv tb/grillet_scene.sv tb/grillet_tb.sv

# $(call bench_mutant,NAME,SED SCRIPT,RTL FILES,PLUSARGS,EXPECT)
define bench_mutant
	@rm -rf $(FAULT_DIR)/bench/$(1) && mkdir -p $(FAULT_DIR)/bench/$(1)/original $(FAULT_DIR)/bench/$(1)/mutant
	@for copy in original mutant; do cp -r $(BENCH_ROOT)/rtl $(BENCH_ROOT)/tb $(BENCH_ROOT)/design.json \
	  $(FAULT_DIR)/bench/$(1)/$$copy/ || exit 1; done
	@changed=0; for file in $(3); do \
	  sed -f $(2) $(BENCH_ROOT)/$$file > $(FAULT_DIR)/bench/$(1)/mutant/$$file || exit 1; \
	  cmp -s $(BENCH_ROOT)/$$file $(FAULT_DIR)/bench/$(1)/mutant/$$file || changed=1; done; \
	  test $$changed -eq 1 || { echo "faults: bench-$(1): $(2) changes nothing"; exit 1; }
	@echo "faults: bench-$(1): $(4) on $(BENCH_ROOT) at $(BENCH_PERIOD) ns, against $(2)"
	@cd $(FAULT_DIR)/bench/$(1)/original && $(BENCH_SIM) $(BENCH_SOURCES) $(4) +period_ns=$(BENCH_PERIOD) \
	  > sim.log 2>&1; status=$$?; \
	  test $$status -eq 0 && test "$$(tail -n 1 sim.log)" = "BENCH PASS" || \
	  { tail -n 5 sim.log; echo "faults: bench-$(1): the run fails without the mutant (exit $$status)"; exit 1; }
	@cd $(FAULT_DIR)/bench/$(1)/mutant && $(BENCH_SIM) $(BENCH_SOURCES) $(4) +period_ns=$(BENCH_PERIOD) \
	  > sim.log 2>&1; status=$$?; \
	  test $$status -ne 0 || test "$$(tail -n 1 sim.log)" != "BENCH PASS" || \
	  { tail -n 5 sim.log; echo "faults: bench-$(1): the run passed with the mutant"; exit 1; }; \
	  while read -r line; do grep -qF -- "$$line" sim.log || \
	    { tail -n 8 sim.log; echo "faults: bench-$(1): failed without '$$line'"; exit 1; }; \
	  done < $(CURDIR)/$(5); \
	  grep -m 2 -hF -f $(CURDIR)/$(5) sim.log; \
	  echo "faults: bench-$(1) fails as expected"
endef

.PHONY: faults-bench-mutants
# A sed script on reset_sync.sv changes both synchronizers. Each .expect names the check of the
# instance that the draw mutated, which fails as well as any check of the other one.
faults-bench-mutants:
	$(call bench_mutant,accumulator_reset,tests/mutants/accumulator_reset.sed,rtl/chip_integrator.sv,\
	  +test=sweep_reset,tests/mutants/accumulator_reset.expect)
	$(call bench_mutant,accumulator_q_reset,tests/mutants/accumulator_q_reset.sed,rtl/chip_integrator.sv,\
	  +test=sweep_reset,tests/mutants/accumulator_q_reset.expect)
	$(call bench_mutant,rebuild_gain,tests/mutants/rebuild_gain.sed,rtl/grillet_pkg.sv,\
	  +test=gain_64,tests/mutants/rebuild_gain.expect)
	$(call bench_mutant,commit_copy,tests/mutants/commit_copy.sed,\
	  rtl/reg_file.sv,+test=commit_write,tests/mutants/commit_copy.expect)
	$(call bench_mutant,hold_data,tests/mutants/hold_data.sed,\
	  rtl/reg_front.sv,+test=cut_write,tests/mutants/hold_data.expect)
	$(call bench_mutant,pair_flag,tests/mutants/pair_flag.sed,\
	  rtl/reg_file.sv,+test=pair_capture,tests/mutants/pair_flag.expect)
	$(call bench_mutant,pair_entry,tests/mutants/pair_entry.sed,\
	  rtl/reg_file.sv,+test=pair_capture,tests/mutants/pair_entry.expect)
	$(call bench_mutant,pair_hit,tests/mutants/pair_hit.sed,\
	  rtl/reg_file.sv,+test=pair_capture,tests/mutants/pair_hit.expect)
	$(call bench_mutant,pair_perform,tests/mutants/pair_perform.sed,\
	  rtl/reg_file.sv,+test=pair_capture,tests/mutants/pair_perform.expect)
	$(call bench_mutant,pair_data,tests/mutants/pair_data.sed,\
	  rtl/reg_file.sv,+test=pair_capture,tests/mutants/pair_data.expect)
	$(call bench_mutant,pair_write,tests/mutants/pair_write.sed,\
	  rtl/reg_file.sv,+test=pair_capture,tests/mutants/pair_write.expect)
	$(call bench_mutant,reset_stage,tests/mutants/reset_stage.sed,\
	  rtl/reset_sync.sv,+test=reset_edges,tests/mutants/reset_stage.expect)
	$(call bench_mutant,reset_bypass,tests/mutants/reset_bypass.sed,\
	  rtl/reset_sync.sv,+test=test_mode,tests/mutants/reset_bypass.expect)
	$(call bench_mutant,reset_invert,tests/mutants/reset_invert.sed,\
	  rtl/reset_sync.sv,+test=test_mode,tests/mutants/reset_invert.expect)

# mutants that move an output must fail, with the lines of their .expect files
faults-mutants: faults-bench-mutants
	$(call mutant_fault,check-mutant-sweep-idle,SWEEP_IDLE_SED,tests/mutants/sweep_idle_bad.sed,\
	  tests/mutants/sweep_idle_bad.expect)
	$(call mutant_fault,check-mutant-last-pens,LAST_PENS_SED,tests/mutants/last_pens_bad.sed,\
	  tests/mutants/last_pens_bad.expect)
	$(call mutant_fault,check-mutant-sum-sweep,SUM_SWEEP_SED,tests/mutants/sum_sweep_bad.sed,\
	  tests/mutants/sum_sweep_bad.expect)
	$(call mutant_fault,check-mutant-cancel-gate,CANCEL_GATE_SED,tests/mutants/cancel_gate_bad.sed,\
	  tests/mutants/cancel_gate_bad.expect)
	$(call mutant_fault,check-mutant-hold-state,HOLD_STATE_SED,tests/mutants/hold_state_bad.sed,\
	  tests/mutants/hold_state_bad.expect)
	$(call mutant_fault,check-mutant-read-flag,READ_FLAG_SED,tests/mutants/read_flag_bad.sed,\
	  tests/mutants/read_flag_bad.expect)
	$(call mutant_fault,check-mutant-halt-sweep,HALT_SWEEP_SED,tests/mutants/halt_sweep_bad.sed,\
	  tests/mutants/halt_sweep_bad.expect)
	$(call mutant_fault,check-mutant-rebuild-round,REBUILD_ROUND_SED,tests/mutants/rebuild_round_bad.sed,\
	  tests/mutants/rebuild_round_bad.expect)
	$(call mutant_fault,check-mutant-total-valid,TOTAL_VALID_SED,tests/mutants/total_valid_bad.sed,\
	  tests/mutants/total_valid_bad.expect)
	$(call mutant_fault,check-mutant-cancel-started,CANCEL_STARTED_SED,tests/mutants/cancel_started_bad.sed,\
	  tests/mutants/cancel_started_bad.expect)
	$(call mutant_fault,check-mutant-halt-term,HALT_TERM_SED,tests/mutants/halt_term_bad.sed,\
	  tests/mutants/halt_term_bad.expect)
	$(call mutant_fault,check-mutant-hold-clear,HOLD_CLEAR_SED,tests/mutants/hold_clear_bad.sed,\
	  tests/mutants/hold_clear_bad.expect)
	$(call mutant_fault,check-mutant-frame-flag,FRAME_FLAG_SED,tests/mutants/frame_flag_bad.sed,\
	  tests/mutants/frame_flag_bad.expect)
	$(call mutant_fault,check-mutant-pen-index,PEN_INDEX_SED,tests/mutants/pen_index_bad.sed,\
	  tests/mutants/pen_index_bad.expect)
	$(call mutant_fault,check-mutant-idle-pass,IDLE_PASS_SED,tests/mutants/idle_pass_bad.sed,\
	  tests/mutants/idle_pass_bad.expect)
