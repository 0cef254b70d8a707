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

# ORFS runs the steps of a stage as several goals of one make, which a
# parent make -j would start side by side, so it is held to one job.
ORFS = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	ICOV_ROOT=$(CURDIR) \
	ICOV_RTL_FILES="$(abspath $(DESIGN_FILES))" \
	DONT_USE_CELLS="$(DONT_USE)"

STAMPS = $(BUILD_DIR)/stamps

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp is rewritten only when the hash of its inputs changes, so a fresh
# checkout with new dates reuses the databases under build/. Each stage hashes
# its own section of flow/config.mk and its own hooks.
define write_stamp
	@mkdir -p $(STAMPS)
	@{ $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# A section runs from its ruled title to the next ruled title.
config_section = awk -v title='$(1)' 'ruler && /^\# / { keep = ($$0 == "\# " title) } { ruler = /^\# ---/ } keep' flow/config.mk

# The outline lines are left out of the synthesis stamp, because make size
# rewrites them from the synthesis result.
$(STAMPS)/synth.sha: FORCE
	$(call write_stamp,cat $(DESIGN_FILES) constraints/func.sdc flow/synth_canonicalize.tcl; $(call config_section,Sources and constraints); $(call config_section,Libraries and corners); $(call config_section,Synthesis))

$(STAMPS)/floorplan.sha: FORCE
	$(call write_stamp,$(call config_section,Floorplan); cat flow/outline.tcl flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/channels.tcl)

$(STAMPS)/place.sha: FORCE
	$(call write_stamp,$(call config_section,Placement); cat flow/supply_connect.tcl)

$(STAMPS)/cts.sha: FORCE
	$(call write_stamp,$(call config_section,Scan chains and clock tree); cat flow/cts_pre.tcl flow/cts_post.tcl flow/gate_clone.tcl flow/scan_stitch.tcl flow/port_buffers.tcl flow/port_skew.tcl)

$(STAMPS)/route.sha: FORCE
	$(call write_stamp,$(call config_section,Routing); cat flow/grt_pre.tcl flow/detail_route.tcl)

$(STAMPS)/finish.sha: FORCE
	$(call write_stamp,$(call config_section,Reports); cat flow/layer_rc.tcl)

$(STAMPS)/eco.sha: FORCE
	$(call write_stamp,$(call config_section,Routed ECO); cat flow/eco.tcl)

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: synth floorplan place cts route finish eco size check-port-reset check-floorplan check-names check-names-fault vt-share slack-synth slack-placed picture picture-final clean-flow

synth: $(BUILD_DIR)/synth.odb

floorplan: $(BUILD_DIR)/floorplan.odb

place: $(BUILD_DIR)/placed.odb

cts: $(BUILD_DIR)/cts.odb

route: $(BUILD_DIR)/routed.odb

finish: $(BUILD_DIR)/final.odb

eco: $(BUILD_DIR)/eco.odb

$(BUILD_DIR)/synth.odb: $(STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(RESULTS)/1_synth.odb $@
	cp $(RESULTS)/1_2_yosys.v $(BUILD_DIR)/synth.v

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.odb $(STAMPS)/floorplan.sha
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	cp $(RESULTS)/2_floorplan.odb $@

$(BUILD_DIR)/placed.odb: $(BUILD_DIR)/floorplan.odb $(STAMPS)/place.sha
	$(ORFS) clean_place
	$(ORFS) do-place
	cp $(RESULTS)/3_place.odb $@

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/placed.odb $(STAMPS)/cts.sha
	$(ORFS) clean_cts
	$(ORFS) do-cts
	cp $(RESULTS)/4_cts.odb $@

# The flow's route stage, with flow/detail_route.tcl in place of the flow's
# own detailed-routing step.
$(BUILD_DIR)/routed.odb: $(BUILD_DIR)/cts.odb $(STAMPS)/route.sha
	$(ORFS) clean_route
	$(ORFS) do-grt
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/detail_route.tcl RUN_LOG_NAME_STEM=5_2_route run
	test -f $(RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $@

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/routed.odb $(STAMPS)/finish.sha
	$(ORFS) clean_finish
	$(ORFS) do-finish
	$(ORFS) do-gds
	cp $(RESULTS)/6_final.odb $@

# The ECO starts from the finished block and its extraction, in a flow
# variant of its own, and is finished and streamed there again. The flow's
# run target hides the tool's exit code, so the result file is checked.
ECO_VARIANT = $(FLOW_VARIANT)_eco
ECO_RESULTS = $(WORK)/results/asap7/icov/$(ECO_VARIANT)

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/final.odb $(STAMPS)/eco.sha
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) clean_route clean_finish
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb  $(ECO_RESULTS)/5_eco_start.odb
	cp $(RESULTS)/6_final.sdc  $(ECO_RESULTS)/5_eco_start.sdc
	cp $(RESULTS)/6_final.spef $(ECO_RESULTS)/5_eco_start.spef
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco run
	test -f $(ECO_RESULTS)/5_route.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-finish
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds
	cp $(ECO_RESULTS)/6_final.odb $@

# ----------------------------------------------------------------------------
# Outline and checks
# ----------------------------------------------------------------------------

# Derives the outline from the synthesized cell area and rewrites the
# outline lines of flow/config.mk
size: $(BUILD_DIR)/synth.odb
	ICOV_SYNTH_ODB=$< ICOV_CONFIG=flow/config.mk \
	openroad -no_init -no_splash -exit scripts/size_floorplan.tcl

# The slow-corner Liberty files of the flow, as ORFS lists them
SLOW_LIBS = $(shell $(ORFS) -s print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')

check-port-reset: $(BUILD_DIR)/synth.odb
	ICOV_LIBS="$(SLOW_LIBS)" ICOV_NETLIST=$(BUILD_DIR)/synth.v \
	sta -no_init -no_splash -exit scripts/port_reset_paths.tcl

# The placed database judged, and the stage it was left at: detailed, or
# global for CI's own placement
PLACED_ODB   ?= $(BUILD_DIR)/placed.odb
PLACED_STAGE ?= detailed

check-floorplan: $(BUILD_DIR)/floorplan.odb $(PLACED_ODB)
	ICOV_FLOORPLAN_ODB=$(BUILD_DIR)/floorplan.odb ICOV_PLACED_ODB=$(PLACED_ODB) \
	ICOV_PLACED_STAGE=$(PLACED_STAGE) ICOV_CONFIG=flow/config.mk \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# No net may take an instance's name, since Verilog gives both one namespace
NAMES_ODB ?= $(FINAL_ODB)

check-names:
	ICOV_ODB=$(NAMES_ODB) openroad -no_init -no_splash -exit scripts/name_clash.tcl

check-names-fault:
	@mkdir -p $(BUILD_DIR)
	! ICOV_ODB=$(NAMES_ODB) ICOV_FAULT=1 openroad -no_init -no_splash -exit scripts/name_clash.tcl > $(BUILD_DIR)/name-clash-fault.log 2>&1
	grep -E "^error: [1-9][0-9]* nets share an instance's name" $(BUILD_DIR)/name-clash-fault.log
	@echo "NAME CLASH CAUGHT"

clean-flow:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects \
		$(BUILD_DIR)/synth.odb $(BUILD_DIR)/synth.v \
		$(BUILD_DIR)/floorplan.odb $(BUILD_DIR)/placed.odb $(BUILD_DIR)/global_placed.odb

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

SIGNOFF_OUT = build/signoff-ci

# Cores for signoff's own runs; empty gives it every core
BENCH_CORES ?=
EARLY_CORES ?=

.PHONY: test model-test vectors-test bench-test bench-lanes early

test: model-test vectors-test bench-test bench-lanes

model-test:
	python3 -m pytest -q -p no:cacheprovider model

# The committed vectors must equal what their generator writes.
vectors-test:
	rm -rf $(BUILD_DIR)/cases
	python3 model/gen_cases.py $(BUILD_DIR)/cases > /dev/null
	diff -r $(BUILD_DIR)/cases tests/cases

bench-test:
	signoff run signoff/icov.toml --only lock,design,bench,coverage,mutants \
		$(if $(BENCH_CORES),-j $(BENCH_CORES)) --out $(SIGNOFF_OUT)/function

# The bench at 16 lanes, which the sign-off bench cannot set since it
# overrides no parameter. The copy of the bench must take the override on its
# one dut instance, and each run must end on BENCH PASS with no failure line.
LANES_DIR     ?= $(BUILD_DIR)/bench-lanes
LANES         ?= 16
LANES_TESTS   ?= eligible core_reset
LANES_SECONDS ?= 120
LANES_THREADS ?= $(if $(BENCH_CORES),$(BENCH_CORES),3)
LANES_FLAGS    = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                 -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
                 -DUNIT_DELAY= --x-initial unique --x-assign unique --output-groups 3 \
                 --output-split-cfuncs 1000 --build-jobs $(LANES_THREADS)

bench-lanes:
	rm -rf $(LANES_DIR)
	mkdir -p $(LANES_DIR)
	sed 's/^  icov dut (/  icov #(.LANES($(LANES))) dut (/' tb/icov_tb.sv > $(LANES_DIR)/icov_tb.sv
	test "$$(grep -c '^  icov dut (' tb/icov_tb.sv)" = 1
	test "$$(grep -c '^  icov #(.LANES($(LANES))) dut ($$' $(LANES_DIR)/icov_tb.sv)" = 1
	python3 scripts/cell_models.py $(LANES_DIR)/asap7_cells.v
	verilator $(LANES_FLAGS) --Mdir $(LANES_DIR)/obj --top-module icov_tb -o bench \
		-Itb -Irtl -I. $(LANES_DIR)/asap7_cells.v $(wildcard tb/models/*.sv) \
		$(DESIGN_FILES) $(LANES_DIR)/icov_tb.sv > $(LANES_DIR)/build.log 2>&1 \
		|| { tail -20 $(LANES_DIR)/build.log; exit 1; }
	test -x $(LANES_DIR)/obj/bench
	@failed=""; \
	for test in $(LANES_TESTS); do \
		log=$(LANES_DIR)/$$test.log; \
		timeout $(LANES_SECONDS) $(LANES_DIR)/obj/bench +verilator+seed+1 +test=$$test \
			+lanes=$(LANES) +period_ns=0.943 > $$log 2>&1; status=$$?; \
		last=$$(grep -v '^- \|^$$' $$log | tail -n 1); \
		if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] \
			|| grep -qE 'BENCH FAIL|%Error|Assertion failed|failed assertion' $$log; then \
			echo "bench-lanes: $$test at $(LANES) lanes failed (exit $$status), see $$log"; \
			grep -m 3 -E 'BENCH FAIL|%Error|Assertion|assert' $$log; \
			failed="$$failed $$test"; \
		else \
			echo "bench-lanes: $$test at $(LANES) lanes passed"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "make bench-lanes: failed:$$failed"; exit 1; fi

early: $(PLACED_ODB)
	signoff run signoff/icov.toml --early $(PLACED_ODB) \
		$(if $(EARLY_CORES),-j $(EARLY_CORES)) --out $(SIGNOFF_OUT)/early

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

# CI's flow stops at global placement (the flow's 3_3_place_gp), in a flow
# variant of its own, so that the full build's placement files are left
# alone. The hook that the full flow runs after detailed placement connects
# the supply pins there as well.
GP_VARIANT = $(FLOW_VARIANT)_gp
GP_RESULTS = $(WORK)/results/asap7/icov/$(GP_VARIANT)
GP_STEPS   = 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp

# CI's placer runs without its timing and routability modes. CI judges the
# constraints, taps, macros, supplies and floorplan, none of which depends on
# placement quality, and the two modes took most of 18 minutes of the
# placer (run R22).
GP_SETTINGS = GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0

$(STAMPS)/place_gp.sha: FORCE
	$(call write_stamp,$(call config_section,Placement); cat flow/supply_connect.tcl; echo $(GP_SETTINGS))

.PHONY: global-place ci ci-test ci-checks

global-place: $(BUILD_DIR)/global_placed.odb

$(BUILD_DIR)/global_placed.odb: $(BUILD_DIR)/floorplan.odb $(STAMPS)/place_gp.sha
	$(ORFS) FLOW_VARIANT=$(GP_VARIANT) clean_place
	mkdir -p $(GP_RESULTS)
	cp $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(GP_RESULTS)/
	for step in $(GP_STEPS); do \
		$(GP_SETTINGS) $(ORFS) FLOW_VARIANT=$(GP_VARIANT) POST_GLOBAL_PLACE_TCL=$(CURDIR)/flow/supply_connect.tcl do-$$step || exit 1; \
	done
	cp $(GP_RESULTS)/3_3_place_gp.odb $@

# CI runs in two phases, each with thread counts that add up to CI_CORES.
# First the tests run beside the flow to global placement, with half the
# cores each. Then the early run takes all but one core, while the other
# checks of the placed design run one after another on the last.
CI_CORES       ?= 15
CI_TEST_CORES  := $(shell echo $$(( $(CI_CORES) / 2 )))
CI_FLOW_CORES  := $(shell echo $$(( $(CI_CORES) - $(CI_CORES) / 2 )))
CI_EARLY_CORES := $(shell echo $$(( $(CI_CORES) - 1 )))

CI_SETTINGS = NUM_CORES=$(CI_FLOW_CORES) BENCH_CORES=$(CI_TEST_CORES) EARLY_CORES=$(CI_EARLY_CORES) \
              PLACED_ODB=$(BUILD_DIR)/global_placed.odb PLACED_STAGE=global

ci:
	@echo "CI on $(CI_CORES) cores: tests $(CI_TEST_CORES) and flow $(CI_FLOW_CORES), then early run $(CI_EARLY_CORES) and checks 1"
	$(MAKE) -j 2 --output-sync=target ci-test global-place $(CI_SETTINGS)
	$(MAKE) -j 2 --output-sync=target early ci-checks $(CI_SETTINGS)

ci-test:
	$(MAKE) -j1 test

ci-checks:
	$(MAKE) -j1 check-port-reset check-floorplan vt-share

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

# Standard cells coloured by unit, macros and pins, with a legend in the
# notch; the power grid is left out. picture-final, the same of the final
# block, stands with the sign-off targets, after FINAL_ODB.
NOTCH = $(shell sed -n 's/^export ICOV_NOTCH *= *//p' flow/config.mk)

picture: $(BUILD_DIR)/placed.odb
	ICOV_ODB=$< ICOV_RECTS=$(BUILD_DIR)/picture.txt ICOV_NOTCH="$(NOTCH)" \
	openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/picture_dump.tcl
	ICOV_RECTS=$(BUILD_DIR)/picture.txt ICOV_PNG=$(BUILD_DIR)/placed.png $(PYTHON_EXE) scripts/picture_draw.py

VT_ODB ?= $(PLACED_ODB)

vt-share: $(VT_ODB)
	ICOV_ODB=$< openroad -no_init -no_splash -exit scripts/vt_share.tcl

# Worst setup slack by unit at SS, without wires after synthesis and with
# wires estimated from placement
slack-synth: $(BUILD_DIR)/synth.odb
	ICOV_NETLIST=$(BUILD_DIR)/synth.v sta -no_init -no_splash -threads $(NUM_CORES) -exit scripts/unit_slack.tcl

slack-placed: $(BUILD_DIR)/placed.odb
	ICOV_ODB=$< openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/unit_slack.tcl

# ----------------------------------------------------------------------------
# Gate-level simulations
# ----------------------------------------------------------------------------

SCAN_ODB      ?= $(RESULTS)/4_1_cts.odb
RESET_NETLIST ?= $(BUILD_DIR)/synth.v
SIM_DIR       ?= $(BUILD_DIR)/sim

.PHONY: scan-shift scan-shift-full scan-shift-faults reset-check reset-check-fault

scan-shift:
	scripts/scan_shift.sh $(SCAN_ODB) $(SIM_DIR)/scan

scan-shift-full:
	scripts/scan_shift.sh --full $(SCAN_ODB) $(SIM_DIR)/scan-full

# Each fault must fail the check, for the reason given.
scan-shift-faults:
	@mkdir -p $(SIM_DIR)
	! scripts/scan_shift.sh --fault skip $(SCAN_ODB) $(SIM_DIR)/scan-skip > $(SIM_DIR)/scan-skip.log 2>&1
	grep -E "^error: chain 3: after 100 flops the chain reaches 2 " $(SIM_DIR)/scan-skip.log
	! scripts/scan_shift.sh --fault gate $(SCAN_ODB) $(SIM_DIR)/scan-gate > $(SIM_DIR)/scan-gate.log 2>&1
	grep -E "^chain  0 .* (mismatches +[1-9]|unknown +[1-9])" $(SIM_DIR)/scan-gate.log
	@echo "SCAN SHIFT FAULTS CAUGHT"

reset-check:
	scripts/reset_check.sh $(RESET_NETLIST) $(SIM_DIR)/reset

reset-check-fault:
	@mkdir -p $(SIM_DIR)
	! scripts/reset_check.sh --fault $(RESET_NETLIST) $(SIM_DIR)/reset-fault > $(SIM_DIR)/reset-fault.log 2>&1
	grep -E "^FAIL s_axis_tready, m_axis_tvalid never X" $(SIM_DIR)/reset-fault.log
	@echo "RESET FAULT CAUGHT"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The block after its routed ECO, and signoff's own extraction of it, one
# SPEF for each corner (SS, TT and FF)
FINAL_VARIANT ?= $(ECO_VARIANT)
FINAL_ODB     ?= $(BUILD_DIR)/eco.odb
FINAL_RESULTS  = $(WORK)/results/asap7/icov/$(FINAL_VARIANT)
SIGNOFF_DIR = build/signoff/icov
SPEF_DIR    = $(SIGNOFF_DIR)/parasitics

.PHONY: signoff clock-report path-groups

clock-report: $(FINAL_ODB)
	for pair in slow:SS fast:FF; do \
		ICOV_ODB=$< ICOV_CORNER=$${pair%%:*} ICOV_SPEF=$(SPEF_DIR)/$${pair##*:}.spef \
		openroad -no_init -no_splash -exit scripts/clock_report.tcl || exit 1; \
	done

path-groups: $(FINAL_ODB)
	for pair in slow:SS fast:FF; do \
		ICOV_ODB=$< ICOV_CORNER=$${pair%%:*} ICOV_SPEF=$(SPEF_DIR)/$${pair##*:}.spef \
		openroad -no_init -no_splash -exit scripts/path_groups.tcl || exit 1; \
	done

picture-final: $(FINAL_ODB)
	ICOV_ODB=$< ICOV_RECTS=$(BUILD_DIR)/picture_final.txt ICOV_NOTCH="$(NOTCH)" \
	openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/picture_dump.tcl
	ICOV_RECTS=$(BUILD_DIR)/picture_final.txt ICOV_PNG=$(BUILD_DIR)/final.png $(PYTHON_EXE) scripts/picture_draw.py

# Views for chip integration. The timing views are written from the
# constraints without their driving cells, because a view would otherwise
# count the clock port's driver into every arc, and each corner in a session
# of its own, so that no view carries another corner's delays. Each corner
# has a late view and an early one (_min), whose outputs hold the earliest
# clock-to-output.
HANDOFF_DIR    = $(BUILD_DIR)/handoff
LIBERTY_COPIES = $(BUILD_DIR)/handoff-liberty
HANDOFF_LOGS   = $(BUILD_DIR)/handoff-logs
KLAYOUT_TECH   = $(FLOW_HOME)/platforms/asap7/KLayout

.PHONY: handoff handoff-check handoff-check-faults

handoff: $(FINAL_ODB)
	mkdir -p $(HANDOFF_DIR)
	grep -v "^set_driving_cell" constraints/func.sdc > $(BUILD_DIR)/handoff_views.sdc
	for pair in slow:SS typical:TT fast:FF; do \
		corner=$${pair%%:*}; tag=$${pair##*:}; spef=$(SPEF_DIR)/$$tag.spef; \
		test -f $$spef || { echo "missing $$spef"; exit 1; }; \
		ICOV_ODB=$< ICOV_CORNER=$$corner ICOV_SPEF=$$spef ICOV_NOTCH="$(NOTCH)" \
		ICOV_SDC_FILE=$(BUILD_DIR)/handoff_views.sdc ICOV_HANDOFF=$(HANDOFF_DIR) \
		openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/handoff_views.tcl || exit 1; \
		cp $$spef $(HANDOFF_DIR)/icov_$$tag.spef; \
	done
	for mode in func shift; do \
		ICOV_ODB=$< ICOV_MODE=$$mode ICOV_SPEF_DIR=$(SPEF_DIR) ICOV_SDC_OUT=$(HANDOFF_DIR)/icov_$$mode.sdc \
		ICOV_LIBERTY_COPIES=$(LIBERTY_COPIES) openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/handoff_sdc.tcl || exit 1; \
	done
	ICOV_GDS=$(FINAL_RESULTS)/6_final.gds ICOV_HANDOFF_GDS=$(HANDOFF_DIR)/icov.gds ICOV_NOTCH="$(NOTCH)" \
	ICOV_LAYER_TABLE=$(KLAYOUT_TECH)/asap7.lyp $(PYTHON_EXE) scripts/handoff_gds.py
	cp $(FINAL_RESULTS)/6_final.v $(HANDOFF_DIR)/icov.v

# Each view read back: the abstract against the GDS, the timing views
# against the netlist and SPEF at SS and FF, and the netlist with each
# mode's constraints. Every check runs, and the target fails at the end if
# any of them failed.
handoff-check:
	@mkdir -p $(HANDOFF_LOGS); failed=""; \
	ICOV_LEF=$(HANDOFF_DIR)/icov.lef ICOV_GDS=$(HANDOFF_DIR)/icov.gds ICOV_NOTCH="$(NOTCH)" \
	ICOV_LAYOUT_TECH=$(KLAYOUT_TECH)/asap7.lyt $(PYTHON_EXE) scripts/handoff_check_lef.py \
		> $(HANDOFF_LOGS)/lef.log 2>&1 || failed="$$failed lef"; \
	for corner in SS FF; do \
		for view in model block; do \
			ICOV_VIEW=$$view ICOV_CORNER_TAG=$$corner ICOV_HANDOFF=$(HANDOFF_DIR) \
			ICOV_SLACKS=$(HANDOFF_LOGS)/$${view}_$$corner.tsv ICOV_LIBERTY_COPIES=$(LIBERTY_COPIES) \
			sta -no_init -no_splash -threads $(NUM_CORES) -exit scripts/handoff_check_liberty.tcl \
				> $(HANDOFF_LOGS)/$${view}_$$corner.log 2>&1 || failed="$$failed $$view-$$corner"; \
		done; \
		ICOV_CORNER_TAG=$$corner ICOV_BLOCK_SLACKS=$(HANDOFF_LOGS)/block_$$corner.tsv \
		ICOV_MODEL_SLACKS=$(HANDOFF_LOGS)/model_$$corner.tsv python3 scripts/handoff_compare.py \
			> $(HANDOFF_LOGS)/liberty_$$corner.log 2>&1 || failed="$$failed liberty-$$corner"; \
	done; \
	for mode in func shift; do \
		ICOV_MODE=$$mode ICOV_HANDOFF=$(HANDOFF_DIR) ICOV_LIBERTY_COPIES=$(LIBERTY_COPIES) \
		sta -no_init -no_splash -threads $(NUM_CORES) -exit scripts/handoff_check_sdc.tcl \
			> $(HANDOFF_LOGS)/sdc_$$mode.log 2>&1 || failed="$$failed sdc-$$mode"; \
	done; \
	tail -n 12 $(HANDOFF_LOGS)/lef.log $(HANDOFF_LOGS)/liberty_*.log $(HANDOFF_LOGS)/sdc_*.log; \
	if [ -n "$$failed" ]; then echo "make handoff-check: failed:$$failed"; exit 1; fi; \
	echo "make handoff-check: every view read back"

# Each fault must fail its check, for the reason given: the abstract with
# its bounding box for an outline, a timing view with one setup arc turned
# into a hold arc, an early view that holds the late delays, and
# constraints naming a port that does not exist.
FAULTS = $(HANDOFF_LOGS)/faults

handoff-check-faults:
	rm -rf $(FAULTS); mkdir -p $(FAULTS)/views
	sed '/LAYER OVERLAP/,/;/ s/POLYGON .*/RECT 0 0 $(word 3,$(NOTCH)) $(word 4,$(NOTCH)) ;/' \
		$(HANDOFF_DIR)/icov.lef > $(FAULTS)/icov.lef
	! ICOV_LEF=$(FAULTS)/icov.lef ICOV_GDS=$(HANDOFF_DIR)/icov.gds ICOV_NOTCH="$(NOTCH)" \
	ICOV_LAYOUT_TECH=$(KLAYOUT_TECH)/asap7.lyt $(PYTHON_EXE) scripts/handoff_check_lef.py > $(FAULTS)/lef.log 2>&1
	grep -E "^error: the OVERLAP outline of the LEF is not the L" $(FAULTS)/lef.log
	ln -s $(abspath $(HANDOFF_DIR))/icov.v $(abspath $(HANDOFF_DIR))/icov_SS.spef $(abspath $(HANDOFF_DIR))/icov_SS_min.lib $(FAULTS)/views/
	sed '0,/timing_type : setup_rising;/ s//timing_type : hold_rising;/' $(HANDOFF_DIR)/icov_SS.lib > $(FAULTS)/views/icov_SS.lib
	ICOV_VIEW=model ICOV_CORNER_TAG=SS ICOV_HANDOFF=$(FAULTS)/views ICOV_SLACKS=$(FAULTS)/model_SS.tsv \
	sta -no_init -no_splash -threads $(NUM_CORES) -exit scripts/handoff_check_liberty.tcl > $(FAULTS)/model_SS.log 2>&1
	! ICOV_CORNER_TAG=SS ICOV_BLOCK_SLACKS=$(HANDOFF_LOGS)/block_SS.tsv ICOV_MODEL_SLACKS=$(FAULTS)/model_SS.tsv \
	python3 scripts/handoff_compare.py > $(FAULTS)/liberty.log 2>&1
	grep -E "^error: \S+ setup: block -?[0-9.]+, view none" $(FAULTS)/liberty.log
	mkdir -p $(FAULTS)/early
	ln -s $(abspath $(HANDOFF_DIR))/icov.v $(abspath $(HANDOFF_DIR))/icov_SS.spef $(abspath $(HANDOFF_DIR))/icov_SS.lib $(FAULTS)/early/
	sed 's/^library (icov_SS)/library (icov_SS_min)/' $(HANDOFF_DIR)/icov_SS.lib > $(FAULTS)/early/icov_SS_min.lib
	ICOV_VIEW=model ICOV_CORNER_TAG=SS ICOV_HANDOFF=$(FAULTS)/early ICOV_SLACKS=$(FAULTS)/early_SS.tsv \
	sta -no_init -no_splash -threads $(NUM_CORES) -exit scripts/handoff_check_liberty.tcl > $(FAULTS)/early_SS.log 2>&1
	! ICOV_CORNER_TAG=SS ICOV_BLOCK_SLACKS=$(HANDOFF_LOGS)/block_SS.tsv ICOV_MODEL_SLACKS=$(FAULTS)/early_SS.tsv \
	python3 scripts/handoff_compare.py > $(FAULTS)/early.log 2>&1
	grep -E "^error: \S+ hold: block -?[0-9.]+ ps, view -?[0-9.]+ ps" $(FAULTS)/early.log
	{ cat $(HANDOFF_DIR)/icov_func.sdc; echo "set_false_path -to [get_ports no_such_port]"; } > $(FAULTS)/views/icov_func.sdc
	! ICOV_MODE=func ICOV_HANDOFF=$(FAULTS)/views ICOV_LIBERTY_COPIES=$(LIBERTY_COPIES) \
	sta -no_init -no_splash -threads $(NUM_CORES) -exit scripts/handoff_check_sdc.tcl > $(FAULTS)/sdc.log 2>&1
	grep -E "^error: matches nothing: get_ports no_such_port" $(FAULTS)/sdc.log
	@echo "HANDOFF CHECK FAULTS CAUGHT"

# Every check runs, and the target fails at the end if any of them failed.
SIGNOFF_OWN = check-floorplan clock-report path-groups scan-shift reset-check

signoff: $(FINAL_ODB)
	@failed=""; \
	signoff run signoff/icov.toml -D variant=$(FINAL_VARIANT) --out $(SIGNOFF_DIR) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory vt-share VT_ODB=$(FINAL_ODB) || failed="$$failed vt-share"; \
	for check in $(SIGNOFF_OWN); do \
		$(MAKE) --no-print-directory $$check SCAN_ODB=$(FINAL_ODB) \
			RESET_NETLIST=$(FINAL_RESULTS)/6_final.v || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed"
