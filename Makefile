# ============================================================================
# Makefile   Build stages for icov
# ============================================================================

NUM_CORES    ?= 8
BUILD_DIR    ?= build/icov
FLOW_VARIANT ?= base

# ----------------------------------------------------------------------------
# Design files
# ----------------------------------------------------------------------------

ifneq ($(wildcard design.json),)
DESIGN_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
DESIGN_FILES ?= $(sort $(wildcard rtl/*.sv))
endif

# ----------------------------------------------------------------------------
# ORFS
# ----------------------------------------------------------------------------

# The platform overwrites DONT_USE_CELLS in its own config.mk, so it is given
# here. DFFHQx4 has no scan twin and would survive the scan swap.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

WORK     = $(abspath $(BUILD_DIR))
RESULTS  = $(WORK)/results/asap7/icov/$(FLOW_VARIANT)

ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	ICOV_ROOT=$(CURDIR) \
	ICOV_RTL_FILES="$(abspath $(DESIGN_FILES))" \
	DONT_USE_CELLS="$(DONT_USE)"

FLOW_SCRIPTS = flow/config.mk $(wildcard flow/*.tcl)
STAMPS       = $(BUILD_DIR)/stamps

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp is rewritten only when the hash of its inputs changes, so a fresh
# checkout with new dates reuses the databases under build/.
define write_stamp
	@mkdir -p $(STAMPS)
	@{ $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# The outline lines are left out of the synthesis stamp, because make size
# rewrites them from the synthesis result.
$(STAMPS)/synth.sha: FORCE
	$(call write_stamp,cat $(DESIGN_FILES) constraints/func.sdc; grep -v -E '^export (DIE_AREA|CORE_AREA|ICOV_NOTCH)|^. .H = ' flow/config.mk)

$(STAMPS)/flow.sha: FORCE
	$(call write_stamp,cat $(FLOW_SCRIPTS) constraints/func.sdc)

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: synth floorplan place size check-floorplan vt-share slack-synth slack-placed picture clean-flow

synth: $(BUILD_DIR)/synth.odb

floorplan: $(BUILD_DIR)/floorplan.odb

place: $(BUILD_DIR)/placed.odb

$(BUILD_DIR)/synth.odb: $(STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(RESULTS)/1_synth.odb $@
	cp $(RESULTS)/1_2_yosys.v $(BUILD_DIR)/synth.v

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.odb $(STAMPS)/flow.sha
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	cp $(RESULTS)/2_floorplan.odb $@

$(BUILD_DIR)/placed.odb: $(BUILD_DIR)/floorplan.odb $(STAMPS)/flow.sha
	$(ORFS) clean_place
	$(ORFS) do-place
	cp $(RESULTS)/3_place.odb $@

# ----------------------------------------------------------------------------
# Outline and checks
# ----------------------------------------------------------------------------

# Derives the outline from the synthesized cell area and rewrites the
# outline lines of flow/config.mk
size: $(BUILD_DIR)/synth.odb
	ICOV_SYNTH_ODB=$< ICOV_CONFIG=flow/config.mk \
	openroad -no_init -no_splash -exit scripts/size_floorplan.tcl

check-floorplan: $(BUILD_DIR)/floorplan.odb $(BUILD_DIR)/placed.odb
	ICOV_FLOORPLAN_ODB=$(BUILD_DIR)/floorplan.odb ICOV_PLACED_ODB=$(BUILD_DIR)/placed.odb \
	ICOV_CONFIG=flow/config.mk \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects \
		$(BUILD_DIR)/synth.odb $(BUILD_DIR)/synth.v \
		$(BUILD_DIR)/floorplan.odb $(BUILD_DIR)/placed.odb

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

SIGNOFF_OUT = build/signoff-ci

.PHONY: test model-test vectors-test bench-test early ci

test: model-test vectors-test bench-test

model-test:
	python3 -m pytest -q -p no:cacheprovider model

# The committed vectors must equal what their generator writes.
vectors-test:
	rm -rf $(BUILD_DIR)/cases
	python3 model/gen_cases.py $(BUILD_DIR)/cases > /dev/null
	diff -r $(BUILD_DIR)/cases tests/cases

bench-test:
	signoff run signoff/icov.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function

early: $(BUILD_DIR)/placed.odb
	signoff run signoff/icov.toml --early $(BUILD_DIR)/placed.odb --out $(SIGNOFF_OUT)/early

ci: test place check-floorplan vt-share early

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

picture: $(BUILD_DIR)/placed.odb
	ICOV_ODB=$< ICOV_RECTS=$(BUILD_DIR)/picture.txt \
	openroad -no_init -no_splash -exit scripts/picture_dump.tcl
	ICOV_RECTS=$(BUILD_DIR)/picture.txt ICOV_PNG=$(BUILD_DIR)/placed.png $(PYTHON_EXE) scripts/picture_draw.py

vt-share: $(BUILD_DIR)/placed.odb
	ICOV_ODB=$< openroad -no_init -no_splash -exit scripts/vt_share.tcl

# Worst setup slack by unit at SS, without wires after synthesis and with
# wires estimated from placement
slack-synth: $(BUILD_DIR)/synth.odb
	ICOV_NETLIST=$(BUILD_DIR)/synth.v sta -no_init -no_splash -threads $(NUM_CORES) -exit scripts/unit_slack.tcl

slack-placed: $(BUILD_DIR)/placed.odb
	ICOV_ODB=$< openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/unit_slack.tcl
