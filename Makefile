# Pollux-THP build

DESIGN := pollux_thp
BUILD_DIR ?= build/$(DESIGN)
NUM_CORES ?= 8
RTL ?= $(sort $(wildcard rtl/*.sv))

# Speed grade settings
# The defaults build the 800 MHz grade. A grade's make passes its own.
FUNC_SDC ?= flow/$(DESIGN)_func.sdc
SYNTH_PERIOD_PS ?= 1250
RTL_DEFINES ?=

export BUILD_DIR NUM_CORES FUNC_SDC SYNTH_PERIOD_PS RTL_DEFINES

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

PYTHON_EXE ?= python3
OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit
LOGS := $(BUILD_DIR)/logs
SETUP := flow/platform.tcl flow/setup.tcl flow/report.tcl

.PHONY: synth floorplan place cts groute route eco final gds timing picture floorplan-picture sources check-floorplan early ci signoff clean

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
place: $(BUILD_DIR)/place.odb
cts: $(BUILD_DIR)/cts.odb
groute: $(BUILD_DIR)/groute.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
final: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds
gds: $(BUILD_DIR)/final.gds

# Redo a stage when the content of its inputs changes, not their dates.
# Each stage depends on a stamp that holds its inputs' checksums and is
# rewritten only when they differ.
STAMPS := $(BUILD_DIR)/stamps
define stamp
	@mkdir -p $(STAMPS)
	@{ md5sum $(filter-out FORCE,$^); $(if $(STAMP_SETTINGS),echo "settings: $(STAMP_SETTINGS)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

.PHONY: FORCE
FORCE:

$(STAMPS)/synth.md5: STAMP_SETTINGS = period $(SYNTH_PERIOD_PS) ps, defines $(RTL_DEFINES)
$(STAMPS)/synth.md5: $(RTL) flow/synth.tcl flow/platform.tcl FORCE
	$(stamp)
$(STAMPS)/floorplan.md5: $(BUILD_DIR)/synth.v flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
    flow/power_grid.tcl flow/scan.tcl $(SETUP) FORCE
	$(stamp)
$(STAMPS)/place.md5: $(BUILD_DIR)/floorplan.odb flow/place.tcl flow/stitch.tcl flow/spares.tcl $(FUNC_SDC) $(SETUP) FORCE
	$(stamp)
$(STAMPS)/cts.md5: $(BUILD_DIR)/place.odb flow/cts.tcl $(FUNC_SDC) $(SETUP) FORCE
	$(stamp)
$(STAMPS)/groute.md5: $(BUILD_DIR)/cts.odb flow/groute.tcl $(FUNC_SDC) $(SETUP) FORCE
	$(stamp)
$(STAMPS)/route.md5: $(BUILD_DIR)/groute.odb flow/route.tcl $(SETUP) FORCE
	$(stamp)
$(STAMPS)/eco.md5: $(BUILD_DIR)/route.odb flow/eco.tcl flow/eco_repair.tcl flow/eco_apply.tcl $(FUNC_SDC) $(SETUP) FORCE
	$(stamp)
$(STAMPS)/final.md5: $(BUILD_DIR)/eco.odb flow/finish.tcl $(SETUP) FORCE
	$(stamp)
$(STAMPS)/gds.md5: $(BUILD_DIR)/final.odb flow/stream.py FORCE
	$(stamp)

# The stage rules, left out where FINAL_BUILT names a database made
# elsewhere (an ECO's), so that the views and checks take it as it is
ifndef FINAL_BUILT

# Synthesis
$(BUILD_DIR)/synth.v: $(STAMPS)/synth.md5
	@mkdir -p $(LOGS)
	@echo "synth: log in $(LOGS)/synth.log"
	TOP=$(DESIGN) RTL="$(RTL)" NETLIST=$@ REPORTS=$(BUILD_DIR)/reports \
	  yosys -q -l $(LOGS)/synth.log -c flow/synth.tcl
	@awk '/=== design hierarchy ===/ {found = 1} found && $$3 == "$(DESIGN)" {print "synth: " $$1 " cells with the macros"; exit}' \
	  $(BUILD_DIR)/reports/synth_stat.txt

# Floorplan, pins, taps, power grid and scan flops
$(BUILD_DIR)/floorplan.odb: $(STAMPS)/floorplan.md5
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log

# Global placement, repair and legalization
$(BUILD_DIR)/place.odb: $(STAMPS)/place.md5
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/place.log

# Clock tree, then setup and hold repair
$(BUILD_DIR)/cts.odb: $(STAMPS)/cts.md5
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log

# Global route and repair on the routed estimate
$(BUILD_DIR)/groute.odb: $(STAMPS)/groute.md5
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/groute.tcl 2>&1 | tee $(LOGS)/groute.log

# Detailed route and antenna check
$(BUILD_DIR)/route.odb: $(STAMPS)/route.md5
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/route.log

# Repair what the extracted wires show, and swap thresholds by slack
# The first pass extracts and plans. A repair runs in a session of its own on
# the database as routed, and a second pass then extracts the repaired one.
$(BUILD_DIR)/eco.odb: $(STAMPS)/eco.md5
	@mkdir -p $(LOGS)
	rm -f $(BUILD_DIR)/eco_plan.txt $(BUILD_DIR)/eco_swaps.txt
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco.log
	if [ "$$(head -n 1 $(BUILD_DIR)/eco_plan.txt)" = repair ]; then \
	  $(OPENROAD) flow/eco_repair.tcl 2>&1 | tee $(LOGS)/eco_repair.log && \
	  ECO_BASE=eco_repaired $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco_repaired.log; \
	fi
	$(OPENROAD) flow/eco_apply.tcl 2>&1 | tee $(LOGS)/eco_apply.log

# Fill and the final database, DEF and netlist
$(BUILD_DIR)/final.odb: $(STAMPS)/final.md5
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/finish.log

# Stream the final DEF with the kit's cell layouts
$(BUILD_DIR)/final.gds: $(STAMPS)/gds.md5
	@mkdir -p $(LOGS)
	$(PYTHON_EXE) flow/stream.py $(DESIGN) $(BUILD_DIR)/final.def $@ 2>&1 | tee $(LOGS)/stream.log

endif

# Hand-off views of the final database
# make -j runs the model sessions side by side.
VIEWS := $(BUILD_DIR)/views
VIEW_MODES := func shift
MODE_SDCS := $(FUNC_SDC) flow/$(DESIGN)_shift.sdc
VIEW_CORNERS := slow fast
VIEW_CASES := $(foreach mode,$(VIEW_MODES),$(addprefix $(mode)_,$(VIEW_CORNERS)))
VIEW_MODELS := $(foreach case,$(VIEW_CASES),$(VIEWS)/$(DESIGN)_$(case)_max.lib $(VIEWS)/$(DESIGN)_$(case)_min.lib)
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.lef .spef .v .gds _func.sdc _shift.sdc) $(VIEW_MODELS)
MODEL_COMPARISONS := $(foreach case,$(VIEW_CASES),$(BUILD_DIR)/reports/model_compare_$(case).rpt)

.PHONY: views
views: $(VIEW_FILES) $(MODEL_COMPARISONS)
	@mkdir -p $(LOGS)
	VIEW=check $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_check.log
	$(PYTHON_EXE) scripts/check_abstract.py $(VIEWS)/$(DESIGN).lef doc/integration.rst 2>&1 | tee $(LOGS)/views_abstract.log

$(STAMPS)/views.md5: $(BUILD_DIR)/final.odb flow/views.tcl $(FUNC_SDC) $(SETUP) FORCE
	$(stamp)

# Abstract and parasitics
$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).spef &: $(STAMPS)/views.md5
	@mkdir -p $(LOGS)
	VIEW=physical $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_physical.log

# Constraints of one mode with the port delays resolved
$(VIEWS)/$(DESIGN)_%.sdc: $(VIEWS)/$(DESIGN).spef $(MODE_SDCS)
	@mkdir -p $(LOGS)
	VIEW=constraints MODE=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_constraints_$*.log

# Max and min timing models of one mode and corner, in a session of their own
$(VIEWS)/$(DESIGN)_%_max.lib $(VIEWS)/$(DESIGN)_%_min.lib: $(VIEWS)/$(DESIGN).spef flow/port_clocks.tcl $(MODE_SDCS)
	@mkdir -p $(LOGS)
	VIEW=model MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) \
	  $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_model_$*.log

# Hold each model to the block's own timing
# The report is written only when every arc is on the pessimistic side.
$(BUILD_DIR)/reports/model_compare_%.rpt: $(VIEWS)/$(DESIGN)_%_max.lib $(VIEWS)/$(DESIGN)_%_min.lib \
    $(VIEWS)/$(DESIGN).lef flow/compare_models.tcl
	@mkdir -p $(LOGS)
	STEP=reference MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) \
	  $(OPENROAD) flow/compare_models.tcl 2>&1 | tee $(LOGS)/model_reference_$*.log
	STEP=compare MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) \
	  $(OPENROAD) flow/compare_models.tcl 2>&1 | tee $(LOGS)/model_compare_$*.log

# Netlist without fillers and taps, written with the final database
$(VIEWS)/$(DESIGN).v: $(BUILD_DIR)/final.odb
	@mkdir -p $(VIEWS)
	cp $(BUILD_DIR)/final.v $@

$(VIEWS)/$(DESIGN).gds: $(BUILD_DIR)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# Time the final database in each mode on extracted wires
timing: $(BUILD_DIR)/final.odb
	@mkdir -p $(LOGS)
	for mode in func shift; do \
	  MODE=$$mode DATABASE=$(BUILD_DIR)/final.odb $(OPENROAD) flow/timing.tcl 2>&1 | tee $(LOGS)/timing_$$mode.log || exit 1; \
	done

# Report the worst paths of each mode by class on extracted wires
PATHS_DATABASE ?= $(BUILD_DIR)/final.odb
PATHS_THROUGH ?=

.PHONY: paths
paths:
	@mkdir -p $(LOGS)
	for mode in func shift; do \
	  MODE=$$mode DATABASE=$(PATHS_DATABASE) THROUGH=$(PATHS_THROUGH) $(OPENROAD) flow/paths.tcl 2>&1 \
	    | tee $(LOGS)/paths_$(basename $(notdir $(PATHS_DATABASE)))_$$mode.log || exit 1; \
	done

# Worst setup and hold slack by class of path, for the run records
.PHONY: path-classes
path-classes:
	DATABASE=$(PATHS_DATABASE) LOG_NAME=path_classes scripts/run_openroad.sh path_classes scripts/path_classes.tcl

# Pictures of the final layout, one colour per unit (generated, committed)
PICTURES ?= doc/final_layout.png doc/layout_small.png
picture: $(BUILD_DIR)/final.odb
	$(OPENROAD) -python flow/picture.py $< $(PICTURES)

# Floorplan picture of the placed database, one colour per unit (generated, committed)
floorplan-picture: $(BUILD_DIR)/place.odb
	DATABASE=$< OUTPUT=$(BUILD_DIR)/cells.txt $(OPENROAD) flow/dump_cells.tcl
	$(PYTHON) flow/floorplan_picture.py $(BUILD_DIR)/cells.txt doc/layout.png

# Feed points of the IR check, on M9 at the bump pitch (generated, committed)
sources: $(BUILD_DIR)/floorplan.odb
	DATABASE=$< OUTPUT=signoff/$(DESIGN).sources.toml $(OPENROAD) flow/bumps.tcl

# Hold the placed design to the floorplan rules
check-floorplan: $(BUILD_DIR)/place.odb
	$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# Hold the placed design's constraints and taps to the limits
early: $(BUILD_DIR)/place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/place.odb --out $(BUILD_DIR)/signoff_early

# Landing checks, the test command of the README
PYTHON ?= python3
ci:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/generate_cases.py --check
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out $(BUILD_DIR)/signoff_function
	$(MAKE) metal1-bench
	$(MAKE) gds-xor-faults
	$(MAKE) 1ghz-ci
	$(MAKE) lane-clock LANE_CLOCK_NETLIST=
	$(MAKE) mutant-checks
	$(MAKE) place check-floorplan early
	$(MAKE) spare-check spare-faults OWN_DATABASE=$(BUILD_DIR)/place.odb

# Whole sign-off: the layout to GDS and the views, the command, then the project's own checks
# The 1 GHz grade builds beside release 1.1 from the start and is signed off
# once release 1.1's final database, which its frozen check reads, exists.
# Metal revision 1 is built on that database and signed off the same way,
# beside release 1.1's checks. The record runs take a lock, because all of
# them write runs/signoff.csv.
# The own checks and the scan simulation run in a second make, which finds
# the final netlist and database that the first part built. RECORD=1 writes
# the run's figures to runs/signoff.csv.
SIGNOFF_DIR ?= $(BUILD_DIR)/signoff

signoff:
	@mkdir -p $(GRADE_DIR)
	@status=0; \
	exec 9> $(BUILD_DIR)/base.lock; flock 9; \
	echo "signoff: the 1 GHz grade builds beside, log in $(GRADE_DIR)/signoff_make.log"; \
	( exec 9>&-; $(MAKE) --no-print-directory 1ghz-final 1ghz-views && \
	  flock $(BUILD_DIR)/base.lock test -e $(BUILD_DIR)/final.odb && \
	  $(MAKE) --no-print-directory 1ghz-signoff ) > $(GRADE_DIR)/signoff_make.log 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory final views || status=1; \
	flock -u 9; \
	if [ $$status -eq 0 ]; then \
	  echo "signoff: metal revision 1 builds beside, log in $(BUILD_DIR)/metal1_signoff.log"; \
	  $(MAKE) --no-print-directory metal1-signoff > $(BUILD_DIR)/metal1_signoff.log 2>&1 & stepping=$$!; \
	  flock $(BUILD_DIR)/record.lock signoff run signoff/$(DESIGN).toml -D build=$(BUILD_DIR) -j $(NUM_CORES) \
	    --out $(SIGNOFF_DIR) $(if $(RECORD),--record) 2>&1 | tee $(BUILD_DIR)/signoff.log || status=1; \
	  $(MAKE) --no-print-directory own-checks scan-sim || status=1; \
	  wait $$stepping || { status=1; echo "signoff: metal revision 1 failed"; }; \
	  tail -n 60 $(BUILD_DIR)/metal1_signoff.log; \
	fi; \
	wait $$grade || { status=1; echo "signoff: the 1 GHz grade failed"; }; \
	tail -n 60 $(GRADE_DIR)/signoff_make.log; \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL"; exit 1; fi; \
	echo "signoff: done, verdicts in $(BUILD_DIR)/signoff.log, $(METAL1_DIR)/signoff.log and $(GRADE_DIR)/signoff.log"

# The release bars on the same build, after make RECORD=1 signoff
# The command compares the figures with the record, so it runs on its own.
# The three configurations run one after another: side by side, the three
# sign-off processes and their jobs ran out of the machine's 48 GB (run 20).
.PHONY: release-check
release-check:
	@mkdir -p $(LOGS)
	@status=0; \
	signoff run signoff/$(DESIGN).toml -D build=$(BUILD_DIR) -j $(NUM_CORES) --out $(BUILD_DIR)/signoff_release \
	  --release 2>&1 | tee $(LOGS)/signoff_release.log || status=1; \
	$(MAKE) --no-print-directory metal1-release-check > $(LOGS)/metal1_release_check.log 2>&1 || status=1; \
	tail -n 40 $(LOGS)/metal1_release_check.log; \
	$(MAKE) --no-print-directory 1ghz-release-check > $(LOGS)/1ghz_release_check.log 2>&1 || status=1; \
	tail -n 40 $(LOGS)/1ghz_release_check.log; \
	if [ $$status -ne 0 ]; then echo "release-check: FAIL"; exit 1; fi; \
	echo "release-check: PASS, the release bars of all three configurations"

clean:
	rm -rf $(BUILD_DIR)

# Scan shift simulation of the latest netlist
# The chain lengths come from the stitch reports of the build that placed
# the netlist, which for a metal stepping is BASE_DIR.
SCAN_NETLIST ?= $(if $(wildcard $(BUILD_DIR)/final.v),$(BUILD_DIR)/final.v,$(BUILD_DIR)/place.v)
SCAN_REPORTS ?= $(if $(BASE_DIR),$(BASE_DIR)/reports)

.PHONY: scan-sim
scan-sim: $(filter %/place.v,$(SCAN_NETLIST))
	@mkdir -p $(LOGS)
	$(PYTHON) tests/scan/run_scan_sim.py --netlist $(SCAN_NETLIST) --work $(BUILD_DIR)/scan_sim \
	  $(if $(SCAN_REPORTS),--stitch-reports $(SCAN_REPORTS)) 2>&1 | tee $(LOGS)/scan_sim.log

$(STAMPS)/place_netlist.md5: $(BUILD_DIR)/place.odb FORCE
	$(stamp)

$(BUILD_DIR)/place.v: $(STAMPS)/place_netlist.md5
	@mkdir -p $(LOGS)
	echo 'read_db $(BUILD_DIR)/place.odb; write_verilog $@' > $(BUILD_DIR)/write_place_netlist.tcl
	$(OPENROAD) $(BUILD_DIR)/write_place_netlist.tcl 2>&1 | tee $(LOGS)/place_netlist.log

# Project's own sign-off checks
# Each reads what the build has made and builds nothing. The netlist and
# databases move to the final layout once it exists. A metal stepping's
# checks read its patched copy of the sources in SOURCE_DIR, and take what
# only the base layout has from BASE_DIR, the build folder of that layout.
OWN_DIR ?= $(BUILD_DIR)/own_checks
SOURCE_DIR ?=
BASE_DIR ?=
VT_NETLIST ?= $(firstword $(wildcard $(BUILD_DIR)/final.v) $(BUILD_DIR)/synth.v)
OWN_DATABASE ?= $(firstword $(wildcard $(BUILD_DIR)/final.odb) $(BUILD_DIR)/place.odb)
CLOCK_DATABASE ?= $(firstword $(wildcard $(BUILD_DIR)/final.odb) $(BUILD_DIR)/cts.odb)
OWN_CHECKS := reset-check vt-mix loop-slack clock-tree idle-power lane-clock spare-check mutant-checks

export OWN_DIR SOURCE_DIR

.PHONY: own-checks $(OWN_CHECKS)

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

reset-check:
	@mkdir -p $(OWN_DIR)
	OUT_DIR=$(OWN_DIR)/reset_check scripts/reset_check.sh 2>&1 | tee $(OWN_DIR)/reset_check.log

vt-mix:
	@mkdir -p $(OWN_DIR)
	$(PYTHON) scripts/vt_mix.py $(VT_NETLIST) 2>&1 | tee $(OWN_DIR)/vt_mix.log

loop-slack:
	DATABASE=$(OWN_DATABASE) scripts/run_openroad.sh loop_slack scripts/loop_slack.tcl

clock-tree:
	@status=0; \
	for mode in func shift; do \
	  DATABASE=$(CLOCK_DATABASE) MODE=$$mode LOG_NAME=clock_tree_$$mode \
	    scripts/run_openroad.sh clock_tree scripts/clock_tree.tcl || status=1; \
	done; \
	exit $$status

idle-power:
	@mkdir -p $(OWN_DIR)
	DATABASE=$(OWN_DATABASE) $(PYTHON) scripts/idle_power.py 2>&1 | tee $(OWN_DIR)/idle_power.log

# Spare islands and the metal revision, held to the plan and to the placed database
# SPARE_USED lists the spares that a metal stepping has connected.
SPARE_REFERENCE ?= $(or $(BASE_DIR),$(BUILD_DIR))/place.odb
SPARE_USED ?=

.PHONY: spare-check spare-faults metal1-spare-faults
spare-check:
	DATABASE=$(OWN_DATABASE) REFERENCE=$(SPARE_REFERENCE) SPARE_USED=$(SPARE_USED) \
	  scripts/run_openroad.sh spare_check scripts/spare_check.tcl

# The spare check on planted faults, each of which it must catch
spare-faults: $(BUILD_DIR)/place.odb
	@mkdir -p $(OWN_DIR)
	DATABASE=$(BUILD_DIR)/place.odb WORK=$(BUILD_DIR)/spare_faults scripts/spare_faults.sh 2>&1 | tee $(OWN_DIR)/spare_faults.log

# The same on faults planted in metal revision 1's database
# DATABASE names another ECO-style database to plant them in.
metal1-spare-faults: DATABASE ?= $(METAL1_DIR)/final.odb
metal1-spare-faults:
	@mkdir -p $(METAL1_DIR)/own_checks
	BUILD_DIR=$(METAL1_DIR) DATABASE=$(DATABASE) REFERENCE=$(BUILD_DIR)/place.odb SOURCE_DIR=$(METAL1_SOURCE) SPARE_USED=eco/metal1_spares.txt \
	  FAULTS="unlisted tied revision" FAULT_SCRIPT=tests/cases/metal1_spare_faults.tcl WORK=$(METAL1_DIR)/spare_faults \
	  scripts/spare_faults.sh 2>&1 | tee $(METAL1_DIR)/own_checks/spare_faults.log

# Lane clocks in link sleep, on the final netlist once it exists, else on the RTL
LANE_CLOCK_NETLIST ?= $(wildcard $(BUILD_DIR)/final.v)

.PHONY: lane-clock
lane-clock:
	@mkdir -p $(OWN_DIR)
	$(PYTHON) scripts/lane_clock_check.py $(if $(LANE_CLOCK_NETLIST),--netlist $(LANE_CLOCK_NETLIST)) \
	  --work $(BUILD_DIR)/lane_clock 2>&1 | tee $(OWN_DIR)/lane_clock.log

# Power by group at SS and TT on the idle-power check's activity
.PHONY: power-figures
power-figures:
	@mkdir -p $(OWN_DIR)
	for process in SS TT; do \
	  PROCESS=$$process IDLE_DIR=$(OWN_DIR)/idle_power DATABASE=$(OWN_DATABASE) OUT_DIR=$(OWN_DIR)/power_figures \
	    $(OPENROAD) scripts/power_figures.tcl 2>&1 | tee $(OWN_DIR)/power_figures_$$process.log || exit 1; \
	done

# Mutants that the port-level bench leaves, killed or proved equivalent
.PHONY: mutant-checks
mutant-checks:
	@mkdir -p $(BUILD_DIR)
	$(PYTHON) tests/mutants/mutant_checks.py --work $(BUILD_DIR)/mutant_checks 2>&1 | tee $(BUILD_DIR)/mutant_checks.log

# Metal revision 1, an ECO on the final database
include eco/metal1.mk

# The 1 GHz speed grade
include grade/1ghz.mk
