# The project's own checks beside sign-off

CHECKS_DIR := build/checks
CHECKS_WORK := build/checks_work
CHECK_FINAL_DIR := $(BUILD)/final

# Design under check: the final views once routing has written them, else the placed design
CHECK_NETLIST ?= $(firstword $(wildcard $(CHECK_FINAL_DIR)/$(DESIGN).v) $(BUILD)/8_detail_place.v)
CHECK_CHAINS ?= $(BUILD)/scan_chains.txt
CHECK_SYNTH_NETLIST ?= $(SYNTH_NETLIST)
SLVT_NETLIST ?= $(CHECK_NETLIST)
CLOCK_DEF ?= $(firstword $(wildcard $(CHECK_FINAL_DIR)/$(DESIGN).def) $(BUILD)/9_cts.def)
CLOCK_SPEF ?= $(if $(findstring $(CHECK_FINAL_DIR),$(CLOCK_DEF)),$(CHECK_FINAL_DIR)/$(DESIGN).spef)
IR_REPORT ?= build/signoff/$(DESIGN)-base/report.json

CHECK_TARGETS := scan_shift reset_sim slvt_share clock_tree ir_check
.PHONY: checks checks_bad $(CHECK_TARGETS) $(addsuffix _bad,$(CHECK_TARGETS))

# $(call judge,NAME,LOG,STATUS,EXPECT,LINES): prints the check's lines from LOG, and those that
# start with the pattern LINES, and passes when the outcome is EXPECT. A check passes only with
# its closing line, no failure and exit status 0. A bad input counts as rejected only when the
# check ran and reported a failure.
define judge
grep -E '^(PASS|FAIL|NOTE|$(1):$(if $(5),|$(5)))' $(2); \
closing=$$(grep -E '^$(1): [0-9]+ passed, [0-9]+ failed$$' $(2) | tail -1); \
if [ -z "$$closing" ]; then grep -i -m 5 -E 'fatal|error' $(2); echo "FAIL $(1): no result, see $(2)"; fi; \
case "$$closing" in *" 0 failed") clean=1 ;; *) clean=0 ;; esac; \
if [ "$(4)" = pass ]; then \
  [ -n "$$closing" ] && [ $$clean -eq 1 ] && [ $(3) -eq 0 ]; \
elif [ -n "$$closing" ] && [ $$clean -eq 0 ] && [ $(3) -ne 0 ]; then \
  echo "$(1) rejected the bad input, as it must"; \
else \
  echo "$(1) did not reject the bad input"; exit 1; \
fi
endef

# $(call require,NAME,FILES): a missing input fails the check
define require
for file in $(2); do \
  if [ ! -f $$file ]; then echo "FAIL $(1): $$file not found"; echo "$(1): 0 passed, 1 failed"; exit 1; fi; \
done
endef

