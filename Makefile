# Branch prefetch engine build

SHELL     := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3

BUILD_DIR     := $(CURDIR)/build
PLATFORM_COPY := $(BUILD_DIR)/platform/asap7
WORK          := $(BUILD_DIR)/flow
STAMPS        := $(WORK)/stamps
RESULTS       := $(WORK)/results/asap7/bpe/base
LOGS          := $(WORK)/logs/asap7/bpe/base
FINAL         := $(WORK)/results/asap7/bpe/eco

# Flow runs
# The platform's config.mk overwrites DONT_USE_CELLS, so it is given on the
# command line. DFFHQx4 has no scan twin. The RVT XOR, XNOR and half-adder
# masters have a default non-unate arc in the fast Liberty that the slow and
# typical ones lack (STA-1111 when the corners are linked), so their timing
# differs by corner in arc set; they are kept out of synthesis and every
# repair (run r06 record). Their xp5 sizes are barred by *xp* already.
FLOW_CPUS ?= 0-7
RVT_ARC_MISMATCH := XOR2x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R \
	XOR2xp5_ASAP7_75t_R XNOR2xp5_ASAP7_75t_R HAxp5_ASAP7_75t_R
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* $(RVT_ARC_MISMATCH)
ORFS_ON = taskset -c $(1) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) NUM_CORES=$(2) \
	DONT_USE_CELLS='$(DONT_USE)'
ORFS = $(call ORFS_ON,$(FLOW_CPUS),8)

# Detailed routing takes up to 25 GB, so only one runs at a time, and it gets
# 14 of the 15 cores, leaving one for other work. Its result depends on the
# thread count, which is therefore part of the stage's inputs.
ROUTE_CPUS  ?= 0-13
ROUTE_CORES := 14
ORFS_ROUTE = $(call ORFS_ON,$(ROUTE_CPUS),$(ROUTE_CORES))

# Fail a stage whose SDC names something that the design lacks
CHECK_LOGS = $(PYTHON) flow/scripts/check_logs.py

# Check constraints, macros and supplies of a placed database
# Arguments: database, SDC, placement state (global or legal), log name.
FLOW_CHECKS = FLOW_CHECK_ODB=$(1) FLOW_CHECK_SDC=$(2) FLOW_CHECK_STAGE=$(3) \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/flow_checks.tcl RUN_LOG_NAME_STEM=$(4)

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: all tech synth floorplan global_place place checks check-cases ci ci-makefile ci-function ci-reset ci-formal ci-flow early bumps image picture clean FORCE
all: handoff

# Technology
tech: $(STAMPS)/tech.done

$(STAMPS)/tech.inputs: FORCE
	@$(PYTHON) flow/scripts/stage_hash.py $@ flow/scripts/setup_platform.py $(FLOW_HOME)/platforms/asap7

$(STAMPS)/tech.done: $(STAMPS)/tech.inputs
	$(PYTHON) flow/scripts/setup_platform.py --source $(FLOW_HOME)/platforms/asap7 --dest $(PLATFORM_COPY)
	touch $@

# Synthesis
synth: $(STAMPS)/synth.done

$(STAMPS)/synth.inputs: $(STAMPS)/tech.done FORCE
	@$(PYTHON) flow/scripts/stage_hash.py $@ design.json $(RTL_FILES) flow/config.mk flow/settings/synth.mk \
		flow/scripts/synth.tcl flow/scripts/bpe_clock_gate_icg.v flow/constraints/bpe_flow.sdc \
		$(PLATFORM_COPY)/MANIFEST.sha256 --setting '$(DONT_USE)'

$(STAMPS)/synth.done: $(STAMPS)/synth.inputs
	rm -f $(RESULTS)/1_* $(RESULTS)/clock_period.txt
	@start=$$(date +%s); $(ORFS) do-yosys do-1_synth && \
		echo "synth: $$(( $$(date +%s) - start )) s"
	$(CHECK_LOGS) $(LOGS)/1_*.log
	touch $@

# Floorplan, macros, taps, power grid and scan flops
floorplan: $(STAMPS)/floorplan.done

$(STAMPS)/floorplan.inputs: $(STAMPS)/synth.done FORCE
	@$(PYTHON) flow/scripts/stage_hash.py $@ $(RESULTS)/1_2_yosys.v flow/config.mk flow/settings/floorplan.mk \
		flow/constraints/bpe_flow.sdc flow/scripts/outline.tcl flow/scripts/pins.tcl flow/scripts/scan_swap.tcl \
		flow/scripts/macros.tcl flow/scripts/power_grid.tcl flow/scripts/power_check.tcl --setting '$(DONT_USE)'

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.inputs
	rm -f $(RESULTS)/2_* $(LOGS)/2_*
	@start=$$(date +%s); $(ORFS) do-floorplan && \
		echo "floorplan: $$(( $$(date +%s) - start )) s"
	$(CHECK_LOGS) $(LOGS)/2_*.log
	touch $@

# Global placement and scan stitching
global_place: $(STAMPS)/global_place.done

$(STAMPS)/global_place.inputs: $(STAMPS)/floorplan.done FORCE
	@$(PYTHON) flow/scripts/stage_hash.py $@ $(STAMPS)/floorplan.inputs flow/settings/place.mk \
		flow/scripts/scan_stitch.tcl

$(STAMPS)/global_place.done: $(STAMPS)/global_place.inputs
	rm -f $(RESULTS)/3_* $(LOGS)/3_*
	@start=$$(date +%s); $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
		echo "global_place: $$(( $$(date +%s) - start )) s"
	$(CHECK_LOGS) $(LOGS)/3_*.log
	$(call FLOW_CHECKS,3_3_place_gp.odb,2_floorplan.sdc,global,3_3_flow_checks)
	touch $@

# Repair and detailed placement
place: $(STAMPS)/place.done

$(STAMPS)/place.inputs: $(STAMPS)/global_place.done FORCE
	@$(PYTHON) flow/scripts/stage_hash.py $@ $(STAMPS)/global_place.inputs flow/scripts/place_repair.tcl

$(STAMPS)/place.done: $(STAMPS)/place.inputs
	rm -f $(RESULTS)/3_4_* $(RESULTS)/3_5_* $(RESULTS)/3_place.*
	@start=$$(date +%s); $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
		echo "place: $$(( $$(date +%s) - start )) s"
	$(CHECK_LOGS) $(LOGS)/3_*.log
	$(call FLOW_CHECKS,3_place.odb,3_place.sdc,legal,3_6_flow_checks)
	touch $@

# Project checks of the floorplan and scan targets
# From the clock tree on, the chain table follows the chains' order by clock
# leaf, so give PLACED a database of the tree stage or later there.
PLACED ?= $(RESULTS)/3_place.odb
CHAINS ?= $(RESULTS)/scan_chains.txt
CHECK_ARGUMENTS = --floorplan $(RESULTS)/2_floorplan.odb --placed $(PLACED) --chains $(CHAINS) \
	--limits signoff/bpe.limits.toml --settings flow/config.mk $(wildcard flow/settings/*.mk)

checks:
	openroad -python -exit flow/scripts/check_targets.py $(CHECK_ARGUMENTS)
	$(PYTHON) flow/scripts/check_withdrawn.py $(PLATFORM_COPY) $(RESULTS) $(wildcard $(FINAL) $(HANDOFF))

# Show that each project check fails on its bad input
check-cases:
	$(PYTHON) tests/run_cases.py --results $(RESULTS) --placed $(PLACED) --work $(BUILD_DIR)/checks --orfs "$(ORFS)" \
		--handoff $(HANDOFF) --signoff $(BUILD_DIR)/signoff/bpe

# Sign-off's early checks on a placed database
early:
	signoff run signoff/bpe.toml --early $(patsubst $(CURDIR)/%,%,$(PLACED))

# Bump feed points for sign-off's drop analysis
bumps: $(STAMPS)/floorplan.done
	openroad -python -exit flow/scripts/bumps.py $(RESULTS)/2_floorplan.odb signoff/bpe.bumps.toml

# Picture of the placed block
IMAGE_LEFS = $(addprefix $(PLATFORM_COPY)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeregfile_128x64.lef)

image:
	mkdir -p $(BUILD_DIR)/images
	openroad -no_init -no_splash -exit <(printf 'read_db %s\nwrite_def %s\n' $(PLACED) $(BUILD_DIR)/images/bpe_placed.def)
	$(PYTHON_EXE) flow/scripts/image.py $(BUILD_DIR)/images/bpe_placed.def $(BUILD_DIR)/images/bpe_placed.png --lef $(IMAGE_LEFS)

# Continuous integration
# Runs every step and fails at the end if any step failed.
CI_STEPS = ci-makefile ci-function ci-reset ci-formal ci-flow

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "ci: $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# No variable expanded before its definition, here and in the bad input
ci-makefile:
	flow/scripts/check_makefile.sh Makefile
	! flow/scripts/check_makefile.sh tests/cases/makefile_late_variable.mk

# Bench, coverage and mutants on the RTL
ci-function:
	signoff run signoff/bpe.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# Proof that the surviving record unpacker mutant changes no output
ci-formal:
	tests/formal/record_unpack_offer_last/run_offer_last.sh

# Four-state reset run
ci-reset:
	tests/reset_x/run_reset_x.sh

# Picture of a database, cells coloured by unit
PICTURE_ODB ?= $(PLACED)
PICTURE_PNG ?= $(BUILD_DIR)/images/bpe_units.png
PICTURE_MARK ?=

picture:
	mkdir -p $(dir $(PICTURE_PNG))
	openroad -python -exit flow/scripts/picture.py $(PICTURE_ODB) $(PICTURE_PNG) $(if $(PICTURE_MARK),--mark $(PICTURE_MARK))

# CI: the flow from a clean build through global placement, then the checks
ci-flow:
	@start=$$(date +%s); \
	$(MAKE) clean && \
	$(MAKE) global_place && \
	$(MAKE) early PLACED=$(RESULTS)/3_3_place_gp.odb && \
	$(MAKE) checks PLACED=$(RESULTS)/3_3_place_gp.odb && \
	echo "ci-flow: $$(( $$(date +%s) - start )) s"

clean:
	rm -rf $(WORK) $(PLATFORM_COPY) $(BUILD_DIR)/checks $(BUILD_DIR)/handoff

FORCE:

# Back end
# Each stage below restarts from the database of the stage before it.
.PHONY: cts grt route finish handoff handoff-check measure-clocks views eco signoff signoff-checks

# Clock trees and their timing repair
cts: $(STAMPS)/cts.done

$(STAMPS)/cts.inputs: $(STAMPS)/place.done FORCE
	@$(PYTHON) flow/scripts/stage_hash.py $@ $(STAMPS)/place.inputs flow/settings/cts.mk \
		flow/scripts/cts_setup.tcl flow/scripts/cts_repair.tcl flow/scripts/scan_reorder.tcl flow/scripts/stage_report.tcl \
		flow/constraints/bpe_flow.sdc flow/constraints/bpe_flow_tree.sdc

$(STAMPS)/cts.done: $(STAMPS)/cts.inputs
	rm -f $(RESULTS)/4_* $(LOGS)/4_*
	@start=$$(date +%s); $(ORFS) do-4_1_cts do-4_cts && \
		echo "cts: $$(( $$(date +%s) - start )) s"
	$(CHECK_LOGS) $(LOGS)/4_*.log
	$(call FLOW_CHECKS,4_cts.odb,4_cts.sdc,legal,4_2_flow_checks)
	touch $@

# Global route, its timing repair and antennas
grt: $(STAMPS)/grt.done

$(STAMPS)/grt.inputs: $(STAMPS)/cts.done FORCE
	@$(PYTHON) flow/scripts/stage_hash.py $@ $(STAMPS)/cts.inputs flow/settings/route.mk flow/scripts/grt_setup.tcl flow/scripts/grt_report.tcl

$(STAMPS)/grt.done: $(STAMPS)/grt.inputs
	rm -f $(RESULTS)/5_* $(LOGS)/5_*
	@start=$$(date +%s); $(ORFS) do-5_1_grt && \
		echo "grt: $$(( $$(date +%s) - start )) s"
	$(CHECK_LOGS) $(LOGS)/5_1_*.log
	touch $@

# Detailed route and fill cells
route: $(STAMPS)/route.done

$(STAMPS)/route.inputs: $(STAMPS)/grt.done FORCE
	@$(PYTHON) flow/scripts/stage_hash.py $@ $(STAMPS)/grt.inputs flow/scripts/route_report.tcl \
		--setting 'threads=$(ROUTE_CORES)'

$(STAMPS)/route.done: $(STAMPS)/route.inputs
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(LOGS)/5_2_* $(LOGS)/5_3_*
	@start=$$(date +%s); $(ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
		echo "route: $$(( $$(date +%s) - start )) s"
	touch $@

# Final report and GDS
finish: $(STAMPS)/finish.done

$(STAMPS)/finish.inputs: $(STAMPS)/route.done FORCE
	@$(PYTHON) flow/scripts/stage_hash.py $@ $(STAMPS)/route.inputs flow/settings/finish.mk \
		flow/scripts/final_setup.tcl flow/scripts/final_report.tcl flow/scripts/stage_report.tcl

$(STAMPS)/finish.done: $(STAMPS)/finish.inputs
	rm -f $(RESULTS)/6_* $(LOGS)/6_*
	@start=$$(date +%s); $(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
		echo "finish: $$(( $$(date +%s) - start )) s"
	$(call FLOW_CHECKS,6_final.odb,6_final.sdc,legal,6_flow_checks)
	touch $@

# Hand-off views
# GDS, abstract, netlist, Liberty and SPEF for each corner, constraints for
# each mode. Each corner's timing view comes from a session of its own.
# make handoff writes them from the timing ECO's final database.
HANDOFF     := $(BUILD_DIR)/handoff
HANDOFF_RUN = HANDOFF_DIR=$(2) $(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(3) RUN_LOG_NAME_STEM=$(4)

# Arguments: flow variant of the final database, folder of the views
define HANDOFF_VIEWS
	rm -rf $(2)
	mkdir -p $(2)
	cp $(WORK)/results/asap7/bpe/$(1)/6_final.gds $(2)/bpe.gds
	for corner in slow typical fast; do \
		HANDOFF_CORNER=$$corner HANDOFF_SDC=$(CURDIR)/flow/constraints/bpe_func.sdc \
			$(call HANDOFF_RUN,$(1),$(2),handoff_timing.tcl,7_handoff_$$corner) CORNERS=$$corner || exit 1; \
	done
	for mode in func shift; do \
		HANDOFF_MODE=$$mode HANDOFF_SDC=$(CURDIR)/flow/constraints/bpe_$$mode.sdc \
			$(call HANDOFF_RUN,$(1),$(2),handoff_design.tcl,7_handoff_$$mode) || exit 1; \
	done
	ls -l $(2)
endef

handoff: $(STAMPS)/eco.done
	$(call HANDOFF_VIEWS,eco,$(HANDOFF))

# Hand-off views against sign-off
# The abstract's pins and keep-out are checked. A session of its own then
# reads the hand-off netlist, constraints and parasitics of each mode and
# corner with the kit's views alone, as the chip's timing will, and its worst
# paths and those of the view sessions are compared with sign-off's.
# Arguments: folder of the views, sign-off's folder
define HANDOFF_CHECK
	$(PYTHON) flow/scripts/check_lef.py $(1)/bpe.lef
	for mode in func shift; do \
		for corner in slow typical fast; do \
			HANDOFF_DIR=$(1) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_KIT=$(PLATFORM_COPY) \
				HANDOFF_CHECK_REPORT=$(1)/check_$${mode}_$$corner.tsv \
				openroad -no_init -no_splash -exit flow/scripts/handoff_check.tcl \
				> $(1)/check_$${mode}_$$corner.log 2>&1 || { tail -5 $(1)/check_$${mode}_$$corner.log; exit 1; }; \
			grep "^  " $(1)/check_$${mode}_$$corner.log; \
		done; \
	done
	$(PYTHON) flow/scripts/compare_views.py $(2) $(1)/bpe_*_paths.tsv $(1)/check_*.tsv \
		--output $(1)/comparison.txt
endef

handoff-check:
	$(call HANDOFF_CHECK,$(HANDOFF),$(BUILD_DIR)/signoff/bpe)

# Clock trees and scan enable of the hand-off views, at each corner
MEASURED ?= $(HANDOFF)

measure-clocks:
	for corner in slow typical fast; do \
		HANDOFF_DIR=$(MEASURED) HANDOFF_MODE=func HANDOFF_CORNER=$$corner HANDOFF_KIT=$(PLATFORM_COPY) \
			HANDOFF_CHECK_REPORT=$(MEASURED)/measure_check_$$corner.tsv MEASURE_REPORT=$(MEASURED)/clocks_$$corner.tsv \
			openroad -no_init -no_splash -exit flow/scripts/measure_clocks.tcl \
			> $(MEASURED)/clocks_$$corner.log 2>&1 || { tail -5 $(MEASURED)/clocks_$$corner.log; exit 1; }; \
	done
	cat $(MEASURED)/clocks_*.tsv

# Copy the hand-off views that are committed under handoff/
# GDS, SPEF and the netlist stay in the build folder: make handoff writes them
# again. Sign-off's rebuilt check compares the committed copies with a new
# build.
VIEWS := bpe.lef bpe_slow.lib bpe_typical.lib bpe_fast.lib bpe_func.sdc bpe_shift.sdc

views:
	for view in $(VIEWS); do test -s $(HANDOFF)/$$view || { echo "error: no $(HANDOFF)/$$view"; exit 1; }; done
	cp $(addprefix $(HANDOFF)/,$(VIEWS)) handoff/

# Timing ECO on the routed block
# Vt swaps chosen on the extracted wires and applied to the routed database
# (the wires stay as they are), then the final report
# and GDS of the variant. Its database is the final one: hand-off views,
# sign-off and the project's scripts read it.
ECO_RESULTS := $(FINAL)

eco: $(STAMPS)/eco.done

$(STAMPS)/eco.inputs: $(STAMPS)/finish.done FORCE
	@$(PYTHON) flow/scripts/stage_hash.py $@ $(STAMPS)/finish.inputs flow/scripts/eco.tcl flow/scripts/eco_apply.tcl flow/scripts/eco_common.tcl

$(STAMPS)/eco.done: $(STAMPS)/eco.inputs
	rm -rf $(ECO_RESULTS) $(WORK)/logs/asap7/bpe/eco
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/scan_chains.txt $(ECO_RESULTS)/
	@start=$$(date +%s); ECO_SOURCE=$(RESULTS) $(ORFS) FLOW_VARIANT=eco run \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_eco && \
		ECO_SOURCE=$(RESULTS) $(ORFS) FLOW_VARIANT=eco run \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=5_eco_apply && \
		$(ORFS) FLOW_VARIANT=eco do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
		echo "eco: $$(( $$(date +%s) - start )) s"
	touch $@

# Sign-off from a clean checkout
# The layout, its hand-off views and sign-off, then the project's own scripts
# on the final database. Every step runs, and the target fails at the end if
# any of them failed. signoff-checks does the same on the build as it stands;
# SIGNOFF_ARGS can add --record or --release to the sign-off run.
SIGNOFF_ARGS ?=

signoff:
	$(MAKE) clean
	$(MAKE) signoff-checks

signoff-checks:
	$(MAKE) handoff
	status=0; \
	signoff run signoff/bpe.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) handoff-check || status=1; \
	tests/reset_x/run_reset_x.sh || status=1; \
	tests/scan_shift/run_scan_shift.sh $(FINAL)/6_final.odb $(FINAL)/scan_chains.txt || status=1; \
	$(MAKE) checks PLACED=$(FINAL)/6_final.odb CHAINS=$(FINAL)/scan_chains.txt || status=1; \
	$(MAKE) check-cases PLACED=$(FINAL)/6_final.odb || status=1; \
	$(PYTHON) flow/scripts/check_vt_mix.py $(FINAL)/6_final.v || status=1; \
	tests/formal/record_unpack_offer_last/run_offer_last.sh || status=1; \
	exit $$status
