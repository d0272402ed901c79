# ECO revisions on the routed base: B (eco1) starts from the base, C (eco2)
# from B. The committed sources stay as the base has them. Each revision's
# patches are applied to a copy under build/, which its synthesis, bench and
# sign-off read.

ECO_REVS := eco1 eco2
eco1_FROM := base
eco2_FROM := eco1

eco_dir = build/$(DESIGN)_$(1)
base_LAYOUT := build/$(DESIGN)
eco1_LAYOUT := $(call eco_dir,eco1)
eco2_LAYOUT := $(call eco_dir,eco2)

ECO_SOURCES := $(RTL_FILES) $(sort $(wildcard models/*.sv tb/*.sv)) design.json
ECO_RTL = $(addprefix $(call eco_dir,$(1))/src/,$(RTL_FILES))

.PHONY: eco $(ECO_REVS) $(foreach rev,$(ECO_REVS),$(rev)_src $(rev)_synth $(rev)_equiv $(rev)_checks $(rev)_gds $(rev)_handoff)
eco: $(ECO_REVS)

# $(call eco_revision,REV): rules of one revision
define eco_revision
$(1)_DIR := $(call eco_dir,$(1))
$(1)_PATCHES := $(sort $(wildcard eco/$(1)/*.patch))
$(1)_SRC_INPUTS := $(ECO_SOURCES) $$($(1)_PATCHES) $(if $(filter base,$($(1)_FROM)),,$(call eco_dir,$($(1)_FROM))/src.sha256)

# Sources: the base's files, the earlier revision's patches, then this one's
$$($(1)_DIR)/src.sha256: $$($(1)_SRC_INPUTS) FORCE
	$$(call stamp,$$($(1)_SRC_INPUTS),$(1))

$$($(1)_DIR)/src/design.json: $$($(1)_DIR)/src.sha256
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	@cp --parents $(ECO_SOURCES) $$(@D)
	@for rev in $(if $(filter eco2,$(1)),eco1) $(1); do \
	  for patch in $$$$(ls eco/$$$$rev/*.patch 2>/dev/null | sort); do \
	    patch -s -p1 -d $$(@D) < $$$$patch || { echo "$$$$patch does not apply"; exit 1; }; \
	  done; \
	done
	@python3 eco/relocate.py --design design.json --prefix $$(@D) --out $$@
	@echo "$(1) sources: $$(@D)"

$(1)_src: $$($(1)_DIR)/src/design.json

# Synthesis of the patched RTL, which the ECO's netlist is proved against
$(1)_synth: $$($(1)_DIR)/src/design.json
	@$$(MAKE) --no-print-directory synth SYNTH_DIR=$$($(1)_DIR)/synth RTL_FILES="$$(call ECO_RTL,$(1))"

# The ECO stage on the start revision's final database
$(1)_START := $$($($(1)_FROM)_LAYOUT)
$(1)_STAGE_INPUTS := $$($(1)_START)/11_finish.odb $$($(1)_START)/scan_chains.txt flow/eco.tcl \
  eco/$(1)/change.tcl flow/eco_procs.tcl $(FLOW_COMMON) $(FLOW_CONSTRAINTS)

$$($(1)_DIR)/11_finish.sha256: $$($(1)_START)/11_finish.odb FORCE
	$$(call stamp,$$($(1)_STAGE_INPUTS),$(LAYOUT_SETTINGS))

$$($(1)_DIR)/11_finish.odb: $$($(1)_DIR)/11_finish.sha256
	@mkdir -p $$($(1)_DIR)/logs
	@rm -f $$@
	@echo "$(1): $$@"
	@ECO_NAME=$(1) ECO_START=$$($(1)_START)/11_finish.odb ECO_START_CHAINS=$$($(1)_START)/scan_chains.txt \
	  ECO_CHANGE=eco/$(1)/change.tcl FLOW_SDC=$(FLOW_SDC) RESULTS_DIR=$$($(1)_DIR) THREADS=$(THREADS) \
	  $(PNR) flow/eco.tcl > $$($(1)_DIR)/logs/eco.log 2>&1 || \
	  { grep -h 'FLOW ERROR' $$($(1)_DIR)/logs/eco.log || tail -20 $$($(1)_DIR)/logs/eco.log; exit 1; }
	@sed -n '1,/^run time/p' $$($(1)_DIR)/reports/eco.rpt

# Stream and picture of the revision
$(1)_gds: $$($(1)_DIR)/11_finish.odb
	@$$(MAKE) --no-print-directory gds BUILD=$$($(1)_DIR) NO_STAGES=1

$(1): $(1)_src $(1)_synth $$($(1)_DIR)/11_finish.odb $(1)_gds

# Hand-off views of the revision, in its own folder
$(1)_handoff: $(1)
	@$$(MAKE) --no-print-directory handoff BUILD=$$($(1)_DIR) NO_STAGES=1

# Equivalence of the revision's final netlist with its patched RTL
$(1)_equiv: $(1)_synth $$($(1)_DIR)/11_finish.odb
	@$$(MAKE) --no-print-directory equiv NETLIST=$$($(1)_DIR)/final/$(DESIGN).v EQUIV_DIR=$$($(1)_DIR)/equiv \
	  SYNTH_DIR=$$($(1)_DIR)/synth RTL_FILES="$$(call ECO_RTL,$(1))"

# The project's own checks on the revision
$(1)_checks: $(1)_synth $$($(1)_DIR)/11_finish.odb
	@$$(MAKE) --no-print-directory checks BUILD=$$($(1)_DIR) NO_STAGES=1 CHECKS_DIR=$$($(1)_DIR)/checks \
	  CHECK_SYNTH_NETLIST=$$($(1)_DIR)/synth/$(DESIGN).v IR_REPORT=build/signoff/$(DESIGN)-$(1)/report.json
endef

# A sub-make on a revision's own folder (NO_STAGES) only streams or checks it
ifeq ($(NO_STAGES),)
$(foreach rev,$(ECO_REVS),$(eval $(call eco_revision,$(rev))))
endif
