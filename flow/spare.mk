# Revision D, level ermine_swc_spare: revision B's function (the RTL with ECO 1's patch, the bench
# with ECO 1's bench patch) synthesized and laid out afresh with spare cells, in build/ermine_swc_spare/.
# Its spare stage (flow/spares.tcl) runs between the scan swap and global placement.
#
# Revision E, level ermine_swc_spare_eco2: ECO 2 on revision D's final database in metal only
# (flow/metal_eco.tcl), in build/ermine_swc_spare_eco2/, with revision C's sources and bench.
# Both keep the block's cell name, outline, modes and pin order. Included by the Makefile after
# flow/derivative.mk.

SPARE := $(DESIGN)_spare
SPARE_DIR := build/$(SPARE)
SPARE_SETTINGS := flow/$(SPARE).tcl
SPARE_RTL := $(addprefix $(SPARE_DIR)/src/,$(RTL_FILES))
SPARE_SIGNOFF := build/signoff/$(SPARE)
SPARE_VARS = BUILD=$(SPARE_DIR) SYNTH_DIR=$(SPARE_DIR)/synth RTL_FILES="$(SPARE_RTL)" \
  LEVEL_SETTINGS=$(SPARE_SETTINGS) SPARE_CELLS=1

METAL_ECO := $(SPARE)_eco2
METAL_ECO_DIR := build/$(METAL_ECO)
METAL_ECO_RTL := $(addprefix $(METAL_ECO_DIR)/src/,$(RTL_FILES))
METAL_ECO_SIGNOFF := build/signoff/$(METAL_ECO)
# The change is ECO 2's own, as its placement ECO on revision B runs it
METAL_ECO_CHANGE := eco/eco2/change.tcl
METAL_ECO_VARS = BUILD=$(METAL_ECO_DIR) SYNTH_DIR=$(METAL_ECO_DIR)/synth RTL_FILES="$(METAL_ECO_RTL)" \
  LEVEL_SETTINGS=$(SPARE_SETTINGS)

.PHONY: spare spare_src spare_synth spare_place spare_layout spare_gds spare_equiv spare_checks spare_handoff
.PHONY: spare_report spare_kinds signoff_spare spare_worst_paths spare_cost
.PHONY: metal_eco metal_eco_src metal_eco_synth metal_eco_layout metal_eco_gds metal_eco_equiv metal_eco_checks
.PHONY: metal_eco_handoff signoff_metal_eco metal_eco_worst_paths metal_eco_report

ifeq ($(NO_STAGES),)
# $(call level_sources,DIR,PATCHES,NAME): the block's files with PATCHES applied, and the level's
# design description
define level_sources
$(1)/src.sha256: $(ECO_SOURCES) $(2) eco/relocate.py FORCE
	$$(call stamp,$(ECO_SOURCES) $(2) eco/relocate.py,$(3))

$(1)/src/design.json: $(1)/src.sha256
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	@cp --parents $(ECO_SOURCES) $$(@D)
	@for patch in $(2); do \
	  patch -s -p1 -d $$(@D) < $$$$patch || { echo "$$$$patch does not apply"; exit 1; }; \
	done
	@python3 eco/relocate.py --design design.json --prefix $$(@D) --out $$@
	@echo "$(3) sources: $$(@D)"
endef
$(eval $(call level_sources,$(SPARE_DIR),$(eco1_PATCHES),$(SPARE)))
$(eval $(call level_sources,$(METAL_ECO_DIR),$(eco1_PATCHES) $(eco2_PATCHES),$(METAL_ECO)))

spare_src: $(SPARE_DIR)/src/design.json

spare_synth: spare_src
	@$(MAKE) --no-print-directory synth $(SPARE_VARS)

spare_place: spare_synth
	@$(MAKE) --no-print-directory place $(SPARE_VARS)

spare_layout: spare_synth
	@$(MAKE) --no-print-directory final $(SPARE_VARS)

spare_gds: spare_layout
	@$(MAKE) --no-print-directory gds $(SPARE_VARS)

