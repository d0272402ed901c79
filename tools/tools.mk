# Command lines of synthesis, place and route, simulation and equivalence

# Versions, which take part in every stage's input hash
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
PNR_VERSION := $(shell laypnr --version 2>/dev/null)
SIM_VERSION := $(shell poppy --version 2>/dev/null)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

# Place and route: $(PNR) SCRIPT
PNR = laypnr -no_init -no_splash -exit -threads $(THREADS)

# Simulation: $(SIM) -f FILES --top BENCH --seed N, and $(SIM_VERILATE) with Verilator's options
SIM = poppy sim
SIM_VERILATE = poppy verilate

# Gate-level simulation in four states, with the kit's cell models and no timing:
# $(call gate_sim,FILE_LIST,BENCH,PARAMETERS,PLUSARGS), each parameter and plusarg as NAME=VALUE
gate_sim = $(SIM) -nospecify --threads $(THREADS) --seed 1 -f $(1) --top $(2) $(addprefix -G,$(3)) $(addprefix +,$(4))

# Synthesis
# The script reads its settings from the environment, so that they stay in one place here.
define synthesize
	@mkdir -p $(SYNTH_DIR)
	@rm -f $(SYNTH_NETLIST)
	@echo "synthesis of $(DESIGN), LANES=$(LANES), into $(SYNTH_DIR)"
	@DESIGN_TOP=$(DESIGN) SYNTH_DIR=$(SYNTH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) LANES=$(LANES) \
	RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SYNTH_SDC) SIGNOFF_HELPER_DIR=$(SIGNOFF_HELPER_DIR) \
	LIBERTY_FILES="$(LIBERTY_FILES)" LEF_FILES="$(LEF_FILES)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@! grep -h 'SDC-002\|no path is timed' $(SYNTH_DIR)/synth.log || \
	  { echo "synthesis: constraints not read in full, see $(SYNTH_DIR)/synth.log"; rm -f $(SYNTH_NETLIST); exit 1; }
	@grep -h 'FLOW-040\|PROOF-001' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/summary.txt
endef

# Equivalence of $(NETLIST) with the RTL
# eqcheck refuses paths through a symbolic link and inputs in its own folder, so it runs in the
# real folder with its inputs in in/. Only exit 0 is a pass, and 2 means no answer rather than a difference.
define prove_equivalence
	@rm -f $(EQUIV_DIR)/equivalent
	@mkdir -p $(EQUIV_DIR)/reference
	@echo "equivalence of $(NETLIST) with the RTL, in $(EQUIV_DIR)"
	@gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(LIBERTY_FILES)) -G LANES=$(LANES) \
	  $(addprefix --remove-port ,$(SCAN_OUTPUTS)) --threads $(THREADS) \
	  -o $(EQUIV_DIR)/reference/$(DESIGN).v --findings $(EQUIV_DIR)/reference/$(DESIGN).v.findings \
	  $(RTL_FILES) > $(EQUIV_DIR)/reference/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference/ref.log; exit 1; }
	@python3 tools/equiv_job.py --top $(DESIGN) --netlist $(NETLIST) \
	  --reference $(EQUIV_DIR)/reference/$(DESIGN).v --stages $(SYNTH_DIR)/stages \
	  --liberty $(EQUIV_LIBERTY_FILES) --clock $(EQUIV_CLOCKS) --constant $(EQUIV_CONSTANTS) \
	  --remove-port $(SCAN_OUTPUTS) --threads $(THREADS) --budget $(EQUIV_BUDGET_S) --job $(EQUIV_DIR)/job.yaml \
	  $(if $(EQUIV_RENAME),--rename $(EQUIV_RENAME))
	@cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h 'Verdict' eqcheck.out; exit $$status
	@{ echo "$(NETLIST)"; grep -h 'Verdict' $(EQUIV_DIR)/eqcheck.out; } > $(EQUIV_DIR)/equivalent
endef

# The project's tools, for CI to check that the machine has them
TOOL_NAMES := gatesyn laypnr poppy eqcheck
.PHONY: tool_names
tool_names:
	@echo $(TOOL_NAMES)
