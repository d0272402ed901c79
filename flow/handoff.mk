# Hand-off views of the routed block, included by the Makefile after flow/flow.mk

HANDOFF_DIR := $(LAYOUT_DIR)/handoff
# Cell name of every view. A level may hand off under another name than its layout's.
HANDOFF_CELL ?= $(DESIGN)
export HANDOFF_CELL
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

# Streams, netlist and extraction of the final layout, as they are or with the cell renamed
GDS_VIEW := $(HANDOFF_DIR)/$(HANDOFF_CELL).gds
LAYOUT_VIEWS := $(HANDOFF_DIR)/$(HANDOFF_CELL).v $(HANDOFF_DIR)/$(HANDOFF_CELL).spef

ifeq ($(HANDOFF_CELL),$(DESIGN))
handoff_copy = cp $(1) $(2)
else
handoff_copy = $(KLAYOUT_PYTHON) flow/handoff_rename.py --from $(DESIGN) --to $(HANDOFF_CELL) $(1) $(2)
endif

$(GDS_VIEW): $(GDS_FILE) flow/handoff_rename.py
	$(call handoff_run,$(call handoff_copy,$<,$@))

$(LAYOUT_VIEWS): $(HANDOFF_DIR)/$(HANDOFF_CELL).%: $(LAYOUT_DIR)/11_finish.odb flow/handoff_rename.py
	$(call handoff_run,$(call handoff_copy,$(FINAL_DIR)/$(DESIGN).$*,$@))

# One SDC a mode, with the files that the mode sources folded in. Port budgets count from
# the mean clock arrival, which a sign-off helper finds on the routed block. The view names
# a register that stands for the helper's pick at every corner, so it needs no helper.
MODES := func shift
SDC_CORNERS := SS TT FF
SDC_HELPER := $(SIGNOFF_HELPER_DIR)/sdc.tcl
SDC_VIEWS := $(foreach mode,$(MODES),$(HANDOFF_DIR)/$(HANDOFF_CELL)_$(mode).sdc)
SDC_LIBERTY := $(foreach corner,$(SDC_CORNERS),$(foreach vt,RVT LVT SLVT,$(foreach group,$(CELL_GROUPS), \
  $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(corner)_nldm_2*.lib*)))) $(MACRO_LIBS)
SDC_LAYOUT := $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).spef

