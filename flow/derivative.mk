# The eight-lane derivative, level ermine_swc_l8: revision C's function (the RTL with the patches
# of ECO 1 and ECO 2, and the bench with both bench patches) at eight edge lanes and 16 macros,
# synthesized and laid out in its own, smaller L in its own folder, build/ermine_swc_l8/. The lane
# count is set in both places that read it: the level's patch sets the top's LANES default to 8,
# which the bench elaborates, and its design description sets the bench's ERMINE_LANES to 8; its
# make variables carry LANES=8 into synthesis, layout, equivalence, own checks and hand-off views.
# Its outline is its layout settings' (flow/ermine_swc_l8.tcl); its modes are the block's. It uses
# the block's stage scripts and never writes into another level's folder. Included by the
# Makefile after flow/grade.mk.

L8 := $(DESIGN)_l8
L8_LANES := 8
L8_DIR := build/$(L8)
L8_SETTINGS := flow/$(L8).tcl
# The level's patch, applied after both ECOs' patches: the top's LANES default
L8_PATCHES := $(sort $(wildcard levels/$(L8)/*.patch))
L8_RTL := $(addprefix $(L8_DIR)/src/,$(RTL_FILES))
L8_SIGNOFF := build/signoff/$(L8)
# Every hand-off view names the cell ermine_swc_l8, so that the derivative can sit beside the
# ten-lane block on one chip
L8_CELL := $(L8)
# The hand-off check's failing case is the level's own abstract with its notch pins pulled back
# (tests/cases/short_notch_pins.py), since release 1.0's abstract has its notch elsewhere
L8_ABSTRACT_BAD_CASE := tests/cases/handoff_abstract_l8_short.lef

# Everything a sub-make of the derivative needs to name its files and its lane count
L8_VARS = BUILD=$(L8_DIR) SYNTH_DIR=$(L8_DIR)/synth RTL_FILES="$(L8_RTL)" LANES=$(L8_LANES) \
  LEVEL_SETTINGS=$(L8_SETTINGS)

.PHONY: l8 l8_src l8_synth l8_layout l8_gds l8_equiv l8_checks l8_handoff signoff_l8 l8_worst_paths
.PHONY: l8_congestion l8_doc_picture l8_cost l8_place l8_floorplan_check

ifeq ($(NO_STAGES),)
L8_SRC_INPUTS := $(ECO_SOURCES) $(eco1_PATCHES) $(eco2_PATCHES) $(L8_PATCHES) eco/relocate.py

# Sources: the block's files with ECO 1's, ECO 2's and the level's patches, and the level's design
# description with the bench's lane count
$(L8_DIR)/src.sha256: $(L8_SRC_INPUTS) FORCE
	$(call stamp,$(L8_SRC_INPUTS),$(L8) ERMINE_LANES=$(L8_LANES))

$(L8_DIR)/src/design.json: $(L8_DIR)/src.sha256
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp --parents $(ECO_SOURCES) $(@D)
	@for patch in $(eco1_PATCHES) $(eco2_PATCHES) $(L8_PATCHES); do \
	  patch -s -p1 -d $(@D) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@grep -q 'parameter int LANES = $(L8_LANES)$$' $(@D)/rtl/$(DESIGN).sv || \
	  { echo "the level's top does not set LANES to $(L8_LANES)"; exit 1; }
	@python3 eco/relocate.py --design design.json --prefix $(@D) --define ERMINE_LANES=$(L8_LANES) --out $@
	@echo "$(L8) sources: $(@D), LANES=$(L8_LANES)"

l8_src: $(L8_DIR)/src/design.json

l8_synth: l8_src
	@$(MAKE) --no-print-directory synth $(L8_VARS)

# Floorplan to detailed placement, and the floorplan check on the L
l8_place: l8_synth
	@$(MAKE) --no-print-directory place $(L8_VARS)

# Floorplan to the notch-pin stage, with the block's stage scripts
l8_layout: l8_synth
	@$(MAKE) --no-print-directory final $(L8_VARS)

l8_gds: l8_layout
	@$(MAKE) --no-print-directory gds $(L8_VARS)

l8: l8_gds

# Equivalence of the derivative's final netlist with its RTL at eight lanes
l8_equiv: l8_layout
	@$(MAKE) --no-print-directory equiv $(L8_VARS) NETLIST=$(L8_DIR)/final/$(DESIGN).v EQUIV_DIR=$(L8_DIR)/equiv

# The project's own checks on the derivative, reading its own databases and sign-off report and
# writing into its own folders: utilization and pin sides on the L, then scan shift, reset
# simulation, SLVT share, clock tree and IR drop
l8_checks: l8_layout
	@status=0; echo "== floorplan_check"; \
	$(MAKE) --no-print-directory floorplan_check $(L8_VARS) NO_STAGES=1 || status=1; \
	$(MAKE) --no-print-directory checks $(L8_VARS) NO_STAGES=1 CHECKS_DIR=$(L8_DIR)/checks \
	  CHECKS_WORK=$(L8_DIR)/checks_work CHECK_SYNTH_NETLIST=$(L8_DIR)/synth/$(DESIGN).v \
	  IR_REPORT=$(L8_SIGNOFF)/report.json || status=1; \
	exit $$status

# Hand-off views of the derivative, in its own handoff folder, with the cell renamed
l8_handoff: l8_gds
	@$(MAKE) --no-print-directory handoff $(L8_VARS) NO_STAGES=1 HANDOFF_CELL=$(L8_CELL) \
	  ABSTRACT_BAD_CASE=$(L8_ABSTRACT_BAD_CASE)

# The derivative's sign-off run, recorded into runs/signoff.csv
signoff_l8:
	@mkdir -p build/signoff
	@signoff run signoff/$(L8).toml --record --out $(L8_SIGNOFF) -j $(THREADS) \
	  > $(L8_SIGNOFF).log 2>&1; status=$$?; tail -1 $(L8_SIGNOFF).log; exit $$status

# Worst paths of the derivative's sign-off run, one corner and mode a session
l8_worst_paths:
	@$(MAKE) --no-print-directory worst_paths $(L8_VARS) NO_STAGES=1 WORST_PATHS_RUN=$(L8_SIGNOFF)
endif

# Global-route congestion of the derivative around the inner corner of the notch
l8_congestion: l8_layout
	@$(MAKE) --no-print-directory congestion_picture $(L8_VARS)

# The derivative's floorplan and congestion pictures reduced to 64 colours, as doc_picture does
l8_doc_picture: l8_gds l8_congestion
	@mkdir -p doc/images
	convert $(L8_DIR)/final/$(DESIGN).png -colors 64 -define png:exclude-chunks=date,time PNG8:doc/images/$(L8).png
	convert $(L8_DIR)/congestion_corner.png -colors 64 -define png:exclude-chunks=date,time \
	  PNG8:doc/images/congestion_corner_l8.png

# What the derivative costs against revision C: cells by threshold voltage, cell area, power and
# leakage at TT, IR drop and macros (build/signoff/l8_cost.rst)
l8_cost:
	@python3 flow/grade_cost.py --run "C, ten lanes=build/signoff/$(DESIGN)-eco2=build/$(DESIGN)_eco2/final/$(DESIGN).def" \
	  --run "derivative, eight lanes=$(L8_SIGNOFF)=$(L8_DIR)/final/$(DESIGN).def" \
	  --name "the build of commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)" --out build/signoff/l8_cost.rst