# Where every spare cell stands in the final layout, against the sites that the spare stage fixed
spare_report: spare_layout
	@$(MAKE) --no-print-directory spare_cells_report $(SPARE_VARS) NO_STAGES=1

spare: spare_gds spare_report

spare_equiv: spare_layout
	@$(MAKE) --no-print-directory equiv $(SPARE_VARS) NETLIST=$(SPARE_DIR)/final/$(DESIGN).v EQUIV_DIR=$(SPARE_DIR)/equiv

# Utilization and pin sides on the L, then scan shift, reset simulation, SLVT share, clock tree
# and IR drop, on revision D's own databases and sign-off report
spare_checks: spare_layout
	@status=0; echo "== floorplan_check"; \
	$(MAKE) --no-print-directory floorplan_check $(SPARE_VARS) NO_STAGES=1 || status=1; \
	$(MAKE) --no-print-directory checks $(SPARE_VARS) NO_STAGES=1 CHECKS_DIR=$(SPARE_DIR)/checks \
	  CHECKS_WORK=$(SPARE_DIR)/checks_work CHECK_SYNTH_NETLIST=$(SPARE_DIR)/synth/$(DESIGN).v \
	  IR_REPORT=$(SPARE_SIGNOFF)/report.json || status=1; \
	exit $$status

spare_handoff: spare_gds
	@$(MAKE) --no-print-directory handoff $(SPARE_VARS) NO_STAGES=1

signoff_spare:
	@mkdir -p build/signoff
	@signoff run signoff/$(SPARE).toml --record --out $(SPARE_SIGNOFF) -j $(THREADS) \
	  > $(SPARE_SIGNOFF).log 2>&1; status=$$?; tail -1 $(SPARE_SIGNOFF).log; exit $$status

spare_worst_paths:
	@$(MAKE) --no-print-directory worst_paths $(SPARE_VARS) NO_STAGES=1 WORST_PATHS_RUN=$(SPARE_SIGNOFF)

# Revision E: sources and synthesis of revision C's RTL, which its netlist is proved against
metal_eco_src: $(METAL_ECO_DIR)/src/design.json

metal_eco_synth: metal_eco_src
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(METAL_ECO_DIR)/synth RTL_FILES="$(METAL_ECO_RTL)"

# The metal-only stage on revision D's final database
METAL_ECO_START := $(SPARE_DIR)/11_finish.odb
METAL_ECO_INPUTS := $(METAL_ECO_START) $(SPARE_DIR)/scan_chains.txt $(SPARE_DIR)/spare_cells.txt flow/metal_eco.tcl \
  flow/eco_procs.tcl $(METAL_ECO_CHANGE) $(FLOW_COMMON) $(SPARE_SETTINGS) $(FLOW_CONSTRAINTS)

$(METAL_ECO_DIR)/11_finish.sha256: spare_layout FORCE
	$(call stamp,$(METAL_ECO_INPUTS),$(LAYOUT_SETTINGS))

$(METAL_ECO_DIR)/11_finish.odb: $(METAL_ECO_DIR)/11_finish.sha256
	@mkdir -p $(METAL_ECO_DIR)/logs
	@rm -f $@
	@echo "metal_eco: $@"
	@ECO_NAME=eco2 ECO_START=$(METAL_ECO_START) ECO_START_CHAINS=$(SPARE_DIR)/scan_chains.txt \
	  ECO_CHANGE=$(METAL_ECO_CHANGE) LEVEL_SETTINGS=$(SPARE_SETTINGS) \
	  FLOW_SDC=$(FLOW_SDC) RESULTS_DIR=$(METAL_ECO_DIR) THREADS=$(THREADS) \
	  $(PNR) flow/metal_eco.tcl > $(METAL_ECO_DIR)/logs/metal_eco.log 2>&1 || \
	  { grep -h 'FLOW ERROR' $(METAL_ECO_DIR)/logs/metal_eco.log || tail -20 $(METAL_ECO_DIR)/logs/metal_eco.log; exit 1; }
	@sed -n '1,/^run time/p' $(METAL_ECO_DIR)/reports/metal_eco.rpt

