# Pollux-THP build

DESIGN := pollux_thp
BUILD_DIR ?= build/$(DESIGN)
NUM_CORES ?= 8
RTL ?= $(sort $(wildcard rtl/*.sv))

export BUILD_DIR NUM_CORES

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit
LOGS := $(BUILD_DIR)/logs
SETUP := flow/platform.tcl flow/setup.tcl flow/report.tcl

.PHONY: synth floorplan place cts check-floorplan early ci clean

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
place: $(BUILD_DIR)/place.odb
cts: $(BUILD_DIR)/cts.odb

# Redo a stage when the content of its inputs changes, not their dates.
# Each stage depends on a stamp that holds its inputs' checksums and is
# rewritten only when they differ.
STAMPS := $(BUILD_DIR)/stamps
define stamp
	@mkdir -p $(STAMPS)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

.PHONY: FORCE
FORCE:

$(STAMPS)/synth.md5: $(RTL) flow/synth.tcl flow/platform.tcl FORCE
	$(stamp)
$(STAMPS)/floorplan.md5: $(BUILD_DIR)/synth.v flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
    flow/power_grid.tcl flow/scan.tcl $(SETUP) FORCE
	$(stamp)
$(STAMPS)/place.md5: $(BUILD_DIR)/floorplan.odb flow/place.tcl flow/$(DESIGN)_func.sdc $(SETUP) FORCE
	$(stamp)
$(STAMPS)/cts.md5: $(BUILD_DIR)/place.odb flow/cts.tcl flow/$(DESIGN)_func.sdc $(SETUP) FORCE
	$(stamp)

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
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants --out $(BUILD_DIR)/signoff_function
	$(MAKE) place check-floorplan early

clean:
	rm -rf $(BUILD_DIR)
