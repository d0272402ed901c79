# Hand-off views of the routed block, included by the Makefile after flow/flow.mk

HANDOFF_DIR := $(LAYOUT_DIR)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := SS TT FF
HANDOFF_ENV := RESULTS_DIR=$(LAYOUT_DIR) THREADS=$(THREADS) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK)

.PHONY: handoff

# $(call handoff_run,COMMAND) writes the target with COMMAND, logs it, and keeps the
# command line for the manifest
define handoff_run
	@mkdir -p $(HANDOFF_WORK)/logs $(HANDOFF_WORK)/commands
	@rm -f $@
	@echo "handoff: $@"
	@echo '$(strip $(1))' > $(HANDOFF_WORK)/commands/$(@F)
	@$(1) > $(HANDOFF_WORK)/logs/$(@F).log 2>&1 || \
	  { grep -h 'FLOW ERROR' $(HANDOFF_WORK)/logs/$(@F).log || tail -20 $(HANDOFF_WORK)/logs/$(@F).log; exit 1; }
endef

# Streams, netlist and extraction of the final layout, as they are
GDS_VIEW := $(HANDOFF_DIR)/$(DESIGN).gds
LAYOUT_VIEWS := $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).spef

$(GDS_VIEW): $(GDS_FILE)
	$(call handoff_run,cp $< $@)

$(LAYOUT_VIEWS): $(HANDOFF_DIR)/%: $(LAYOUT_DIR)/11_finish.odb
	$(call handoff_run,cp $(FINAL_DIR)/$* $@)

# Mode constraints as committed, with the files that they source beside them
MODES := func shift
SDC_VIEWS := $(foreach mode,$(MODES),$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc)
SOURCED_VIEWS := $(addprefix $(HANDOFF_DIR)/,$(notdir $(wildcard constraints/*.tcl)))

$(SDC_VIEWS): $(HANDOFF_DIR)/$(DESIGN)_%.sdc: constraints/%.sdc
	$(call handoff_run,cp $< $@)

$(SOURCED_VIEWS): $(HANDOFF_DIR)/%.tcl: constraints/%.tcl
	$(call handoff_run,cp $< $@)

# Abstract
ABSTRACT_VIEW := $(HANDOFF_DIR)/$(DESIGN).lef

$(HANDOFF_WORK)/abstract.sha256: $(LAYOUT_DIR)/11_finish.odb FORCE
	$(call stamp,$(FINAL_DIR)/$(DESIGN).odb flow/handoff_lef.tcl $(FLOW_COMMON),$(LAYOUT_SETTINGS))

$(ABSTRACT_VIEW): $(HANDOFF_WORK)/abstract.sha256
	$(call handoff_run,$(HANDOFF_ENV) $(PNR) flow/handoff_lef.tcl)

# Timing views, one session a corner. Their constraints are the functional mode's with
# the set_driving_cell lines taken out, generated into the work folder.
TIMING_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)
VIEW_SOURCES := constraints/func.sdc $(wildcard constraints/*.tcl)
VIEW_SDC_DIR := $(HANDOFF_WORK)/constraints
VIEW_SDC := $(VIEW_SDC_DIR)/func.sdc
VIEW_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(foreach vt,RVT LVT SLVT,$(foreach group,$(CELL_GROUPS), \
  $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(corner)_nldm_2*.lib*)))) $(MACRO_LIBS)

$(VIEW_SDC): $(VIEW_SOURCES)
	@mkdir -p $(VIEW_SDC_DIR)
	@for file in $^; do sed '/^[[:space:]]*set_driving_cell/d' $$file > $(VIEW_SDC_DIR)/$$(basename $$file); done

$(HANDOFF_WORK)/timing.sha256: $(LAYOUT_DIR)/11_finish.odb FORCE
	$(call stamp,$(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/$(DESIGN).spef flow/handoff.tcl $(FLOW_COMMON) \
	  $(VIEW_SOURCES) $(VIEW_LIBERTY),$(LAYOUT_SETTINGS))

$(TIMING_VIEWS): $(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_WORK)/timing.sha256 | $(VIEW_SDC)
	$(call handoff_run,$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_SDC=$(VIEW_SDC) $(PNR) flow/handoff.tcl)

# Manifest: each view, its sha256 and the command that wrote it
HANDOFF_VIEWS := $(GDS_VIEW) $(LAYOUT_VIEWS) $(ABSTRACT_VIEW) $(TIMING_VIEWS) $(SDC_VIEWS) $(SOURCED_VIEWS)
HANDOFF_MANIFEST := $(HANDOFF_DIR)/manifest.txt

$(HANDOFF_MANIFEST): $(HANDOFF_VIEWS)
	@{ printf '%-28s  %-64s  %s\n' file sha256 command; \
	  for view in $(notdir $^); do \
	    printf '%-28s  %-64s  %s\n' $$view "$$(sha256sum < $(HANDOFF_DIR)/$$view | cut -d' ' -f1)" \
	      "$$(cat $(HANDOFF_WORK)/commands/$$view)"; \
	  done; } > $@.new
	@mv $@.new $@
	@echo "manifest: $@"

# Read-back of the abstract and the timing views in openroad
HANDOFF_CHECK := $(HANDOFF_WORK)/check.rpt
HANDOFF_CHECK_INPUTS := $(ABSTRACT_VIEW) $(TIMING_VIEWS) $(FINAL_DIR)/$(DESIGN).def flow/handoff_check.tcl flow/settings.tcl

$(HANDOFF_WORK)/check.sha256: $(ABSTRACT_VIEW) $(TIMING_VIEWS) FORCE
	$(call stamp,$(HANDOFF_CHECK_INPUTS),LANES=$(LANES) $(HANDOFF_CORNERS))

$(HANDOFF_CHECK): $(HANDOFF_WORK)/check.sha256
	@rm -f $@
	@HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_DEF=$(FINAL_DIR)/$(DESIGN).def \
	  LANES=$(LANES) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  openroad -no_init -no_splash -exit -threads $(THREADS) flow/handoff_check.tcl > $(HANDOFF_WORK)/check.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ]; then grep -E '^(FAIL|handoff_check)' $(HANDOFF_WORK)/check.log || tail -20 $(HANDOFF_WORK)/check.log; \
	  else cp $(HANDOFF_WORK)/check.log $@; fi; \
	  exit $$status

# A sample of the notch pins routed through the abstract, across the notch, in openroad
HANDOFF_ROUTE := $(HANDOFF_WORK)/route.rpt

$(HANDOFF_WORK)/route.sha256: $(ABSTRACT_VIEW) FORCE
	$(call stamp,$(ABSTRACT_VIEW) flow/handoff_route.tcl flow/settings.tcl,THREADS=$(THREADS))

$(HANDOFF_ROUTE): $(HANDOFF_WORK)/route.sha256
	@rm -f $@
	@HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) THREADS=$(THREADS) \
	  openroad -no_init -no_splash -exit -threads $(THREADS) flow/handoff_route.tcl > $(HANDOFF_WORK)/route.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ]; then grep -E '^FAIL' $(HANDOFF_WORK)/route.log || tail -20 $(HANDOFF_WORK)/route.log; \
	  else cp $(HANDOFF_WORK)/route.log $@; fi; \
	  exit $$status

handoff: $(HANDOFF_MANIFEST) $(HANDOFF_CHECK) $(HANDOFF_ROUTE)
	@grep -hE '^(PASS|FAIL|clock to|handoff_check)' $(HANDOFF_CHECK) $(HANDOFF_ROUTE)