# All checks, each run even when another fails
checks:
	@failed=0; passed=0; \
	for check in $(CHECK_TARGETS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

checks_bad:
	@failed=0; passed=0; \
	for check in $(addsuffix _bad,$(CHECK_TARGETS)); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "checks_bad: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Cell models for gate-level simulation: the kit's RVT files by path, LVT and SLVT made from them
CELL_MODELS := $(CHECKS_WORK)/cells/files.f
SRAM_MODELS := models/fakeram_256x64.sv models/fakeregfile_128x64.sv

$(CELL_MODELS): checks/cell_models.py
	@python3 checks/cell_models.py --models $(PLATFORM_DIR)/verilog/stdcell --out $(@D) --list $@

# Scan shift: $(call scan_shift_run,NETLIST,CHAINS,DIR,EXPECT)
define scan_shift_run
	@$(call require,scan_shift,$(1) $(2))
	@mkdir -p $(3)
	@echo "scan_shift on $(1) with $(2)"
	@python3 checks/scan_chains.py --netlist $(1) --chains $(2) --models $(CELL_MODELS) --table $(3)/chains.mem \
	  > $(3)/chains.log; status=$$?; grep -v '^chain ' $(3)/chains.log; [ $$status -eq 0 ]
	@cat $(CELL_MODELS) > $(3)/files.f
	@printf '%s\n' $(SRAM_MODELS) $(1) checks/scan_shift_tb.sv >> $(3)/files.f
	@$(call gate_sim,$(3)/files.f,scan_shift_tb,,chains=$(3)/chains.mem) > $(3)/sim.log 2>&1; status=$$?; \
	  $(call judge,scan_shift,$(3)/sim.log,$$status,$(4))
endef

scan_shift: $(CELL_MODELS)
	$(call scan_shift_run,$(CHECK_NETLIST),$(CHECK_CHAINS),$(CHECKS_DIR)/scan_shift,pass)

# Two broken copies: SI nets swapped between chains, and one SI tied low
scan_shift_bad: $(CELL_MODELS)
	@$(call require,scan_shift,$(CHECK_NETLIST) $(CHECK_CHAINS))
	@mkdir -p $(CHECKS_WORK)/scan_shift_bad
	@python3 tests/cases/scan_break.py --mode swap --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	  --out $(CHECKS_WORK)/scan_shift_bad/swap.v
	$(call scan_shift_run,$(CHECKS_WORK)/scan_shift_bad/swap.v,$(CHECK_CHAINS),$(CHECKS_WORK)/scan_shift_bad/swap,fail)
	@python3 tests/cases/scan_break.py --mode cut --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	  --out $(CHECKS_WORK)/scan_shift_bad/cut.v
	$(call scan_shift_run,$(CHECKS_WORK)/scan_shift_bad/cut.v,$(CHECK_CHAINS),$(CHECKS_WORK)/scan_shift_bad/cut,fail)

# Reset from unknown: $(call reset_sim_run,NETLIST,DIR,EXPECT)
define reset_sim_run
	@$(call require,reset_sim,$(1))
	@mkdir -p $(2)
	@echo "reset_sim on $(1), LANES=$(LANES)"
	@cat $(CELL_MODELS) > $(2)/files.f
	@printf '%s\n' $(SRAM_MODELS) $(1) checks/reset_tb.sv >> $(2)/files.f
	@$(call gate_sim,$(2)/files.f,reset_tb,LANES=$(LANES)) > $(2)/sim.log 2>&1; status=$$?; \
	  $(call judge,reset_sim,$(2)/sim.log,$$status,$(3))
endef

reset_sim: $(CELL_MODELS)
	$(call reset_sim_run,$(CHECK_SYNTH_NETLIST),$(CHECKS_DIR)/reset_sim/synth,pass)
	$(call reset_sim_run,$(CHECK_NETLIST),$(CHECKS_DIR)/reset_sim/layout,pass)

# Both netlists with the reset of the dec_round_slot[0] register cut
reset_sim_bad: $(CELL_MODELS)
	@$(call require,reset_sim,$(CHECK_SYNTH_NETLIST) $(CHECK_NETLIST))
	@mkdir -p $(CHECKS_WORK)/reset_sim_bad
	@python3 tests/cases/reset_cut.py --netlist $(CHECK_SYNTH_NETLIST) --models $(CELL_MODELS) \
	  --out $(CHECKS_WORK)/reset_sim_bad/synth.v
	$(call reset_sim_run,$(CHECKS_WORK)/reset_sim_bad/synth.v,$(CHECKS_WORK)/reset_sim_bad/synth,fail)
	@python3 tests/cases/reset_cut.py --netlist $(CHECK_NETLIST) --models $(CELL_MODELS) \
	  --out $(CHECKS_WORK)/reset_sim_bad/layout.v
	$(call reset_sim_run,$(CHECKS_WORK)/reset_sim_bad/layout.v,$(CHECKS_WORK)/reset_sim_bad/layout,fail)

# The final netlist with the reset of the flop on one D net cut (a lane's saturation flag, say),
# whose SATURATION read must then fail
RESET_CUT_NET ?= eco2_lane0_flag_d_net
.PHONY: reset_sim_flag_bad
reset_sim_flag_bad: $(CELL_MODELS)
	@$(call require,reset_sim,$(CHECK_NETLIST))
	@mkdir -p $(CHECKS_WORK)/reset_sim_flag_bad
	@python3 tests/cases/reset_cut.py --netlist $(CHECK_NETLIST) --models $(CELL_MODELS) --d-net $(RESET_CUT_NET) \
	  --out $(CHECKS_WORK)/reset_sim_flag_bad/layout.v
	$(call reset_sim_run,$(CHECKS_WORK)/reset_sim_flag_bad/layout.v,$(CHECKS_WORK)/reset_sim_flag_bad/layout,fail)

# Packer unit bench: $(call packer_bench_run,PACKER,DIR,EXPECT)
# A mutant can loop within one time step, where the bench's watchdog never fires, so the
# simulator also gets a limit in seconds.
PACKER_BENCH_DIR := build/packer_bench
define packer_bench_run
	@$(call require,packer_bench,rtl/ermine_pkg.sv $(1) tb/packer_tb.sv)
	@mkdir -p $(2)
	@echo "packer_bench on $(1)"
	@printf '%s\n' rtl/ermine_pkg.sv $(1) tb/packer_tb.sv > $(2)/files.f
	@timeout 120 $(SIM) -f $(2)/files.f --top packer_tb --seed 1 > $(2)/sim.log 2>&1; status=$$?; \
	  $(call judge,packer_bench,$(2)/sim.log,$$status,$(3))
endef

# Mutated copy of the packer from tests/cases/CASE.sed: $(call packer_mutant_run,CASE)
define packer_mutant_run
	@$(call require,packer_bench,tests/cases/$(1).sed)
	@mkdir -p $(PACKER_BENCH_DIR)/$(1)
	@sed -f tests/cases/$(1).sed rtl/packer.sv > $(PACKER_BENCH_DIR)/$(1)/packer.sv
	@! cmp -s rtl/packer.sv $(PACKER_BENCH_DIR)/$(1)/packer.sv || \
	  { echo "FAIL packer_bench: tests/cases/$(1).sed changes nothing in rtl/packer.sv"; exit 1; }
	$(call packer_bench_run,$(PACKER_BENCH_DIR)/$(1)/packer.sv,$(PACKER_BENCH_DIR)/$(1),fail)
endef

# The RTL, then the four packer mutants that no port of the block shows
.PHONY: packer_bench
packer_bench:
	$(call packer_bench_run,rtl/packer.sv,$(PACKER_BENCH_DIR)/rtl,pass)
	$(call packer_mutant_run,packer_held_stuck)
	$(call packer_mutant_run,packer_write_stuck)
	$(call packer_mutant_run,packer_new_word_stuck)
	$(call packer_mutant_run,packer_same_word_stuck)

# SLVT share: $(call slvt_share_run,NETLIST,DIR,EXPECT)
define slvt_share_run
	@mkdir -p $(2)
	@python3 checks/slvt_share.py --netlist $(1) > $(2)/slvt_share.log 2>&1; status=$$?; \
	  $(call judge,slvt_share,$(2)/slvt_share.log,$$status,$(3),netlist|counted|  [A-Za-z])
endef

slvt_share:
	$(call slvt_share_run,$(SLVT_NETLIST),$(CHECKS_DIR)/slvt_share,pass)

slvt_share_bad:
	$(call slvt_share_run,tests/cases/slvt_over.v,$(CHECKS_WORK)/slvt_share_bad,fail)

# Clock tree: $(call clock_tree_run,DEF,SPEF,DIR,EXPECT)
CLOCK_TREE_RUN = openroad -no_init -no_splash -exit checks/clock_tree.tcl
define clock_tree_run
	@mkdir -p $(3)
	@CLOCK_DEF=$(1) CLOCK_SPEF=$(2) CLOCK_SDC=$(MODE_SDC_DIR)/func.sdc THREADS=$(THREADS) $(CLOCK_TREE_RUN) > $(3)/clock_tree.log 2>&1; status=$$?; \
	  $(call judge,clock_tree,$(3)/clock_tree.log,$$status,$(4),design|clk |pclk |  (registers|macro pins|all sinks|port registers))
endef

clock_tree:
	$(call clock_tree_run,$(CLOCK_DEF),$(CLOCK_SPEF),$(CHECKS_DIR)/clock_tree,pass)

# Eight buffers in front of one register's clock pin
clock_tree_bad:
	@$(call require,clock_tree,$(CLOCK_DEF))
	@mkdir -p $(CHECKS_WORK)/clock_tree_bad
	@GOOD_DEF=$(CLOCK_DEF) BAD_DEF=$(CHECKS_WORK)/clock_tree_bad/bad.def \
	  openroad -no_init -no_splash -exit tests/cases/clock_skew_bad.tcl > $(CHECKS_WORK)/clock_tree_bad/make.log 2>&1 || \
	  { tail -20 $(CHECKS_WORK)/clock_tree_bad/make.log; exit 1; }
	$(call clock_tree_run,$(CHECKS_WORK)/clock_tree_bad/bad.def,$(CLOCK_SPEF),$(CHECKS_WORK)/clock_tree_bad,fail)

# IR drop from a sign-off report: $(call ir_check_run,REPORT,DIR,EXPECT)
define ir_check_run
	@mkdir -p $(2)
	@python3 checks/ir_check.py --report $(1) > $(2)/ir_check.log 2>&1; status=$$?; \
	  $(call judge,ir_check,$(2)/ir_check.log,$$status,$(3),report)
endef

ir_check:
	$(call ir_check_run,$(IR_REPORT),$(CHECKS_DIR)/ir_check,pass)

# A rail over the limit, and a report without its IR section
ir_check_bad:
	$(call ir_check_run,tests/cases/ir_over.json,$(CHECKS_WORK)/ir_check_bad/over,fail)
	$(call ir_check_run,tests/cases/ir_missing.json,$(CHECKS_WORK)/ir_check_bad/missing,fail)
