# 1 GHz speed grade of release 1.1
# The grade runs the whole flow in a build folder of its own, with its own
# functional constraints, synthesis period and design description, at a
# thread count of its own so that it repeats exactly beside release 1.1.

GRADE_DIR ?= $(BUILD_DIR)/1ghz
GRADE_CORES ?= 6
GRADE_DEFINES ?=
GRADE_MAKE := $(MAKE) --no-print-directory BUILD_DIR=$(GRADE_DIR) NUM_CORES=$(GRADE_CORES) \
  FUNC_SDC=flow/$(DESIGN)_1ghz_func.sdc SYNTH_PERIOD_PS=1000 RTL_DEFINES="$(GRADE_DEFINES)" \
  DESIGN_JSON=design_1ghz.json OWN_DIR=$(GRADE_DIR)/own_checks \
  PICTURES="doc/final_layout_1ghz.png doc/layout_small_1ghz.png"
GRADE_SIGNOFF := signoff run signoff/$(DESIGN)_1ghz.toml -D build=$(GRADE_DIR) -D base=$(BUILD_DIR)

export DESIGN_JSON

.PHONY: 1ghz 1ghz-signoff 1ghz-release-check 1ghz-bench 1ghz-early 1ghz-ci

# Any target of the main flow in the grade's folder, such as 1ghz-place or 1ghz-views
1ghz: 1ghz-final

1ghz-%:
	$(GRADE_MAKE) $*

# Sign-off of the grade: the command, then the project's own checks
# The frozen check reads release 1.1's final database, which the main
# target builds first.
1ghz-signoff: 1ghz-final 1ghz-views
	@status=0; \
	flock $(BUILD_DIR)/record.lock $(GRADE_SIGNOFF) -j $(GRADE_CORES) --out $(GRADE_DIR)/signoff \
	  $(if $(RECORD),--record) 2>&1 | tee $(GRADE_DIR)/signoff.log || status=1; \
	$(GRADE_MAKE) own-checks scan-sim || status=1; \
	if [ $$status -ne 0 ]; then echo "1ghz-signoff: FAIL"; exit 1; fi; \
	echo "1ghz-signoff: done, verdict in $(GRADE_DIR)/signoff.log"

# The release bars of the grade, after make RECORD=1 signoff
1ghz-release-check:
	@mkdir -p $(GRADE_DIR)/logs
	$(GRADE_SIGNOFF) -j $(GRADE_CORES) --out $(GRADE_DIR)/signoff_release --release 2>&1 \
	  | tee $(GRADE_DIR)/logs/signoff_release.log

# The grade's testbench at 1.0 ns, as CI runs it
1ghz-bench:
	$(GRADE_SIGNOFF) --only lock,design,bench --out $(GRADE_DIR)/signoff_function

# The grade's placed constraints and taps
1ghz-early: 1ghz-place
	$(GRADE_SIGNOFF) --early $(GRADE_DIR)/place.odb --out $(GRADE_DIR)/signoff_early

# The grade's bench and early sign-off, as CI runs them
# The early run reads the floorplan, which already holds the taps, the scan
# flops and the scan ports, so that CI stays near 20 minutes.
1ghz-ci: 1ghz-bench 1ghz-floorplan
	$(GRADE_SIGNOFF) --early $(GRADE_DIR)/floorplan.odb --out $(GRADE_DIR)/signoff_early_floorplan

# What the grade's views change against release 1.1's
.PHONY: 1ghz-compare-views
1ghz-compare-views:
	@mkdir -p $(GRADE_DIR)/logs
	@(status=0; \
	for view in $(DESIGN).lef $(DESIGN)_func.sdc $(DESIGN)_shift.sdc; do \
	  if cmp -s $(BUILD_DIR)/views/$$view $(GRADE_DIR)/views/$$view; then echo "1ghz-compare-views: $$view unchanged"; \
	  else echo "1ghz-compare-views: $$view changed"; fi; \
	done; \
	for model in $(notdir $(VIEW_MODELS)); do \
	  echo "1ghz-compare-views: $$model"; \
	  $(PYTHON) scripts/compare_views.py $(BUILD_DIR)/views/$$model $(GRADE_DIR)/views/$$model --report 3 --signed || status=1; \
	done; \
	exit $$status) 2>&1 | tee $(GRADE_DIR)/logs/1ghz_compare_views.log