metal_eco_layout: metal_eco_src metal_eco_synth $(METAL_ECO_DIR)/11_finish.odb

metal_eco_gds: metal_eco_layout
	@$(MAKE) --no-print-directory gds BUILD=$(METAL_ECO_DIR) NO_STAGES=1

metal_eco_report: metal_eco_layout
	@$(MAKE) --no-print-directory spare_cells_report $(METAL_ECO_VARS) NO_STAGES=1

metal_eco: metal_eco_gds metal_eco_report

# Equivalence of revision E's final netlist with revision C's RTL. The job's copy of the netlist
# gives each used spare flop its register's RTL name (spare_names.txt, from the metal-only stage).
metal_eco_equiv: metal_eco_layout
	@$(MAKE) --no-print-directory equiv $(METAL_ECO_VARS) NO_STAGES=1 NETLIST=$(METAL_ECO_DIR)/final/$(DESIGN).v \
	  EQUIV_DIR=$(METAL_ECO_DIR)/equiv EQUIV_RENAME=$(METAL_ECO_DIR)/spare_names.txt

# Scan shift with the used spare flops in the chains, the reset simulation with the ten flags in
# spare flops (and with lane 0's flag reset cut, which it must reject), SLVT share, clock tree and
# IR drop
METAL_ECO_CHECK_VARS = $(METAL_ECO_VARS) NO_STAGES=1 CHECKS_DIR=$(METAL_ECO_DIR)/checks \
  CHECKS_WORK=$(METAL_ECO_DIR)/checks_work CHECK_SYNTH_NETLIST=$(METAL_ECO_DIR)/synth/$(DESIGN).v \
  IR_REPORT=$(METAL_ECO_SIGNOFF)/report.json
metal_eco_checks: metal_eco_layout
	@status=0; \
	$(MAKE) --no-print-directory checks $(METAL_ECO_CHECK_VARS) || status=1; \
	echo "== reset_sim_flag_bad"; \
	$(MAKE) --no-print-directory reset_sim_flag_bad $(METAL_ECO_CHECK_VARS) || status=1; \
	exit $$status

# Hand-off views of revision E, and the GDS layers in which its stream differs from revision D's
metal_eco_handoff: metal_eco_gds spare_gds
	@$(MAKE) --no-print-directory handoff $(METAL_ECO_VARS) NO_STAGES=1 LAYER_BASE_GDS=$(SPARE_DIR)/final/$(DESIGN).gds

signoff_metal_eco:
	@mkdir -p build/signoff
	@signoff run signoff/$(METAL_ECO).toml --record --out $(METAL_ECO_SIGNOFF) -j $(THREADS) \
	  > $(METAL_ECO_SIGNOFF).log 2>&1; status=$$?; tail -1 $(METAL_ECO_SIGNOFF).log; exit $$status

metal_eco_worst_paths:
	@$(MAKE) --no-print-directory worst_paths $(METAL_ECO_VARS) NO_STAGES=1 WORST_PATHS_RUN=$(METAL_ECO_SIGNOFF)
endif

# What the spares cost: revision D against revision B and E against C, cells by threshold voltage,
# cell area, power and leakage at TT, IR drop (build/signoff/spare_cost_D.rst and _E.rst); the
# spares' own cells, area and flop power stand in D's spare report
spare_cost:
	@python3 flow/grade_cost.py --run "B=build/signoff/$(DESIGN)-eco1=build/$(DESIGN)_eco1/final/$(DESIGN).def" \
	  --run "D=$(SPARE_SIGNOFF)=$(SPARE_DIR)/final/$(DESIGN).def" \
	  --name "the build of commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)" --out build/signoff/spare_cost_D.rst
	@python3 flow/grade_cost.py --run "C=build/signoff/$(DESIGN)-eco2=build/$(DESIGN)_eco2/final/$(DESIGN).def" \
	  --run "E=$(METAL_ECO_SIGNOFF)=$(METAL_ECO_DIR)/final/$(DESIGN).def" \
	  --name "the build of commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)" --out build/signoff/spare_cost_E.rst

