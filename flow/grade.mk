# The 1.25 GHz speed grade, level ermine_swc_1250: revision C's function (the RTL with the
# patches of ECO 1 and ECO 2, and the bench with both bench patches), synthesized and laid out
# afresh at a core period of 0.800 ns in its own folder, build/ermine_swc_1250/. Its own design
# description sets clk to 0.800 ns; its mode constraints set the core period and source the
# block's (constraints/ermine_swc_1250/); its layout settings (flow/ermine_swc_1250.tcl) come
# after the block's. It uses the block's stage scripts and never writes into revision A's folder.
# Included by the Makefile after eco/eco.mk.

GRADE := $(DESIGN)_1250
GRADE_DIR := build/$(GRADE)
GRADE_CLOCK := clk=0.800
GRADE_SDC_DIR := constraints/$(GRADE)
GRADE_SETTINGS := flow/$(GRADE).tcl
# RTL moves of the grade between existing stages, applied after both ECOs' patches
GRADE_PATCHES := $(sort $(wildcard levels/$(GRADE)/*.patch))
GRADE_RTL := $(addprefix $(GRADE_DIR)/src/,$(RTL_FILES))
GRADE_SIGNOFF := build/signoff/$(GRADE)

# Everything a sub-make of the grade needs to name the grade's files
GRADE_VARS = BUILD=$(GRADE_DIR) SYNTH_DIR=$(GRADE_DIR)/synth RTL_FILES="$(GRADE_RTL)" \
  MODE_SDC_DIR=$(GRADE_SDC_DIR) FLOW_SDC=$(GRADE_SDC_DIR)/flow.sdc LEVEL_SETTINGS=$(GRADE_SETTINGS)

.PHONY: grade grade_src grade_synth grade_layout grade_gds grade_equiv grade_checks grade_handoff signoff_grade
.PHONY: grade_worst_paths grade_baseline grade_congestion grade_doc_picture grade_cost

ifeq ($(NO_STAGES),)
GRADE_SRC_INPUTS := $(ECO_SOURCES) $(eco1_PATCHES) $(eco2_PATCHES) $(GRADE_PATCHES) eco/relocate.py

# Sources: the block's files with ECO 1's, ECO 2's and the grade's patches, and the grade's design
# description with its own clock
$(GRADE_DIR)/src.sha256: $(GRADE_SRC_INPUTS) FORCE
	$(call stamp,$(GRADE_SRC_INPUTS),$(GRADE) $(GRADE_CLOCK) $(GRADE_SDC_DIR))

$(GRADE_DIR)/src/design.json: $(GRADE_DIR)/src.sha256
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp --parents $(ECO_SOURCES) $(@D)
	@for patch in $(eco1_PATCHES) $(eco2_PATCHES) $(GRADE_PATCHES); do \
	  patch -s -p1 -d $(@D) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@python3 eco/relocate.py --design design.json --prefix $(@D) --clock $(GRADE_CLOCK) \
	  --sdc $(GRADE_SDC_DIR)/func.sdc --out $@
	@echo "$(GRADE) sources: $(@D), $(GRADE_CLOCK) ns"

grade_src: $(GRADE_DIR)/src/design.json

grade_synth: grade_src
	@$(MAKE) --no-print-directory synth $(GRADE_VARS)

# Floorplan to the notch-pin stage, with the block's stage scripts
grade_layout: grade_synth
	@$(MAKE) --no-print-directory final $(GRADE_VARS)

grade_gds: grade_layout
	@$(MAKE) --no-print-directory gds $(GRADE_VARS)

grade: grade_gds

# Equivalence of the grade's final netlist with its RTL
grade_equiv: grade_layout
	@$(MAKE) --no-print-directory equiv $(GRADE_VARS) NETLIST=$(GRADE_DIR)/final/$(DESIGN).v EQUIV_DIR=$(GRADE_DIR)/equiv

# The project's own checks on the grade: scan shift, reset simulation, SLVT share, clock tree and IR drop
grade_checks: grade_layout
	@$(MAKE) --no-print-directory checks $(GRADE_VARS) NO_STAGES=1 CHECKS_DIR=$(GRADE_DIR)/checks \
	  CHECKS_WORK=$(GRADE_DIR)/checks_work CHECK_SYNTH_NETLIST=$(GRADE_DIR)/synth/$(DESIGN).v \
	  IR_REPORT=$(GRADE_SIGNOFF)/report.json

# Hand-off views of the grade, in its own handoff folder
grade_handoff: grade_gds
	@$(MAKE) --no-print-directory handoff $(GRADE_VARS) NO_STAGES=1

# The grade's sign-off run, recorded into runs/signoff.csv
signoff_grade:
	@mkdir -p build/signoff
	@signoff run signoff/$(GRADE).toml --record --out $(GRADE_SIGNOFF) -j $(THREADS) \
	  > $(GRADE_SIGNOFF).log 2>&1; status=$$?; tail -1 $(GRADE_SIGNOFF).log; exit $$status

# Worst paths of the grade's sign-off run, one corner and mode a session
grade_worst_paths:
	@$(MAKE) --no-print-directory worst_paths $(GRADE_VARS) NO_STAGES=1 WORST_PATHS_RUN=$(GRADE_SIGNOFF)
endif

# Revision C's routed layout and sign-off parasitics timed against the grade's constraints: where
# the 1.125 GHz implementation stands at 0.800 ns, the start of the grade's closure record
grade_baseline:
	@$(MAKE) --no-print-directory worst_paths NO_STAGES=1 MODE_SDC_DIR=$(GRADE_SDC_DIR) \
	  WORST_PATHS_RUN=build/signoff/$(DESIGN)-eco2 WORST_PATHS_DIR=$(GRADE_DIR)/baseline

# Global-route congestion of the grade around the inner corner of the notch
grade_congestion: grade_layout
	@$(MAKE) --no-print-directory congestion_picture $(GRADE_VARS)

# The grade's congestion picture reduced to 64 colours for runs/speed_grade.rst, as doc_picture does
grade_doc_picture: grade_congestion
	@mkdir -p doc/images
	convert $(GRADE_DIR)/congestion_corner.png -colors 64 -define png:exclude-chunks=date,time \
	  PNG8:doc/images/congestion_corner_1250.png

# What the grade costs against revision C at 1.125 GHz: cells by threshold voltage, cell area,
# power and leakage at TT, IR drop (build/signoff/grade_cost.rst)
grade_cost:
	@python3 flow/grade_cost.py --run "C at 1.125 GHz=build/signoff/$(DESIGN)-eco2=build/$(DESIGN)_eco2/final/$(DESIGN).def" \
	  --run "grade at 1.25 GHz=$(GRADE_SIGNOFF)=$(GRADE_DIR)/final/$(DESIGN).def" \
	  --name "the build of commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)" --out build/signoff/grade_cost.rst
