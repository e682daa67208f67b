# Metal revision 1 of release 1.1
# The ECO takes release 1.1's final database as make builds it above and
# changes wires and vias alone. Its sources are a copy of the frozen ones
# with the patches of eco/ applied.

METAL1_DIR ?= $(BUILD_DIR)/metal1
METAL1_SOURCE := $(METAL1_DIR)/source
METAL1_PATCHES := eco/metal1_rtl.patch eco/metal1_model.patch eco/metal1_bench.patch
METAL1_STAMPS := $(METAL1_DIR)/stamps
METAL1_LOGS := $(METAL1_DIR)/logs
METAL1_MAKE := $(MAKE) --no-print-directory BUILD_DIR=$(METAL1_DIR) FINAL_BUILT=1 OWN_DIR=$(METAL1_DIR)/own_checks
METAL1_CHECK_VARIABLES ?= SOURCE_DIR=$(METAL1_SOURCE) BASE_DIR=$(BUILD_DIR) SPARE_USED=eco/metal1_spares.txt

.PHONY: metal1-source metal1-synth metal1 metal1-views metal1-signoff metal1-release-check

# Patched copy of the RTL, model and tests
metal1-source: $(METAL1_SOURCE)/design.json

$(METAL1_STAMPS)/source.md5: design.json $(RTL) $(METAL1_PATCHES) scripts/metal1_source.py \
    $(wildcard model/*.py) $(wildcard tests/tb/*.sv) FORCE
	@mkdir -p $(METAL1_STAMPS)
	$(stamp)

$(METAL1_SOURCE)/design.json: $(METAL1_STAMPS)/source.md5
	$(PYTHON) scripts/metal1_source.py --out $(METAL1_SOURCE) $(METAL1_PATCHES)

# Synthesis of the patched RTL, the reference of the equivalence check
metal1-synth: $(METAL1_DIR)/synth.v

$(METAL1_STAMPS)/synth.md5: $(METAL1_SOURCE)/design.json flow/synth.tcl flow/platform.tcl FORCE
	@mkdir -p $(METAL1_STAMPS)
	$(stamp)

$(METAL1_DIR)/synth.v: $(METAL1_STAMPS)/synth.md5
	@mkdir -p $(METAL1_LOGS)
	TOP=$(DESIGN) RTL="$(sort $(wildcard $(METAL1_SOURCE)/rtl/*.sv))" NETLIST=$@ REPORTS=$(METAL1_DIR)/reports \
	  yosys -q -l $(METAL1_LOGS)/synth.log -c flow/synth.tcl

# The ECO on release 1.1's final database
metal1: $(METAL1_DIR)/final.odb $(METAL1_DIR)/final.gds

$(METAL1_STAMPS)/eco.md5: $(BUILD_DIR)/final.odb flow/metal1_eco.tcl $(SETUP) FORCE
	@mkdir -p $(METAL1_STAMPS)
	$(stamp)

$(METAL1_DIR)/final.odb: $(METAL1_STAMPS)/eco.md5
	@mkdir -p $(METAL1_LOGS)
	BASE_DIR=$(BUILD_DIR) BUILD_DIR=$(METAL1_DIR) $(OPENROAD) flow/metal1_eco.tcl 2>&1 | tee $(METAL1_LOGS)/metal1_eco.log
	$(PYTHON) scripts/metal1_nets.py $(BUILD_DIR)/final.def $(METAL1_DIR)/final.def \
	  --list $(METAL1_DIR)/reports/metal1_rerouted.txt 2>&1 | tee $(METAL1_LOGS)/metal1_nets.log

# Picture of the nets that the ECO routed again (generated, committed)
# The ECO lists the nets that it touched. The DEF comparison above also
# finds 17 clock nets whose via-only pin paths the DEF writer marks
# differently, though their wires in the database are the ECO's start's.
.PHONY: metal1-picture
metal1-picture: $(METAL1_DIR)/final.odb
	$(OPENROAD) -python flow/metal1_picture.py $< $(METAL1_DIR)/reports/metal1_nets.txt \
	  $(METAL1_DIR)/reports/metal1_spares.txt doc/metal1_nets.png

$(METAL1_STAMPS)/gds.md5: $(METAL1_DIR)/final.odb flow/stream.py FORCE
	@mkdir -p $(METAL1_STAMPS)
	$(stamp)

$(METAL1_DIR)/final.gds: $(METAL1_STAMPS)/gds.md5
	@mkdir -p $(METAL1_LOGS)
	$(PYTHON_EXE) flow/stream.py $(DESIGN) $(METAL1_DIR)/final.def $@ 2>&1 | tee $(METAL1_LOGS)/stream.log

# GDS XOR of release 1.1 and the stepping
# The stepping goes to the mask shop as GDS: every layer outside M1 to M5
# and V1 to V4 must be equal. The nets that the DEF comparison lists beside
# the ECO's own (clock nets whose via-only pin paths the DEF marks
# differently) are compared shape by shape as well.
METAL1_XOR := $(METAL1_DIR)/gds_xor

.PHONY: metal1-gds-xor metal1-gds-xor-faults gds-xor-faults
metal1-gds-xor: $(BUILD_DIR)/final.gds $(METAL1_DIR)/final.gds
	@mkdir -p $(METAL1_LOGS) $(METAL1_XOR)
	$(PYTHON_EXE) scripts/gds_xor.py $(BUILD_DIR)/final.gds $(METAL1_DIR)/final.gds --top $(DESIGN) \
	  --threads $(NUM_CORES) --report $(METAL1_XOR)/gds_xor.txt \
	  --nets $(METAL1_DIR)/reports/metal1_rerouted.txt --except $(METAL1_DIR)/reports/metal1_nets.txt \
	  --def-before $(BUILD_DIR)/final.def --def-after $(METAL1_DIR)/final.def 2>&1 | tee $(METAL1_LOGS)/gds_xor.log

# The XOR check on bad copies of release 1.1's GDS (a shape on M3, on M6
# and on a base layer)
metal1-gds-xor-faults: $(BUILD_DIR)/final.gds
	@mkdir -p $(METAL1_LOGS)
	$(PYTHON_EXE) tests/cases/gds_xor_faults.py --base $(BUILD_DIR)/final.gds --work $(METAL1_XOR)/faults \
	  --threads $(NUM_CORES) 2>&1 | tee $(METAL1_LOGS)/gds_xor_faults.log

# The same on a small layout that the test writes, for CI, then again with
# that layout given as --base, the way make signoff runs it
gds-xor-faults:
	@mkdir -p $(LOGS)
	$(PYTHON_EXE) tests/cases/gds_xor_faults.py --work $(BUILD_DIR)/gds_xor_faults 2>&1 | tee $(LOGS)/gds_xor_faults.log
	$(PYTHON_EXE) tests/cases/gds_xor_faults.py --base $(BUILD_DIR)/gds_xor_faults/base.gds \
	  --work $(BUILD_DIR)/gds_xor_faults/as_base 2>&1 | tee $(LOGS)/gds_xor_faults_as_base.log

# Hand-off views of the stepping
metal1-views: metal1 metal1-synth
	$(METAL1_MAKE) views

# Sign-off of the stepping: the command, then the project's own checks
metal1-signoff: metal1-views metal1-synth metal1-source
	@status=0; \
	flock $(BUILD_DIR)/record.lock signoff run signoff/pollux_thp_metal1.toml -D build=$(METAL1_DIR) -D base=$(BUILD_DIR) \
	  -j $(NUM_CORES) --out $(METAL1_DIR)/signoff $(if $(RECORD),--record) 2>&1 | tee $(METAL1_DIR)/signoff.log || status=1; \
	$(METAL1_MAKE) $(METAL1_CHECK_VARIABLES) own-checks scan-sim || status=1; \
	$(MAKE) --no-print-directory metal1-spare-faults || status=1; \
	$(MAKE) --no-print-directory metal1-gds-xor metal1-gds-xor-faults || status=1; \
	if [ $$status -ne 0 ]; then echo "metal1-signoff: FAIL"; exit 1; fi; \
	echo "metal1-signoff: done, verdict in $(METAL1_DIR)/signoff.log"

# The release bars of the stepping, after make RECORD=1 signoff
metal1-release-check:
	@mkdir -p $(METAL1_LOGS)
	signoff run signoff/pollux_thp_metal1.toml -D build=$(METAL1_DIR) -D base=$(BUILD_DIR) -j $(NUM_CORES) \
	  --out $(METAL1_DIR)/signoff_release --release 2>&1 | tee $(METAL1_LOGS)/signoff_release.log

# The stepping's testbench on the patched RTL, as CI runs it
.PHONY: metal1-bench
metal1-bench: metal1-source
	$(PYTHON) $(METAL1_SOURCE)/model/test_model.py
	signoff run signoff/pollux_thp_metal1.toml -D build=$(METAL1_DIR) -D base=$(BUILD_DIR) \
	  --only lock,design,bench --out $(METAL1_DIR)/signoff_function

# What the stepping's views change against release 1.1's
.PHONY: metal1-compare-views
metal1-compare-views:
	@mkdir -p $(METAL1_LOGS)
	@(status=0; \
	for view in $(DESIGN).lef $(DESIGN)_func.sdc $(DESIGN)_shift.sdc; do \
	  if cmp -s $(BUILD_DIR)/views/$$view $(METAL1_DIR)/views/$$view; then echo "metal1-compare-views: $$view unchanged"; \
	  else echo "metal1-compare-views: $$view changed"; fi; \
	done; \
	for model in $(notdir $(VIEW_MODELS)); do \
	  echo "metal1-compare-views: $$model"; \
	  $(PYTHON) scripts/compare_views.py $(BUILD_DIR)/views/$$model $(METAL1_DIR)/views/$$model --report 3 || status=1; \
	done; \
	exit $$status) 2>&1 | tee $(METAL1_LOGS)/metal1_compare_views.log