# ECO 2's clear path to the flags in revision C's and revision E's sign-off runs
# (build/signoff/clear_path_C.txt and _E.txt)
.PHONY: clear_paths
clear_paths:
	@for pair in C=build/signoff/$(DESIGN)-eco2 E=$(METAL_ECO_SIGNOFF); do \
	  label=$${pair%%=*}; run=$${pair#*=}; \
	  WORST_PATHS_RUN=$$run WORST_PATHS_OUT=build/signoff/clear_path_$$label.txt \
	    openroad -no_init -no_splash -exit -threads $(THREADS) flow/clear_path.tcl > build/signoff/clear_path_$$label.log 2>&1 || \
	    { grep -h 'FLOW ERROR' build/signoff/clear_path_$$label.log || tail -5 build/signoff/clear_path_$$label.log; exit 1; }; \
	  echo "$$label: $$(grep -h '^==' build/signoff/clear_path_$$label.txt)"; \
	done

# Revision E's floorplan picture with the spare clusters and the spares in use, reduced to 64
# colours as doc_picture does
.PHONY: spare_doc_picture
spare_doc_picture: metal_eco_gds
	@mkdir -p doc/images
	convert $(METAL_ECO_DIR)/final/$(DESIGN).png -colors 64 -define png:exclude-chunks=date,time \
	  PNG8:doc/images/$(METAL_ECO).png

# The report of the spare cells in a level's final layout
SPARE_REPORT := $(LAYOUT_DIR)/reports/spare_cells.rpt
.PHONY: spare_cells_report
SPARE_BAD_CASE := tests/cases/spare_listing_kind.sed
SPARE_BAD_DIR := $(LAYOUT_DIR)/spare_report_bad
spare_cells_report: $(LAYOUT_DIR)/11_finish.odb
	@$(LAYOUT_ENV) openroad -no_init -no_splash -exit -threads $(THREADS) flow/spare_report.tcl \
	  > $(LAYOUT_DIR)/logs/spare_report.log 2>&1; status=$$?; \
	  grep -h -E '^(PASS|FAIL)' $(LAYOUT_DIR)/logs/spare_report.log || tail -20 $(LAYOUT_DIR)/logs/spare_report.log; \
	  grep -h '^spare_report:' $(LAYOUT_DIR)/logs/spare_report.log || echo "spare_report: no result"; exit $$status
	@mkdir -p $(SPARE_BAD_DIR)
	@sed -f $(SPARE_BAD_CASE) $(LAYOUT_DIR)/spare_cells.txt > $(SPARE_BAD_DIR)/spare_cells.txt
	@! cmp -s $(LAYOUT_DIR)/spare_cells.txt $(SPARE_BAD_DIR)/spare_cells.txt || \
	  { echo "FAIL $(SPARE_BAD_CASE) changes nothing in the listing"; exit 1; }
	@$(LAYOUT_ENV) SPARE_LISTING=$(SPARE_BAD_DIR)/spare_cells.txt SPARE_REPORT=$(SPARE_BAD_DIR)/spare_cells.rpt \
	  openroad -no_init -no_splash -exit -threads $(THREADS) flow/spare_report.tcl > $(SPARE_BAD_DIR)/report.log 2>&1; \
	  status=$$?; grep -h '^FAIL sites' $(SPARE_BAD_DIR)/report.log; \
	  if [ $$status -eq 0 ] || ! grep -q '^FAIL sites' $(SPARE_BAD_DIR)/report.log; then \
	    echo "FAIL the spare report did not reject $(SPARE_BAD_CASE)"; exit 1; fi; \
	  echo "PASS the spare report rejected $(SPARE_BAD_CASE)"

# The kinds that ECO 1's and ECO 2's stages placed, read from revisions B's and C's final netlists,
# and the spare mix derived from them (flow/spare_mix.tsv, committed)
spare_kinds:
	python3 flow/spare_kinds.py --base build/$(DESIGN)/final/$(DESIGN).v --eco1 build/$(DESIGN)_eco1/final/$(DESIGN).v \
	  --eco2 build/$(DESIGN)_eco2/final/$(DESIGN).v --out flow/spare_mix.tsv
