# Layout stages, floorplan to detailed placement, included by the Makefile

LAYOUT_DIR := $(BUILD)
FLOW_SDC ?= constraints/flow.sdc
# A level's own layout settings, sourced after flow/settings.tcl (none for revisions A, B and C)
LEVEL_SETTINGS ?=
FLOW_COMMON := flow/settings.tcl flow/common.tcl $(LEVEL_SETTINGS)
# A level's flow SDC sets its core period and sources the block's
FLOW_CONSTRAINTS := $(FLOW_SDC) $(filter-out $(FLOW_SDC),constraints/flow.sdc) $(wildcard constraints/*.tcl)
LAYOUT_SETTINGS := $(PNR_VERSION) THREADS=$(THREADS)
# A level with spare cells (SPARE_CELLS) places them between the scan swap and global placement
SPARE_CELLS ?=
PLACE_START := $(if $(SPARE_CELLS),5_spares,5_scan_swap)
LAYOUT_ENV := SYNTH_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC) RESULTS_DIR=$(LAYOUT_DIR) THREADS=$(THREADS) \
  LEVEL_SETTINGS=$(LEVEL_SETTINGS) MODE_SDC_DIR=$(MODE_SDC_DIR) PLACE_START=$(PLACE_START)

# Netlist that CI proves equal to the RTL: the last one before the clock tree
PLACE_NETLIST := $(LAYOUT_DIR)/8_detail_place.v

.PHONY: floorplan macros pins pdn scan_swap global_place scan_stitch detail_place place cts route fill final gds
.PHONY: floorplan_check floorplan_check_bad place_picture congestion_picture

# $(call layout_stage,CHECKPOINT,SCRIPT,INPUT): the checkpoint is redone when the hash of the
# script, the shared settings, the constraints and the input checkpoint or netlist changes.
define layout_stage
$(LAYOUT_DIR)/$(1).sha256: $(3) FORCE
	$$(call stamp,$(3) flow/$(2).tcl $(FLOW_COMMON) $(FLOW_CONSTRAINTS),$(LAYOUT_SETTINGS))

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).sha256
	@mkdir -p $(LAYOUT_DIR)/logs
	@rm -f $$@
	@echo "$(2): $(LAYOUT_DIR)/$(1).odb"
	@$(LAYOUT_ENV) $(PNR) flow/$(2).tcl > $(LAYOUT_DIR)/logs/$(1).log 2>&1 || \
	  { grep -h 'FLOW ERROR' $(LAYOUT_DIR)/logs/$(1).log || tail -20 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }
endef

# An ECO revision brings its own final database, so NO_STAGES leaves these rules out
ifeq ($(NO_STAGES),)
$(eval $(call layout_stage,1_floorplan,floorplan,$(SYNTH_NETLIST)))
$(eval $(call layout_stage,2_macros,macros,$(LAYOUT_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,3_pins,pins,$(LAYOUT_DIR)/2_macros.odb))
$(eval $(call layout_stage,4_pdn,pdn,$(LAYOUT_DIR)/3_pins.odb))
$(eval $(call layout_stage,5_scan_swap,scan_swap,$(LAYOUT_DIR)/4_pdn.odb))
ifneq ($(SPARE_CELLS),)
# A trial of the placement stage without spares, in a folder of its own: its DEF shows where the
# logic lands, and the spare stage puts its clusters there
SPARE_TRIAL_DIR := $(LAYOUT_DIR)/spare_trial
SPARE_TRIAL_ENV := $(subst RESULTS_DIR=$(LAYOUT_DIR),RESULTS_DIR=$(SPARE_TRIAL_DIR),$(subst PLACE_START=$(PLACE_START),PLACE_START=5_scan_swap,$(LAYOUT_ENV)))
$(SPARE_TRIAL_DIR)/6_place.sha256: $(LAYOUT_DIR)/5_scan_swap.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/5_scan_swap.odb flow/place.tcl $(FLOW_COMMON) $(FLOW_CONSTRAINTS),$(LAYOUT_SETTINGS))

$(SPARE_TRIAL_DIR)/6_place.def: $(SPARE_TRIAL_DIR)/6_place.sha256
	@mkdir -p $(SPARE_TRIAL_DIR)/logs
	@rm -f $@
	@cp $(LAYOUT_DIR)/5_scan_swap.odb $(SPARE_TRIAL_DIR)/5_scan_swap.odb
	@echo "spare trial: $@"
	@$(SPARE_TRIAL_ENV) $(PNR) flow/place.tcl > $(SPARE_TRIAL_DIR)/logs/6_place.log 2>&1 || \
	  { grep -h 'FLOW ERROR' $(SPARE_TRIAL_DIR)/logs/6_place.log || tail -20 $(SPARE_TRIAL_DIR)/logs/6_place.log; exit 1; }

$(eval $(call layout_stage,5_spares,spares,$(LAYOUT_DIR)/5_scan_swap.odb flow/spare_mix.tsv $(SPARE_TRIAL_DIR)/6_place.def))
endif
$(eval $(call layout_stage,6_place,place,$(LAYOUT_DIR)/$(PLACE_START).odb))
$(eval $(call layout_stage,7_scan_stitch,scan_stitch,$(LAYOUT_DIR)/6_place.odb))
$(eval $(call layout_stage,8_detail_place,detail_place,$(LAYOUT_DIR)/7_scan_stitch.odb))
$(eval $(call layout_stage,9_cts,cts,$(LAYOUT_DIR)/8_detail_place.odb))
$(eval $(call layout_stage,10_route,route,$(LAYOUT_DIR)/9_cts.odb))
$(eval $(call layout_stage,11_fill,finish,$(LAYOUT_DIR)/10_route.odb))
$(eval $(call layout_stage,11_finish,notch_pins,$(LAYOUT_DIR)/11_fill.odb))
endif

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
	@cat $(LAYOUT_DIR)/reports/floorplan.rpt
macros: $(LAYOUT_DIR)/2_macros.odb
pins: $(LAYOUT_DIR)/3_pins.odb
pdn: $(LAYOUT_DIR)/4_pdn.odb
scan_swap: $(LAYOUT_DIR)/5_scan_swap.odb
global_place: $(LAYOUT_DIR)/6_place.odb
scan_stitch: $(LAYOUT_DIR)/7_scan_stitch.odb
detail_place: $(LAYOUT_DIR)/8_detail_place.odb
	@sed -n '1,7p' $(LAYOUT_DIR)/reports/detail_place.rpt
cts: $(LAYOUT_DIR)/9_cts.odb
	@cat $(LAYOUT_DIR)/reports/cts.rpt | sed -n '1,/^run time/p'
route: $(LAYOUT_DIR)/10_route.odb
	@cat $(LAYOUT_DIR)/reports/route.rpt
fill: $(LAYOUT_DIR)/11_fill.odb
final: $(LAYOUT_DIR)/11_finish.odb
	@cat $(LAYOUT_DIR)/reports/final.rpt | sed -n '1,/^run time/p'

# What CI runs: every stage to detailed placement, then the floorplan check
place: detail_place floorplan_check

# Floorplan and scan targets on the placed design, in openroad
CHECK_RUN = openroad -no_init -no_splash -exit checks/floorplan_check.tcl

floorplan_check: $(LAYOUT_DIR)/8_detail_place.odb
	@CHECK_DEF=$(LAYOUT_DIR)/8_detail_place.def CHECK_CHAINS=$(LAYOUT_DIR)/scan_chains.txt \
	  $(CHECK_RUN) > $(LAYOUT_DIR)/logs/floorplan_check.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|floorplan_check)' $(LAYOUT_DIR)/logs/floorplan_check.log; exit $$status

# The same check on a damaged copy of the placed design, which it must reject
BAD_CASE_DIR := $(LAYOUT_DIR)/floorplan_bad
floorplan_check_bad: $(LAYOUT_DIR)/8_detail_place.odb
	@mkdir -p $(BAD_CASE_DIR)
	@GOOD_DEF=$(LAYOUT_DIR)/8_detail_place.def GOOD_CHAINS=$(LAYOUT_DIR)/scan_chains.txt BAD_DIR=$(BAD_CASE_DIR) \
	  openroad -no_init -no_splash -exit tests/cases/floorplan_bad.tcl > $(BAD_CASE_DIR)/make.log 2>&1 || \
	  { tail -20 $(BAD_CASE_DIR)/make.log; exit 1; }
	@CHECK_DEF=$(BAD_CASE_DIR)/bad.def CHECK_CHAINS=$(BAD_CASE_DIR)/scan_chains.txt \
	  $(CHECK_RUN) > $(BAD_CASE_DIR)/check.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|floorplan_check)' $(BAD_CASE_DIR)/check.log; \
	  if [ $$status -eq 0 ]; then echo "floorplan check passed a damaged design"; exit 1; fi; \
	  echo "floorplan check rejected the damaged design, as it must"
	@mkdir -p $(BAD_CASE_DIR)/outline
	@GOOD_DEF=$(LAYOUT_DIR)/8_detail_place.def GOOD_CHAINS=$(LAYOUT_DIR)/scan_chains.txt BAD_DIR=$(BAD_CASE_DIR)/outline \
	  openroad -no_init -no_splash -exit tests/cases/outline_bad.tcl > $(BAD_CASE_DIR)/outline/make.log 2>&1 || \
	  { tail -20 $(BAD_CASE_DIR)/outline/make.log; exit 1; }
	@CHECK_DEF=$(BAD_CASE_DIR)/outline/bad.def CHECK_CHAINS=$(BAD_CASE_DIR)/outline/scan_chains.txt \
	  $(CHECK_RUN) > $(BAD_CASE_DIR)/outline/check.log 2>&1; status=$$?; \
	  grep -E '^(FAIL outline|floorplan_check)' $(BAD_CASE_DIR)/outline/check.log; \
	  if [ $$status -eq 0 ] || ! grep -q '^FAIL outline' $(BAD_CASE_DIR)/outline/check.log; then \
	    echo "floorplan check passed an outline off the fixed one"; exit 1; fi; \
	  echo "floorplan check rejected the grown outline, as it must"

# Floorplan pictures: outline, macros by role, the crossbar, cell density
# and pins by interface, without routing.
# $(call floorplan_picture,DEF,NAME) draws DEF into the target, with its data in NAME.txt
# and its log in logs/NAME.log.
define floorplan_picture
	@PICTURE_DEF=$(1) PICTURE_DATA=$(LAYOUT_DIR)/$(2).txt \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/logs/$(2).log 2>&1 || \
	  { tail -20 $(LAYOUT_DIR)/logs/$(2).log; exit 1; }
	@$(KLAYOUT_PYTHON) flow/picture.py floorplan --data $(LAYOUT_DIR)/$(2).txt --out $@ \
	  >> $(LAYOUT_DIR)/logs/$(2).log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/$(2).log; exit 1; }
	@tail -1 $(LAYOUT_DIR)/logs/$(2).log
endef
PICTURE_SCRIPTS := flow/picture.tcl flow/picture_data.tcl flow/picture.py flow/common.tcl flow/settings.tcl

place_picture: $(LAYOUT_DIR)/place.png
$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/8_detail_place.odb $(PICTURE_SCRIPTS)
	$(call floorplan_picture,$(LAYOUT_DIR)/8_detail_place.def,place_picture)

# Global-route congestion around the inner corner of the notch
congestion_picture: $(LAYOUT_DIR)/congestion_corner.png
CONGESTION_LOG := $(LAYOUT_DIR)/logs/congestion_picture.log
$(LAYOUT_DIR)/congestion_corner.png: $(LAYOUT_DIR)/10_route.odb flow/picture_congestion.tcl $(PICTURE_SCRIPTS)
	@PICTURE_ODB=$(LAYOUT_DIR)/10_global_route.odb PICTURE_DATA=$(LAYOUT_DIR)/congestion_picture.txt \
	  $(PNR) flow/picture_congestion.tcl > $(CONGESTION_LOG) 2>&1 || \
	  { grep -h 'FLOW ERROR' $(CONGESTION_LOG) || tail -20 $(CONGESTION_LOG); exit 1; }
	@$(KLAYOUT_PYTHON) flow/picture.py congestion --data $(LAYOUT_DIR)/congestion_picture.txt --out $@ \
	  >> $(CONGESTION_LOG) 2>&1 || { tail -20 $(CONGESTION_LOG); exit 1; }
	@tail -3 $(CONGESTION_LOG)

# GDS of the final DEF, with the kit's cell layouts. The SRAMs have no
# layout in the kit and stay empty cells, which sign-off takes as black boxes.
FINAL_DIR := $(LAYOUT_DIR)/final
GDS_FILE := $(FINAL_DIR)/$(DESIGN).gds
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach tag,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
BLACK_BOXES := fake.*
GDS_INPUTS := $(FINAL_DIR)/$(DESIGN).def flow/gds.py $(KLAYOUT_TECH) $(LEF_FILES) $(CELL_GDS)

$(FINAL_DIR)/gds.sha256: $(LAYOUT_DIR)/11_finish.odb FORCE
	$(call stamp,$(GDS_INPUTS),$(BLACK_BOXES))

$(GDS_FILE): $(FINAL_DIR)/gds.sha256
	@rm -f $@
	@echo "gds: $@"
	@$(KLAYOUT_PYTHON) flow/gds.py --def $(FINAL_DIR)/$(DESIGN).def --top $(DESIGN) --tech $(KLAYOUT_TECH) \
	  --lef $(LEF_FILES) --gds $(CELL_GDS) --black-box '$(BLACK_BOXES)' --out $@ \
	  > $(LAYOUT_DIR)/logs/gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/gds.log; exit 1; }
	@tail -1 $(LAYOUT_DIR)/logs/gds.log

# Small picture of the final layout, for the README
FINAL_PICTURE := $(FINAL_DIR)/$(DESIGN).png
$(FINAL_PICTURE): $(LAYOUT_DIR)/11_finish.odb $(PICTURE_SCRIPTS)
	$(call floorplan_picture,$(FINAL_DIR)/$(DESIGN).def,final_picture)

gds: $(GDS_FILE) $(FINAL_PICTURE)

# Trial of the notch pins drawn to the edge before routing, with the floorplan's notch objects as
# they are, without the placement blockages, without the per-layer obstructions flush with the
# L's edges and without any per-layer obstruction (flow/notch_trial.tcl).
# It reads the clock-tree database and writes only into its own folder.
NOTCH_TRIAL_DIR := $(LAYOUT_DIR)/notch_trial
.PHONY: notch_trial
notch_trial: $(LAYOUT_DIR)/9_cts.odb
	@for variant in keep no_blockages no_flush_obstructions no_obstructions; do \
	  mkdir -p $(NOTCH_TRIAL_DIR)/$$variant; \
	  $(LAYOUT_ENV) TRIAL_VARIANT=$$variant TRIAL_DIR=$(NOTCH_TRIAL_DIR)/$$variant $(PNR) flow/notch_trial.tcl \
	    > $(NOTCH_TRIAL_DIR)/$$variant/trial.log 2>&1 || \
	    { grep -h 'FLOW ERROR' $(NOTCH_TRIAL_DIR)/$$variant/trial.log || tail -20 $(NOTCH_TRIAL_DIR)/$$variant/trial.log; exit 1; }; \
	  grep -h '^TRIAL' $(NOTCH_TRIAL_DIR)/$$variant/trial.log; \
	done