$(HANDOFF_WORK)/sdc_%.sha256: $(LAYOUT_DIR)/11_finish.odb FORCE
	$(call stamp,$(SDC_LAYOUT) $(sort $(MODE_SDC_DIR)/$*.sdc constraints/$*.sdc) $(wildcard constraints/*.tcl) $(SDC_HELPER) \
	  flow/handoff_sdc.tcl flow/handoff_arrivals.tcl flow/handoff_session.tcl $(FLOW_COMMON) $(SDC_LIBERTY),$(SDC_CORNERS))

# Register clock arrivals of a mode, one session a corner, from which the view's reference pins are chosen
ARRIVALS_DIR := $(HANDOFF_WORK)/arrivals
$(ARRIVALS_DIR)/%.done: $(HANDOFF_WORK)/sdc_%.sha256
	@mkdir -p $(ARRIVALS_DIR)
	@rm -f $@
	@for corner in $(SDC_CORNERS); do \
	  RESULTS_DIR=$(LAYOUT_DIR) THREADS=$(THREADS) HANDOFF_MODE=$* HANDOFF_CORNER=$$corner \
	    HANDOFF_ARRIVALS=$(ARRIVALS_DIR)/$*_$$corner.txt \
	    openroad -no_init -no_splash -exit -threads $(THREADS) flow/handoff_arrivals.tcl \
	    > $(ARRIVALS_DIR)/$*_$$corner.log 2>&1 || \
	    { grep -h '^FAIL' $(ARRIVALS_DIR)/$*_$$corner.log || tail -20 $(ARRIVALS_DIR)/$*_$$corner.log; exit 1; }; \
	done
	@touch $@

# The stamps and the arrivals are kept, so that the sessions run again only
# when their inputs change
.SECONDARY: $(foreach mode,$(MODES),$(HANDOFF_WORK)/sdc_$(mode).sha256 $(ARRIVALS_DIR)/$(mode).done)

$(SDC_VIEWS): $(HANDOFF_DIR)/$(HANDOFF_CELL)_%.sdc: $(HANDOFF_WORK)/sdc_%.sha256 $(ARRIVALS_DIR)/%.done
	$(call handoff_run,$(HANDOFF_ENV) HANDOFF_MODE=$* HANDOFF_CORNERS="$(SDC_CORNERS)" HANDOFF_HELPER=$(SDC_HELPER) \
	  HANDOFF_ARRIVALS_DIR=$(ARRIVALS_DIR) openroad -no_init -no_splash -exit -threads $(THREADS) flow/handoff_sdc.tcl)

# Abstract
ABSTRACT_VIEW := $(HANDOFF_DIR)/$(HANDOFF_CELL).lef

$(HANDOFF_WORK)/abstract.sha256: $(LAYOUT_DIR)/11_finish.odb FORCE
	$(call stamp,$(FINAL_DIR)/$(DESIGN).odb $(firstword $(LEF_FILES)) flow/handoff_lef.tcl $(FLOW_COMMON),$(LAYOUT_SETTINGS))

$(ABSTRACT_VIEW): $(HANDOFF_WORK)/abstract.sha256
	$(call handoff_run,$(HANDOFF_ENV) $(PNR) flow/handoff_lef.tcl)

# Timing views, one session a corner. Their constraints are the functional mode's with
# the set_driving_cell lines taken out, generated into the work folder.
TIMING_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_CELL)_$(corner).lib)
VIEW_SOURCES := $(sort $(MODE_SDC_DIR)/func.sdc constraints/func.sdc) $(wildcard constraints/*.tcl)
VIEW_SDC_DIR := $(HANDOFF_WORK)/constraints
VIEW_SDC := $(VIEW_SDC_DIR)/$(patsubst constraints/%,%,$(MODE_SDC_DIR)/func.sdc)
VIEW_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(foreach vt,RVT LVT SLVT,$(foreach group,$(CELL_GROUPS), \
  $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(corner)_nldm_2*.lib*)))) $(MACRO_LIBS)

$(VIEW_SDC): $(VIEW_SOURCES)
	@mkdir -p $(VIEW_SDC_DIR)
	@for file in $^; do mkdir -p $(VIEW_SDC_DIR)/$$(dirname $${file#constraints/}); \
	  sed '/^[[:space:]]*set_driving_cell/d' $$file > $(VIEW_SDC_DIR)/$${file#constraints/}; done

$(HANDOFF_WORK)/timing.sha256: $(LAYOUT_DIR)/11_finish.odb FORCE
	$(call stamp,$(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/$(DESIGN).spef flow/handoff.tcl $(FLOW_COMMON) \
	  $(VIEW_SOURCES) $(VIEW_LIBERTY),$(LAYOUT_SETTINGS))

$(TIMING_VIEWS): $(HANDOFF_DIR)/$(HANDOFF_CELL)_%.lib: $(HANDOFF_WORK)/timing.sha256 | $(VIEW_SDC)
	$(call handoff_run,$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_SDC=$(VIEW_SDC) $(PNR) flow/handoff.tcl)

# Manifest: each view, its sha256 and the command that wrote it
HANDOFF_VIEWS := $(GDS_VIEW) $(LAYOUT_VIEWS) $(ABSTRACT_VIEW) $(TIMING_VIEWS) $(SDC_VIEWS)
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
HANDOFF_CHECK_INPUTS := $(ABSTRACT_VIEW) $(HANDOFF_WORK)/technology.lef $(TIMING_VIEWS) $(FINAL_DIR)/$(DESIGN).def \
  flow/handoff_check.tcl flow/settings.tcl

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

# The same check must reject an abstract whose notch pins stop short of the edge, read with
# this revision's timing views and DEF: release 1.0's, unless the level has its own
ABSTRACT_BAD_CASE ?= tests/cases/handoff_abstract_release_1.0.lef
ABSTRACT_BAD_DIR := $(HANDOFF_WORK)/abstract_bad
ABSTRACT_BAD := $(ABSTRACT_BAD_DIR)/rejected.txt

$(ABSTRACT_BAD): $(ABSTRACT_BAD_CASE) $(HANDOFF_CHECK)
	@rm -rf $(ABSTRACT_BAD_DIR); mkdir -p $(ABSTRACT_BAD_DIR)/views $(ABSTRACT_BAD_DIR)/work
	@cp $(ABSTRACT_BAD_CASE) $(ABSTRACT_BAD_DIR)/views/$(HANDOFF_CELL).lef
	@for view in $(notdir $(TIMING_VIEWS)); do ln -s $(abspath $(HANDOFF_DIR))/$$view $(ABSTRACT_BAD_DIR)/views/; done
	@ln -s $(abspath $(HANDOFF_WORK))/technology.lef $(ABSTRACT_BAD_DIR)/work/
	@HANDOFF_DIR=$(ABSTRACT_BAD_DIR)/views HANDOFF_WORK=$(ABSTRACT_BAD_DIR)/work HANDOFF_DEF=$(FINAL_DIR)/$(DESIGN).def \
	  LANES=$(LANES) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  openroad -no_init -no_splash -exit -threads $(THREADS) flow/handoff_check.tcl > $(ABSTRACT_BAD_DIR)/check.log 2>&1; \
	  status=$$?; \
	  grep -E '^FAIL .*notch pins reach the edge' $(ABSTRACT_BAD_DIR)/check.log; \
	  if [ $$status -eq 0 ] || ! grep -qE '^FAIL .*notch pins reach the edge of the L, [0-9]+ stop short' $(ABSTRACT_BAD_DIR)/check.log; then \
	    echo "FAIL the hand-off check did not reject $(ABSTRACT_BAD_CASE) for its notch pins"; exit 1; fi; \
	  echo "PASS the hand-off check rejected $(ABSTRACT_BAD_CASE): its notch pins stop short of the edge" | tee $@

# A sample of the notch pins routed through the abstract, across the notch, in openroad
HANDOFF_ROUTE := $(HANDOFF_WORK)/route.rpt

$(HANDOFF_WORK)/route.sha256: $(ABSTRACT_VIEW) FORCE
	$(call stamp,$(ABSTRACT_VIEW) $(HANDOFF_WORK)/technology.lef $(HANDOFF_WORK)/notch_pins.txt flow/handoff_route.tcl \
	  flow/settings.tcl,THREADS=$(THREADS))

$(HANDOFF_ROUTE): $(HANDOFF_WORK)/route.sha256
	@rm -f $@
	@HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) THREADS=$(THREADS) \
	  openroad -no_init -no_splash -exit -threads $(THREADS) flow/handoff_route.tcl > $(HANDOFF_WORK)/route.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ]; then grep -E '^FAIL' $(HANDOFF_WORK)/route.log || tail -20 $(HANDOFF_WORK)/route.log; \
	  else cp $(HANDOFF_WORK)/route.log $@; fi; \
	  exit $$status

# Port slacks of each mode and corner twice: under the mode's own constraints on the routed
# layout, as sign-off reads them, and under the SDC view in a bare timer session that sees only
# the hand-off folder and the kit's Liberty. Every port must agree within 1 ps.
SLACK_DIR := $(HANDOFF_WORK)/slack
MODE_SLACKS := $(foreach mode,$(MODES),$(foreach corner,$(SDC_CORNERS),$(SLACK_DIR)/mode_$(mode)_$(corner).txt))
VIEW_SLACKS := $(patsubst $(SLACK_DIR)/mode_%,$(SLACK_DIR)/view_%,$(MODE_SLACKS))
SLACK_SCRIPTS := flow/handoff_slack.tcl flow/handoff_session.tcl flow/settings.tcl
stem_mode = $(word 1,$(subst _, ,$(1)))
stem_corner = $(word 2,$(subst _, ,$(1)))

# $(call slack_run,SOURCE,STEM,FOLDER,COMMAND): one table, or the session's FAIL lines
define slack_run
	@mkdir -p $(SLACK_DIR)/session
	@rm -f $@
	@echo "slack: $@"
	@cd $(3) && HANDOFF_SLACK_SOURCE=$(1) HANDOFF_MODE=$(call stem_mode,$(2)) HANDOFF_CORNER=$(call stem_corner,$(2)) \
	  HANDOFF_TABLE=$(abspath $@) $(4) > $(abspath $(SLACK_DIR))/$(1)_$(2).log 2>&1 || \
	  { grep -h '^FAIL' $(SLACK_DIR)/$(1)_$(2).log || tail -20 $(SLACK_DIR)/$(1)_$(2).log; exit 1; }
endef

$(SLACK_DIR)/mode.sha256: $(LAYOUT_DIR)/11_finish.odb FORCE
	$(call stamp,$(SDC_LAYOUT) $(sort $(foreach mode,$(MODES),$(MODE_SDC_DIR)/$(mode).sdc constraints/$(mode).sdc)) $(wildcard constraints/*.tcl) \
	  $(SDC_HELPER) $(SLACK_SCRIPTS) $(SDC_LIBERTY),$(SDC_CORNERS))

$(SLACK_DIR)/view.sha256: $(SDC_VIEWS) $(LAYOUT_VIEWS) FORCE
	$(call stamp,$(SDC_VIEWS) $(LAYOUT_VIEWS) $(SLACK_SCRIPTS) $(SDC_LIBERTY),$(SDC_CORNERS))

# The layout session runs in the repository, where the mode's constraints are, and the view
# session in an empty folder
$(SLACK_DIR)/mode_%.txt: $(SLACK_DIR)/mode.sha256
	$(call slack_run,mode,$*,$(CURDIR),RESULTS_DIR=$(LAYOUT_DIR) THREADS=$(THREADS) \
	  openroad -no_init -no_splash -exit -threads $(THREADS) flow/handoff_slack.tcl)

$(SLACK_DIR)/view_%.txt: $(SLACK_DIR)/view.sha256
	$(call slack_run,view,$*,$(SLACK_DIR)/session,HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
	  sta -no_init -no_splash -exit $(abspath flow/handoff_slack.tcl))

HANDOFF_SDC_CHECK := $(HANDOFF_WORK)/sdc_check.rpt

$(HANDOFF_SDC_CHECK): $(MODE_SLACKS) $(VIEW_SLACKS) flow/handoff_sdc_compare.tcl
	@rm -f $@
	@HANDOFF_SLACK_DIR=$(SLACK_DIR) HANDOFF_MODES="$(MODES)" HANDOFF_CORNERS="$(SDC_CORNERS)" \
	  tclsh flow/handoff_sdc_compare.tcl > $@.new; status=$$?; \
	  if [ $$status -ne 0 ]; then grep -E '^(FAIL|handoff_sdc)' $@.new; rm -f $@.new; else mv $@.new $@; fi; \
	  exit $$status

# Port slacks of each Liberty view against the routed layout at the same corner, both under
# plain port constraints that the view can take (flow/handoff_session.tcl). A view written with
# other corners loaded can carry the slow corner's arcs, which hides hold at the chip level.
# Table pairs are named mode_liberty_CORNER (the layout) and view_liberty_CORNER (the view), so
# that the port comparison of the SDC views serves, with a tolerance of 3 ps for the view's
# tables, which interpolate between their slew and load indices: revision D's dec_round_done hold
# at SS differs by 2.44 ps, every other port of seven levels by at most 1.59 ps, and a view of the
# wrong corner by about 227 ps.
LIBERTY_DIR := $(HANDOFF_WORK)/liberty
LIBERTY_TOLERANCE := 3.0
LAYOUT_LIBERTY_SLACKS := $(foreach corner,$(HANDOFF_CORNERS),$(LIBERTY_DIR)/mode_liberty_$(corner).txt)
VIEW_LIBERTY_SLACKS := $(patsubst $(LIBERTY_DIR)/mode_%,$(LIBERTY_DIR)/view_%,$(LAYOUT_LIBERTY_SLACKS))
HANDOFF_LIBERTY_CHECK := $(HANDOFF_WORK)/liberty_check.rpt
liberty_compare = HANDOFF_SLACK_DIR=$(1) HANDOFF_MODES=liberty HANDOFF_CORNERS="$(2)" HANDOFF_TOLERANCE=$(LIBERTY_TOLERANCE) \
  HANDOFF_REFERENCE="the layout under the same constraints" HANDOFF_LABEL=handoff_liberty tclsh flow/handoff_sdc_compare.tcl

# $(call liberty_run,SOURCE,CORNER,FOLDER,VIEWS,TIMER): one table, or the session's FAIL lines.
# The layout is read in openroad, and a Liberty view in sta, which links a top without a technology.
define liberty_run
	@mkdir -p $(3)
	@rm -f $@
	@echo "liberty: $@"
	@HANDOFF_SLACK_SOURCE=$(1) HANDOFF_MODE=liberty HANDOFF_CORNER=$(2) HANDOFF_TABLE=$@ HANDOFF_DIR=$(4) \
	  HANDOFF_CELL=$(HANDOFF_CELL) RESULTS_DIR=$(LAYOUT_DIR) THREADS=$(THREADS) \
	  $(5) flow/handoff_slack.tcl > $(3)/$(1)_$(2).log 2>&1 || \
	  { grep -h '^FAIL' $(3)/$(1)_$(2).log || tail -20 $(3)/$(1)_$(2).log; exit 1; }
endef
LAYOUT_TIMER := openroad -no_init -no_splash -exit -threads $(THREADS)
VIEW_TIMER := sta -no_init -no_splash -exit

$(LIBERTY_DIR)/layout.sha256: $(LAYOUT_DIR)/11_finish.odb FORCE
	$(call stamp,$(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).spef $(SLACK_SCRIPTS) $(VIEW_LIBERTY),$(HANDOFF_CORNERS))

$(LAYOUT_LIBERTY_SLACKS): $(LIBERTY_DIR)/mode_liberty_%.txt: $(LIBERTY_DIR)/layout.sha256
	$(call liberty_run,layout,$*,$(LIBERTY_DIR),$(HANDOFF_DIR),$(LAYOUT_TIMER))

$(VIEW_LIBERTY_SLACKS): $(LIBERTY_DIR)/view_liberty_%.txt: $(HANDOFF_DIR)/$(HANDOFF_CELL)_%.lib \
  $(HANDOFF_DIR)/$(HANDOFF_CELL).v $(SLACK_SCRIPTS)
	$(call liberty_run,liberty,$*,$(LIBERTY_DIR),$(HANDOFF_DIR),$(VIEW_TIMER))

$(HANDOFF_LIBERTY_CHECK): $(LAYOUT_LIBERTY_SLACKS) $(VIEW_LIBERTY_SLACKS) flow/handoff_sdc_compare.tcl
	@rm -f $@
	@$(call liberty_compare,$(LIBERTY_DIR),$(HANDOFF_CORNERS)) > $@.new; status=$$?; \
	  if [ $$status -ne 0 ]; then grep -E '^(FAIL|handoff_liberty)' $@.new; rm -f $@.new; else mv $@.new $@; fi; \
	  exit $$status

# The same comparison must reject a fast view that carries the slow corner's arcs: the SS view
# renamed to FF (tests/cases/handoff_liberty_slow_as_fast.sed), against the layout at FF
LIBERTY_BAD_CASE := tests/cases/handoff_liberty_slow_as_fast.sed
LIBERTY_BAD_DIR := $(HANDOFF_WORK)/liberty_bad
LIBERTY_BAD := $(LIBERTY_BAD_DIR)/rejected.txt

$(LIBERTY_BAD): $(LIBERTY_BAD_CASE) $(HANDOFF_LIBERTY_CHECK)
	@rm -rf $(@D); mkdir -p $(@D)/views $(@D)/slack
	@sed -f $(LIBERTY_BAD_CASE) $(HANDOFF_DIR)/$(HANDOFF_CELL)_SS.lib > $(@D)/views/$(HANDOFF_CELL)_FF.lib
	@grep -q '^library ($(HANDOFF_CELL)_FF)' $(@D)/views/$(HANDOFF_CELL)_FF.lib || \
	  { echo "FAIL $(LIBERTY_BAD_CASE) does not rename the SS view"; exit 1; }
	@ln -s $(abspath $(HANDOFF_DIR))/$(HANDOFF_CELL).v $(@D)/views/
	@ln -s $(abspath $(LIBERTY_DIR))/mode_liberty_FF.txt $(@D)/slack/
	@HANDOFF_SLACK_SOURCE=liberty HANDOFF_MODE=liberty HANDOFF_CORNER=FF HANDOFF_TABLE=$(@D)/slack/view_liberty_FF.txt \
	  HANDOFF_DIR=$(@D)/views HANDOFF_CELL=$(HANDOFF_CELL) RESULTS_DIR=$(LAYOUT_DIR) \
	  $(VIEW_TIMER) flow/handoff_slack.tcl > $(@D)/view_FF.log 2>&1 || \
	  { grep -h '^FAIL' $(@D)/view_FF.log || tail -20 $(@D)/view_FF.log; exit 1; }
	@$(call liberty_compare,$(@D)/slack,FF) > $(@D)/compare.rpt; status=$$?; \
	  grep -E '^FAIL' $(@D)/compare.rpt; \
	  if [ $$status -eq 0 ] || ! grep -qE '^FAIL liberty at FF: the view moves port slack' $(@D)/compare.rpt; then \
	    echo "FAIL the Liberty comparison did not reject $(LIBERTY_BAD_CASE)"; exit 1; fi; \
	  echo "PASS the Liberty comparison rejected $(LIBERTY_BAD_CASE)" | tee $@

# One cell name and one set of pins across the views, and the view's stream against the
# signed-off stream, layer by layer
VIEWS_SCRIPT := flow/handoff_views.py
HANDOFF_NAMES := $(HANDOFF_WORK)/names.rpt
HANDOFF_SHAPES := $(HANDOFF_WORK)/shapes.rpt
names_command = $(KLAYOUT_PYTHON) $(VIEWS_SCRIPT) names --dir $(1) --cell $(HANDOFF_CELL) --corners "$(HANDOFF_CORNERS)"
shapes_command = $(KLAYOUT_PYTHON) $(VIEWS_SCRIPT) shapes --view $(1) --cell $(HANDOFF_CELL) \
  --layout $(GDS_FILE) --layout-cell $(DESIGN) --threads $(THREADS)

# $(call views_run,COMMAND): the report, or its FAIL lines
define views_run
	@rm -f $@
	@$(1) > $@.new; status=$$?; \
	  if [ $$status -ne 0 ]; then grep -E '^FAIL' $@.new; rm -f $@.new; else mv $@.new $@; fi; \
	  exit $$status
endef

$(HANDOFF_NAMES): $(HANDOFF_VIEWS) $(VIEWS_SCRIPT)
	$(call views_run,$(call names_command,$(HANDOFF_DIR)))

$(HANDOFF_SHAPES): $(GDS_VIEW) $(GDS_FILE) $(VIEWS_SCRIPT)
	$(call views_run,$(call shapes_command,$(GDS_VIEW)))

# Both must reject a broken copy: the abstract with one pin renamed, and the stream with one
# shape moved
VIEWS_BAD_DIR := $(HANDOFF_WORK)/views_bad
NAMES_BAD_CASE := tests/cases/handoff_views_pin.sed
SHAPES_BAD_CASE := tests/cases/handoff_stream_moved.py
NAMES_BAD := $(VIEWS_BAD_DIR)/names_rejected.txt
SHAPES_BAD := $(VIEWS_BAD_DIR)/shapes_rejected.txt

# $(call views_reject,LOG,PATTERN,CASE): passes only when the check failed with a FAIL line that matches PATTERN
define views_reject
	status=$$?; grep -E '^FAIL' $(1); \
	  if [ $$status -eq 0 ] || ! grep -qE '^FAIL .*$(2)' $(1); then \
	    echo "FAIL the view check did not reject $(3)"; exit 1; fi; \
	  echo "PASS the view check rejected $(3)" | tee $@
endef

$(NAMES_BAD): $(NAMES_BAD_CASE) $(HANDOFF_NAMES)
	@rm -rf $(VIEWS_BAD_DIR)/names; mkdir -p $(VIEWS_BAD_DIR)/names
	@ln -s $(abspath $(filter-out $(ABSTRACT_VIEW),$(HANDOFF_VIEWS))) $(VIEWS_BAD_DIR)/names/
	@sed -f $(NAMES_BAD_CASE) $(ABSTRACT_VIEW) > $(VIEWS_BAD_DIR)/names/$(notdir $(ABSTRACT_VIEW))
	@! cmp -s $(ABSTRACT_VIEW) $(VIEWS_BAD_DIR)/names/$(notdir $(ABSTRACT_VIEW)) || \
	  { echo "FAIL $(NAMES_BAD_CASE) changes nothing in the abstract"; exit 1; }
	@$(call names_command,$(VIEWS_BAD_DIR)/names) > $(VIEWS_BAD_DIR)/names.log 2>&1; \
	  $(call views_reject,$(VIEWS_BAD_DIR)/names.log,not in the abstract,$(NAMES_BAD_CASE))

$(SHAPES_BAD): $(SHAPES_BAD_CASE) $(HANDOFF_SHAPES)
	@rm -rf $(VIEWS_BAD_DIR)/shapes; mkdir -p $(VIEWS_BAD_DIR)/shapes
	@$(KLAYOUT_PYTHON) $(SHAPES_BAD_CASE) --in $(GDS_VIEW) --out $(VIEWS_BAD_DIR)/shapes/$(notdir $(GDS_VIEW))
	@$(call shapes_command,$(VIEWS_BAD_DIR)/shapes/$(notdir $(GDS_VIEW))) > $(VIEWS_BAD_DIR)/shapes.log 2>&1; \
	  $(call views_reject,$(VIEWS_BAD_DIR)/shapes.log,shapes differ,$(SHAPES_BAD_CASE))

# A metal-only revision (LAYER_BASE_GDS names its base's stream): every GDS layer on which its
# stream differs from the base's, by name, which must all be metal or via layers; and the same
# check on the stream with one cell instance moved by one site, which it must reject
LAYER_BASE_GDS ?=
ifneq ($(LAYER_BASE_GDS),)
HANDOFF_LAYERS := $(HANDOFF_WORK)/layers.rpt
LAYERS_BAD_CASE := tests/cases/handoff_stream_instance_moved.py
LAYERS_BAD := $(VIEWS_BAD_DIR)/layers_rejected.txt
KLAYOUT_LAYER_NAMES := $(PLATFORM_DIR)/KLayout/asap7.lyp
layers_command = $(KLAYOUT_PYTHON) $(VIEWS_SCRIPT) layers --view $(1) --cell $(HANDOFF_CELL) --base $(LAYER_BASE_GDS) \
  --base-cell $(DESIGN) --names $(KLAYOUT_LAYER_NAMES) --threads $(THREADS)

$(HANDOFF_LAYERS): $(GDS_VIEW) $(LAYER_BASE_GDS) $(VIEWS_SCRIPT)
	$(call views_run,$(call layers_command,$(GDS_VIEW)))

$(LAYERS_BAD): $(LAYERS_BAD_CASE) $(HANDOFF_LAYERS)
	@rm -rf $(VIEWS_BAD_DIR)/layers; mkdir -p $(VIEWS_BAD_DIR)/layers
	@$(KLAYOUT_PYTHON) $(LAYERS_BAD_CASE) --in $(GDS_VIEW) --out $(VIEWS_BAD_DIR)/layers/$(notdir $(GDS_VIEW))
	@$(call layers_command,$(VIEWS_BAD_DIR)/layers/$(notdir $(GDS_VIEW))) > $(VIEWS_BAD_DIR)/layers.log 2>&1; \
	  $(call views_reject,$(VIEWS_BAD_DIR)/layers.log,below the first metal,$(LAYERS_BAD_CASE))
endif
HANDOFF_LAYER_CHECKS := $(HANDOFF_LAYERS) $(LAYERS_BAD)

# Pins of the abstract along each edge in the order of the integration notes, for the lane count,
# and the same check on the abstract with two pins traded
PIN_ORDER := $(HANDOFF_WORK)/pin_order.rpt
PIN_ORDER_BAD_CASE := tests/cases/handoff_pin_order_swap.sed
PIN_ORDER_BAD := $(HANDOFF_WORK)/pin_order_bad/rejected.txt
pin_order_command = python3 flow/handoff_pin_order.py --lef $(1) --cell $(HANDOFF_CELL) --lanes $(LANES)

$(PIN_ORDER): $(ABSTRACT_VIEW) flow/handoff_pin_order.py
	$(call views_run,$(call pin_order_command,$(ABSTRACT_VIEW)))

$(PIN_ORDER_BAD): $(PIN_ORDER_BAD_CASE) $(PIN_ORDER)
	@rm -rf $(@D); mkdir -p $(@D)
	@sed -f $(PIN_ORDER_BAD_CASE) $(ABSTRACT_VIEW) > $(@D)/$(notdir $(ABSTRACT_VIEW))
	@! cmp -s $(ABSTRACT_VIEW) $(@D)/$(notdir $(ABSTRACT_VIEW)) || \
	  { echo "FAIL $(PIN_ORDER_BAD_CASE) changes nothing in the abstract"; exit 1; }
	@$(call pin_order_command,$(@D)/$(notdir $(ABSTRACT_VIEW))) > $(@D)/check.log 2>&1; \
	  $(call views_reject,$(@D)/check.log,pin order,$(PIN_ORDER_BAD_CASE))

# Files of earlier hand-offs that are no view now are taken out of the folder
handoff: $(HANDOFF_MANIFEST) $(HANDOFF_CHECK) $(ABSTRACT_BAD) $(HANDOFF_SDC_CHECK) $(HANDOFF_LIBERTY_CHECK) \
  $(LIBERTY_BAD) $(HANDOFF_ROUTE) $(HANDOFF_NAMES) $(NAMES_BAD) $(HANDOFF_SHAPES) $(SHAPES_BAD) $(PIN_ORDER) $(PIN_ORDER_BAD) \
  $(HANDOFF_LAYER_CHECKS)
	@for file in $(HANDOFF_DIR)/*; do \
	  case " $(notdir $(HANDOFF_VIEWS) $(HANDOFF_MANIFEST) $(HANDOFF_WORK)) " in \
	    *" $$(basename $$file) "*) ;; \
	    *) echo "handoff: $$file is no view, removed"; rm -f $$file ;; \
	  esac; \
	done
	@grep -hE '^(PASS|FAIL|NOTE|clock to|handoff_check|handoff_sdc|handoff_liberty|handoff_views|handoff_pin_order)' $(HANDOFF_CHECK) \
	  $(ABSTRACT_BAD) $(HANDOFF_SDC_CHECK) $(HANDOFF_LIBERTY_CHECK) $(LIBERTY_BAD) $(HANDOFF_ROUTE) $(HANDOFF_NAMES) \
	  $(NAMES_BAD) $(HANDOFF_SHAPES) $(SHAPES_BAD) $(PIN_ORDER) $(PIN_ORDER_BAD) $(HANDOFF_LAYER_CHECKS)
	@$(if $(HANDOFF_LAYERS),grep -h '^layer ' $(HANDOFF_LAYERS))

# The comparison must reject each broken copy of the functional view in tests/cases: at SS,
# against the layout's own table, it either reports a port group outside 1 ps or a view that
# does not load.
SDC_BAD_CASES := $(wildcard tests/cases/handoff_sdc_*.sed)
SDC_BAD_DIR := $(HANDOFF_WORK)/sdc_bad

.PHONY: handoff_sdc_bad
handoff_sdc_bad: $(SLACK_DIR)/mode_func_SS.txt $(HANDOFF_DIR)/$(HANDOFF_CELL)_func.sdc $(LAYOUT_VIEWS)
	@test -n "$(SDC_BAD_CASES)" || { echo "FAIL no bad SDC views in tests/cases"; exit 1; }
	@rejected=0; \
	for case in $(SDC_BAD_CASES); do \
	  name=$$(basename $$case .sed); folder=$(abspath $(SDC_BAD_DIR))/$$name; \
	  rm -rf $$folder; mkdir -p $$folder/views $$folder/slack/session; \
	  ln -s $(abspath $(LAYOUT_VIEWS)) $$folder/views/; \
	  sed -f $$case $(HANDOFF_DIR)/$(HANDOFF_CELL)_func.sdc > $$folder/views/$(HANDOFF_CELL)_func.sdc; \
	  if cmp -s $$folder/views/$(HANDOFF_CELL)_func.sdc $(HANDOFF_DIR)/$(HANDOFF_CELL)_func.sdc; then \
	    echo "$$name: the case changes nothing in the view"; continue; fi; \
	  ln -s $(abspath $(SLACK_DIR))/mode_func_SS.txt $$folder/slack/; \
	  ( cd $$folder/slack/session && HANDOFF_SLACK_SOURCE=view HANDOFF_MODE=func HANDOFF_CORNER=SS \
	    HANDOFF_DIR=$$folder/views HANDOFF_TABLE=$$folder/slack/view_func_SS.txt \
	    sta -no_init -no_splash -exit $(abspath flow/handoff_slack.tcl) > ../view_func_SS.log 2>&1 ); \
	  grep -h '^FAIL' $$folder/slack/view_func_SS.log; \
	  HANDOFF_SLACK_DIR=$$folder/slack HANDOFF_MODES=func HANDOFF_CORNERS=SS \
	    tclsh flow/handoff_sdc_compare.tcl > $$folder/compare.rpt; status=$$?; \
	  grep -E '^(FAIL|PASS)' $$folder/compare.rpt; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL' $$folder/compare.rpt; then \
	    echo "$$name: rejected, as it must be"; rejected=$$((rejected + 1)); \
	  else echo "$$name: not rejected"; fi; \
	done; \
	echo "handoff_sdc_bad: $$rejected of $(words $(SDC_BAD_CASES)) bad views rejected"; \
	test $$rejected -eq $(words $(SDC_BAD_CASES))
