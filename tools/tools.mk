GATESYN := gatesyn
EQCHECK := eqcheck
LAYPNR := laypnr
POPPY := poppy

THREADS ?= 8
CPUS ?= 0-7
PINNED := taskset -c $(CPUS)

# Every stamp holds the versions, so a new tool redoes the stages that it runs.
TOOL_VERSIONS := $(shell $(GATESYN) --version; $(EQCHECK) --version; $(LAYPNR) --version; $(POPPY) --version)

IHP_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
IHP_SLOW_LIBS := $(IHP_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(IHP_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(IHP_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# synthesis
SYNTH_IHP_SCRIPT := tools/gatesyn/grillet_ihp.tcl
SYNTH_SKY130_SCRIPT := tools/gatesyn/grillet_sky130.tcl
SYNTH_IHP_SCRIPTS := $(SYNTH_IHP_SCRIPT) tools/gatesyn/common.tcl
SYNTH_SKY130_SCRIPTS := $(SYNTH_SKY130_SCRIPT) tools/gatesyn/common.tcl

# $(call synthesize,SCRIPT,FILELIST,SDC FILES,OUT,LANES)
define synthesize
	@mkdir -p $(4)
	@echo "synthesis: $(1) LANES=$(5) into $(4)"
	@$(PINNED) $(GATESYN) $(1) FILELIST=$(2) 'SDC=$(3)' OUT=$(4) LANES=$(5) THREADS=$(THREADS) GATE_BITS=$(GATE_BITS) \
		> $(4)/synth.log 2>&1 || { tail -n 20 $(4)/synth.log; exit 1; }
	@grep -E '^(ERROR|Warning)|FLOW-04[0-6]' $(4)/synth.log || true
endef

# equivalence
# eqcheck refuses a path through a link and inputs in its working folder, so it runs in the
# real folder with its inputs in in/.
EQ_JOB := tools/eqcheck/grillet.yaml.in
comma := ,
EQ_LIBERTY := $(subst ' ','$(comma) ',$(strip $(patsubst %,'%',$(IHP_SLOW_LIBS))))

# $(call equivalence,FOLDER,FILELIST,LANES,NETLIST,STAGES)
define equivalence
	@rm -rf $(1)/in $(1)/report.json $(1)/eqcheck.log
	@mkdir -p $(1)/in
	@$(GATESYN) ref --top grillet -G LANES=$(3) $(addprefix --lib ,$(IHP_SLOW_LIBS)) --remove-port scan_out \
		--findings $(1)/in/ref.findings -o $(1)/in/ref.v -f $(2) > $(1)/ref.log 2>&1 \
		|| { tail -n 20 $(1)/ref.log; exit 1; }
	@sed -e '/^module grillet *(/{:join' -e '/;/!{N;b join' -e '};s/\n/ /g;s/, *scan_out\b//;s/( *scan_out *, */(/}' \
		-e 's/^\( *\)output *\(\[7:0\] *\)\?scan_out *;/\1wire [7:0] scan_out;/' $(4) > $(1)/in/net.v
	@grep -q 'wire \[7:0\] scan_out;' $(1)/in/net.v || { echo "equivalence: scan_out not taken off $(4)"; exit 1; }
	@cp -r $(5) $(1)/in/stages
	@sed -e "s|@LIBERTY@|$(EQ_LIBERTY)|" $(EQ_JOB) > $(1)/job.yaml
	@echo "equivalence: $(4) against the RTL"
	@cd $$(realpath $(1)) && $(PINNED) $(EQCHECK) --config job.yaml > run.log 2>&1; \
		status=$$?; grep -E 'Verdict|ERROR|error' run.log; exit $$status
endef

# layout and simulation
LAYPNR_RUN = $(PINNED) $(LAYPNR) -no_init -no_splash -exit -threads $(THREADS)
POPPY_SIM = $(POPPY) sim
