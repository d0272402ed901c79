# Ermine-SWC: synthesis, layout stages and equivalence

DESIGN := ermine_swc
LANES ?= 10
THREADS ?= 4

BUILD := build/$(DESIGN)
SYNTH_DIR ?= $(BUILD)/synth
EQUIV_DIR ?= $(BUILD)/equiv

.PHONY: all synth equiv test clean FORCE
all: synth

# Platform
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
SIGNOFF_HELPER_DIR := /opt/signoff

# Slow corner Liberty, LVT and RVT. The first file sets the units (ps, fF), and the macros,
# whose views are in ns and pF, come last.
CELL_GROUPS := INVBUF SIMPLE AO OA SEQ
slow_libs = $(foreach vt,$(1),$(foreach group,$(CELL_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_128x64.lib
LIBERTY_FILES := $(call slow_libs,RVT LVT) $(MACRO_LIBS)
LEF_FILES := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach tag,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeregfile_128x64.lef

# The platform's barred sizes, and flops that have no scan twin (Q-output x4 and set/reset styles).
# Scan flops replace the plain ones after the floorplan, so synthesis uses none.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN*

# RTL, in the order of design.json
ifneq ($(wildcard design.json),)
RTL_FILES := $(filter-out models/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ifeq ($(RTL_FILES),)
$(error design.json names no RTL files)
endif
else
RTL_FILES := rtl/ermine_pkg.sv $(filter-out rtl/ermine_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

include tools/tools.mk

# Stages run again when the hash of their inputs and settings changes, not when a file's date does.
# $(call stamp,FILES,SETTINGS) rewrites the target only when that hash differs from the one it holds.
# The list of what was hashed stays beside it, as TARGET.inputs.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.inputs
	@echo '$(2)' >> $@.inputs
	@sha256sum < $@.inputs > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Mode constraints of the level being built: the block's own, or a level's folder of mode SDCs that
# set its core period and source the block's. The scripts read it from the environment.
MODE_SDC_DIR ?= constraints
export MODE_SDC_DIR LEVEL_SETTINGS

# Synthesis
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_SDC ?= $(MODE_SDC_DIR)/func.sdc
SYNTH_INPUTS := $(RTL_FILES) $(SYNTH_SDC) $(filter-out $(SYNTH_SDC),constraints/func.sdc) $(wildcard constraints/*.tcl) \
  tools/synth.tcl $(LIBERTY_FILES) $(LEF_FILES)
SYNTH_SETTINGS := $(DESIGN) LANES=$(LANES) $(SYNTH_SDC) $(DONT_USE_CELLS) $(SYNTH_VERSION)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(synthesize)

synth: $(SYNTH_NETLIST)

# Layout stages, floorplan to detailed placement
-include flow/flow.mk
-include checks/checks.mk
-include flow/handoff.mk
-include eco/eco.mk
-include flow/grade.mk
-include flow/derivative.mk
-include flow/spare.mk

# Equivalence of the RTL with NETLIST, by default the synthesis netlist
NETLIST ?= $(SYNTH_NETLIST)
# The layout stages read NETLIST from their environment, so this one stays inside make
unexport NETLIST
EQUIV_CLOCKS := clk pclk
EQUIV_CONSTANTS := scan_en=0
SCAN_OUTPUTS := scan_out
EQUIV_BUDGET_S := 1800
# Layout repair may also pick SLVT cells, so the check reads every threshold voltage
EQUIV_LIBERTY_FILES := $(call slow_libs,RVT LVT SLVT) $(MACRO_LIBS)
# Instances of the netlist that take an RTL register's name in the job's copy (a metal-only
# revision's spare flops), if any
EQUIV_RENAME ?=
EQUIV_SETTINGS := $(NETLIST) LANES=$(LANES) $(EQUIV_CLOCKS) $(EQUIV_CONSTANTS) $(SCAN_OUTPUTS) $(SYNTH_VERSION) $(EQUIV_VERSION)

$(EQUIV_DIR)/inputs.sha256: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(RTL_FILES) $(EQUIV_LIBERTY_FILES) tools/equiv_job.py $(EQUIV_RENAME),$(EQUIV_SETTINGS))

$(EQUIV_DIR)/equivalent: $(EQUIV_DIR)/inputs.sha256
	$(prove_equivalence)

equiv: $(EQUIV_DIR)/equivalent
	@cat $<

# What CI runs on every landing. Each step runs even when an earlier one fails, and the
# closing line counts them.
CI_STEPS := ci_function ci_eco_function ci_grade_function ci_l8_function ci_spare_function packer_bench place \
  floorplan_check_bad ci_equiv ci_early
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

.PHONY: test $(CI_STEPS)
test:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); \
	  else failed=$$((failed+1)); failures="$$failures $$step"; fi; \
	done; \
	test -z "$$failures" || echo "failed:$$failures"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Lock, design, bench, coverage and mutants on the RTL
ci_function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci -j $(THREADS)

# Lock, design and bench of revisions B and C, on their patched copies
ci_eco_function: $(foreach rev,$(ECO_REVS),$(rev)_src)
	@status=0; \
	for rev in $(ECO_REVS); do \
	  signoff run signoff/$(DESIGN)_$$rev.toml --only lock,design,bench --out build/signoff/ci_$$rev -j $(THREADS) || status=1; \
	done; \
	exit $$status

# Lock, design and bench of the 1.25 GHz speed grade, on its own design description (clk at 0.800 ns)
ci_grade_function: grade_src
	signoff run signoff/$(GRADE).toml --only lock,design,bench --out build/signoff/ci_grade -j $(THREADS)

# Lock, design and bench of the eight-lane derivative, on its own design description (LANES and
# ERMINE_LANES at 8)
ci_l8_function: l8_src
	signoff run signoff/$(L8).toml --only lock,design,bench --out build/signoff/ci_l8 -j $(THREADS)

# Lock, design and bench of revisions D (B's sources) and E (C's sources), on their own copies
ci_spare_function: spare_src metal_eco_src
	@status=0; \
	for level in $(SPARE) $(METAL_ECO); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff/ci_$$level -j $(THREADS) || status=1; \
	done; \
	exit $$status

# The placed netlist, proved equal to the RTL
ci_equiv: place
	$(MAKE) --no-print-directory equiv NETLIST=$(PLACE_NETLIST)

# Constraints and taps of the placed design in every mode and corner
ci_early: place
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/8_detail_place.def --out build/signoff/ci_early -j $(THREADS)

# Release run of revisions A, B and C, the 1.25 GHz speed grade, the eight-lane derivative and
# revisions D and E. First every stage to GDS: both ECOs, the grade's, the derivative's and D's
# layouts and E's metal-only stage. Then three lanes side by side: the sign-off command with
# --release on each level in turn, and the equivalence of each final netlist with its RTL and the
# hand-off views of each with their checks, in two lanes (A, B and C; the grade, the derivative, D
# and E). A release run compares its figures with the committed runs/signoff.csv,
# which a development build of the same layouts recorded. Last the project's own checks on each
# level (their IR check reads the sign-off report), the spare reports, the worst paths, revision C
# timed at the grade's period, the costs, the excerpt and the table. Every step runs even when an
# earlier one fails, and the closing lines give each step's outcome, each sign-off verdict and
# the memory peak. A ten-lane sign-off run's processes reach about 25 GB, so no two sign-off runs
# go side by side in the machine's 47 GB: beside a ten-lane run the derivative's would leave too
# little room for the view lanes' sessions.
REVISIONS := base $(ECO_REVS)
RELEASE_LEVELS := $(REVISIONS) grade l8 spare metal_eco
SIGNOFF_RUNS := $(addprefix signoff_,$(REVISIONS))
RELEASE_RUNS := $(addprefix release_,$(RELEASE_LEVELS))
level_signoff = $(if $(filter grade,$(1)),$(GRADE_SIGNOFF),$(if $(filter l8,$(1)),$(L8_SIGNOFF),$(if $(filter spare,$(1)),$(SPARE_SIGNOFF),$(if $(filter metal_eco,$(1)),$(METAL_ECO_SIGNOFF),build/signoff/$(DESIGN)-$(1)))))
RELEASE_LOGS := $(foreach level,$(RELEASE_LEVELS),$(call level_signoff,$(level)).log)
RELEASE_FIRST := gds eco grade l8 spare metal_eco
RELEASE_SIGNOFF_LANE := $(addprefix release_,$(REVISIONS) grade spare metal_eco l8)
# Each view lane holds whole levels: a level's steps re-stamp its layout's hashes, and two lanes
# on one level's stamps at once would race (B and C start from A, and E from D)
RELEASE_VIEW_LANE := final_equiv handoff $(foreach rev,$(ECO_REVS),$(rev)_equiv $(rev)_handoff)
RELEASE_VIEW_LANE_2 := grade_equiv grade_handoff l8_equiv l8_handoff spare_equiv spare_handoff metal_eco_equiv \
  metal_eco_handoff
RELEASE_LAST := checks $(addsuffix _checks,$(ECO_REVS)) grade_checks l8_checks spare_checks metal_eco_checks \
  spare_report metal_eco_report worst_paths_all grade_baseline grade_cost l8_cost spare_cost signoff_excerpt release_table
RELEASE_STEPS := $(RELEASE_FIRST) $(RELEASE_SIGNOFF_LANE) $(RELEASE_VIEW_LANE) $(RELEASE_VIEW_LANE_2) $(RELEASE_LAST)
signoff_config = signoff/$(DESIGN)$(if $(filter base,$(1)),,_$(1)).toml
level_config = $(if $(filter grade,$(1)),signoff/$(GRADE).toml,$(if $(filter l8,$(1)),signoff/$(L8).toml,$(if $(filter spare,$(1)),signoff/$(SPARE).toml,$(if $(filter metal_eco,$(1)),signoff/$(METAL_ECO).toml,$(call signoff_config,$(1))))))
LANES_DIR := build/signoff/lanes
MEMORY_LOG := build/signoff/memory.log
MEMORY_POLL_S := 20

.PHONY: signoff final_equiv $(SIGNOFF_RUNS) $(RELEASE_RUNS)
signoff:
	@mkdir -p $(LANES_DIR); rm -f build/signoff/steps.txt $(LANES_DIR)/* $(MEMORY_LOG); \
	while true; do echo "$$(date +%H:%M:%S) $$(free -m | awk '/^Mem:/ {print $$3}')" >> $(MEMORY_LOG); \
	  sleep $(MEMORY_POLL_S); done & memory_sampler=$$!; \
	run_steps() { \
	  lane=$$1; shift; \
	  for step in "$$@"; do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then outcome=PASS; else outcome=FAIL; fi; \
	    echo "$$outcome $$step" >> $(LANES_DIR)/$$lane.txt; \
	    if [ $$lane = last ]; then echo "$$outcome $$step" >> build/signoff/steps.txt; fi; \
	  done; \
	}; \
	run_steps first $(RELEASE_FIRST); \
	echo "== lanes: sign-off ($(LANES_DIR)/signoff.log) and views ($(LANES_DIR)/views.log, $(LANES_DIR)/views_2.log), side by side"; \
	run_steps signoff $(RELEASE_SIGNOFF_LANE) > $(LANES_DIR)/signoff.log 2>&1 & lanes=$$!; \
	run_steps views $(RELEASE_VIEW_LANE) > $(LANES_DIR)/views.log 2>&1 & lanes="$$lanes $$!"; \
	run_steps views_2 $(RELEASE_VIEW_LANE_2) > $(LANES_DIR)/views_2.log 2>&1 & lanes="$$lanes $$!"; \
	wait $$lanes; \
	cat $(LANES_DIR)/signoff.log $(LANES_DIR)/views.log $(LANES_DIR)/views_2.log; \
	for lane in first signoff views views_2; do cat $(LANES_DIR)/$$lane.txt 2>/dev/null; done > build/signoff/steps.txt; \
	run_steps last $(RELEASE_LAST); \
	kill $$memory_sampler; \
	failed=$$(grep -c -v '^PASS ' build/signoff/steps.txt); \
	missing=$$(( $(words $(RELEASE_STEPS)) - $$(wc -l < build/signoff/steps.txt) )); \
	echo "== release run"; cat build/signoff/steps.txt; \
	for log in $(RELEASE_LOGS); do tail -1 $$log 2>/dev/null || echo "no sign-off log $$log"; done; \
	sort -k2 -n $(MEMORY_LOG) | tail -1 | awk '{print "memory peak: " $$2 " MB used at " $$1 " ($(MEMORY_LOG))"}'; \
	echo "signoff: $$(( $(words $(RELEASE_STEPS)) - failed - missing )) steps passed, $$((failed + missing)) failed"; \
	test $$failed -eq 0 && test $$missing -eq 0

# One level's full sign-off run with the release bars, its figures held against runs/signoff.csv
$(RELEASE_RUNS): release_%:
	@mkdir -p build/signoff
	@signoff run $(call level_config,$*) --release --out $(call level_signoff,$*) -j $(THREADS) \
	  > $(call level_signoff,$*).log 2>&1; status=$$?; tail -1 $(call level_signoff,$*).log; exit $$status

# One revision's sign-off run on a development build, recorded into runs/signoff.csv
$(SIGNOFF_RUNS): signoff_%:
	@mkdir -p build/signoff
	@signoff run $(call signoff_config,$*) --record --out build/signoff/$(DESIGN)-$* -j $(THREADS) \
	  > build/signoff/$(DESIGN)-$*.log 2>&1; status=$$?; tail -1 build/signoff/$(DESIGN)-$*.log; exit $$status

# The base's final netlist, proved equal to the RTL
final_equiv: $(LAYOUT_DIR)/11_finish.odb
	@$(MAKE) --no-print-directory equiv NETLIST=$(LAYOUT_DIR)/final/$(DESIGN).v EQUIV_DIR=$(BUILD)/equiv_final

# Worst paths of a sign-off run (by default the base's): setup by datapath group at SS, hold at
# FF in both modes, each corner and mode in a session of its own
WORST_PATHS_RUN ?= build/signoff/$(DESIGN)-base
# Where the reports go: the run folder unless named
WORST_PATHS_DIR ?= $(WORST_PATHS_RUN)
.PHONY: worst_paths
worst_paths:
	@mkdir -p $(WORST_PATHS_DIR); for run in "SS func" "FF func" "FF shift"; do \
	  set -- $$run; \
	  WORST_PATHS_RUN=$(WORST_PATHS_RUN) WORST_PATHS_CORNER=$$1 WORST_PATHS_MODE=$$2 \
	    WORST_PATHS_OUT=$(WORST_PATHS_DIR)/worst_paths_$$1_$$2.txt \
	    openroad -no_init -no_splash -exit -threads $(THREADS) flow/worst_paths.tcl \
	    > $(WORST_PATHS_DIR)/worst_paths_$$1_$$2.log 2>&1 || \
	    { grep -h 'FLOW ERROR' $(WORST_PATHS_DIR)/worst_paths_$$1_$$2.log || tail -5 $(WORST_PATHS_DIR)/worst_paths_$$1_$$2.log; exit 1; }; \
	  grep -h '^==' $(WORST_PATHS_DIR)/worst_paths_$$1_$$2.txt; \
	done

# The README's floorplan picture and the congestion picture of the inner corner, drawn by the
# flow and reduced to 64 colours, without the date chunks that would change them on every build
.PHONY: doc_picture
doc_picture: $(BUILD)/final/$(DESIGN).png $(BUILD)/congestion_corner.png
	@mkdir -p doc/images
	convert $(BUILD)/final/$(DESIGN).png -colors 64 -define png:exclude-chunks=date,time PNG8:doc/images/$(DESIGN).png
	convert $(BUILD)/congestion_corner.png -colors 64 -define png:exclude-chunks=date,time PNG8:doc/images/congestion_corner.png

# Worst paths of every level's sign-off run, and their short record
# (build/signoff/worst_paths.rst, which runs/worst_paths.rst is a copy of)
REVISION_LABELS := base=A eco1=B eco2=C
WORST_PATHS_RUNS = $(foreach rev,$(REVISIONS),build/signoff/$(DESIGN)-$(rev)) $(GRADE_SIGNOFF) $(L8_SIGNOFF) \
  $(SPARE_SIGNOFF) $(METAL_ECO_SIGNOFF)
.PHONY: worst_paths_all
worst_paths_all:
	@status=0; for run in $(WORST_PATHS_RUNS); do \
	  echo "worst paths of $$run"; \
	  $(MAKE) --no-print-directory worst_paths WORST_PATHS_RUN=$$run \
	    $$(case $$run in *$(GRADE)) echo MODE_SDC_DIR=$(GRADE_SDC_DIR) LEVEL_SETTINGS=$(GRADE_SETTINGS);; \
	      *$(L8)) echo LEVEL_SETTINGS=$(L8_SETTINGS) LANES=$(L8_LANES);; esac) || status=1; \
	done; \
	[ $$status -eq 0 ] && python3 flow/worst_paths_excerpt.py \
	  $(foreach pair,$(REVISION_LABELS),--run $(word 2,$(subst =, ,$(pair)))=build/signoff/$(DESIGN)-$(word 1,$(subst =, ,$(pair)))) \
	  --run $(GRADE)=$(GRADE_SIGNOFF) --run $(L8)=$(L8_SIGNOFF) --run D=$(SPARE_SIGNOFF) --run E=$(METAL_ECO_SIGNOFF) \
	  --build "the build of commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)" --out build/signoff/worst_paths.rst

# Short excerpt of the release runs' logs: every check's verdict line, the notes that qualify a
# result, the figures and the verdict (build/signoff/signoff_excerpt.txt)
.PHONY: signoff_excerpt
signoff_excerpt:
	@{ echo "Generated by make signoff_excerpt: lines of the sign-off logs of commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)"; \
	  echo "selected with grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF|figures:)|^ +(note|fail|error)'."; \
	  for log in $(RELEASE_LOGS); do \
	    echo; echo "== $$log ($$(head -1 $$log 2>/dev/null))"; \
	    grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF|figures:)|^ +(note|fail|error)' $$log 2>/dev/null || echo "no sign-off log $$log"; \
	  done; } > build/signoff/signoff_excerpt.txt; \
	for log in $(RELEASE_LOGS); do grep -q '^SIGNOFF' $$log 2>/dev/null || exit 1; done; \
	echo "signoff_excerpt: build/signoff/signoff_excerpt.txt"

# Targets against the measured figures of A, B, C, the grade and the derivative (build/signoff/release_table.md), from the
# reports of this build and the outcome of the steps before it
.PHONY: release_table
release_table:
	@python3 flow/release_table.py --build build --design $(DESIGN) \
	  --name "the release run (make signoff) of commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)" \
	  --out build/signoff/release_table.md

clean:
	rm -rf $(BUILD)

FORCE:
