# Ouistreham-LCT build: one target per stage and level

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# Every tool run is held to 4 threads, since the machine is shared.
threads := 4
lib_dir := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
slow_lib := $(lib_dir)/sky130_fd_sc_hd__ss_100C_1v60.lib

.PHONY: help
help:
	@echo "matcher:    synth-matcher floorplan-matcher pdn-matcher place-matcher abstract-matcher"
	@echo "            check-floorplan early-matcher"
	@echo "correlator: synth-correlator floorplan-correlator pdn-correlator place-correlator"
	@echo "CI:         ci ci-flow check-floorplan-ci"
	@echo "sign-off:   signoff"

# Matcher partition
# Each stage depends on a stamp that changes only when the content of its
# inputs changes. matcher_build moves the whole partition flow, so CI runs it
# under build/ci without touching build/matcher.
matcher_build ?= build/matcher
matcher_stamps := $(matcher_build)/stamps
matcher_logs := $(matcher_build)/logs
matcher_reports := $(matcher_build)/reports
matcher_views := $(matcher_build)/views

matcher_rtl := rtl/clock_gate.sv $(sort $(wildcard rtl/matcher*.sv))
matcher_sdc := flow/matcher/matcher.sdc
matcher_openroad = BUILD_DIR=$(matcher_build) openroad -threads $(threads) -no_init -exit -log

.PHONY: synth-matcher floorplan-matcher pdn-matcher place-matcher abstract-matcher \
	check-floorplan early-matcher matcher-force

synth-matcher: $(matcher_build)/1_synth.odb
floorplan-matcher: $(matcher_build)/2_1_floorplan.odb
pdn-matcher: $(matcher_build)/2_2_pdn.odb
place-matcher: $(matcher_build)/3_place.odb
abstract-matcher: $(matcher_views)/matcher.lef $(matcher_views)/matcher_ss.lib \
	$(matcher_views)/matcher_tt.lib $(matcher_views)/matcher_ff.lib

matcher-force:

# Stamps
matcher_synth_inputs := $(matcher_rtl) $(matcher_sdc) flow/matcher/config.mk
matcher_floorplan_inputs := $(matcher_build)/1_synth.v flow/matcher/floorplan.tcl flow/common/corners.tcl
matcher_pdn_inputs := $(matcher_build)/2_1_floorplan.odb flow/matcher/pdn.tcl
matcher_place_inputs := $(matcher_build)/2_2_pdn.odb $(matcher_sdc) flow/matcher/place.tcl \
	flow/common/corners.tcl
matcher_abstract_inputs := $(matcher_build)/3_place.odb $(matcher_sdc) flow/matcher/abstract.tcl

$(matcher_stamps)/synth: $(matcher_synth_inputs) matcher-force
	@flow/common/stamp.sh $@ $(matcher_synth_inputs)

$(matcher_stamps)/floorplan: $(matcher_floorplan_inputs) matcher-force
	@flow/common/stamp.sh $@ $(matcher_floorplan_inputs)

$(matcher_stamps)/pdn: $(matcher_pdn_inputs) matcher-force
	@flow/common/stamp.sh $@ $(matcher_pdn_inputs)

$(matcher_stamps)/place: $(matcher_place_inputs) matcher-force
	@flow/common/stamp.sh $@ $(matcher_place_inputs)

$(matcher_stamps)/abstract: $(matcher_abstract_inputs) matcher-force
	@flow/common/stamp.sh $@ $(matcher_abstract_inputs)

# Synthesis with ORFS
# ABC maps against the slow corner, where the clock is specified. The ORFS
# platform sets LIB_FILES itself, so it is given on the command line.
matcher_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/matcher/config.mk) \
	WORK_HOME=$(abspath $(matcher_build)/orfs) FLOW_VARIANT=base NUM_CORES=$(threads) \
	LIB_FILES=$(slow_lib)
matcher_orfs_results := $(matcher_build)/orfs/results/sky130hd/matcher/base

$(matcher_build)/1_synth.odb: $(matcher_stamps)/synth
	@mkdir -p $(matcher_reports)
	$(matcher_orfs) clean_synth
	$(matcher_orfs) synth
	cp $(matcher_orfs_results)/1_2_yosys.v $(matcher_build)/1_synth.v
	cp $(matcher_orfs_results)/1_synth.odb $@
	cp $(matcher_build)/orfs/reports/sky130hd/matcher/base/synth_stat.txt $(matcher_reports)/1_synth_stat.txt

$(matcher_build)/1_synth.v: $(matcher_build)/1_synth.odb

# Floorplan, power grid, placement and views in OpenROAD
$(matcher_build)/2_1_floorplan.odb: $(matcher_stamps)/floorplan
	@mkdir -p $(matcher_logs)
	$(matcher_openroad) $(matcher_logs)/2_1_floorplan.log flow/matcher/floorplan.tcl

$(matcher_build)/2_2_pdn.odb: $(matcher_stamps)/pdn
	@mkdir -p $(matcher_logs)
	$(matcher_openroad) $(matcher_logs)/2_2_pdn.log flow/matcher/pdn.tcl

$(matcher_build)/3_place.odb: $(matcher_stamps)/place
	@mkdir -p $(matcher_logs) $(matcher_reports)
	$(matcher_openroad) $(matcher_logs)/3_place.log flow/matcher/place.tcl

# One session per corner, since write_timing_model takes the slow corner's
# clock-to-output into every view when several corners are loaded.
$(matcher_views)/matcher.lef $(matcher_views)/matcher_ss.lib $(matcher_views)/matcher_tt.lib \
		$(matcher_views)/matcher_ff.lib &: $(matcher_stamps)/abstract
	@mkdir -p $(matcher_logs) $(matcher_views)
	CORNER=ss $(matcher_openroad) $(matcher_logs)/4_abstract_ss.log flow/matcher/abstract.tcl
	CORNER=ff $(matcher_openroad) $(matcher_logs)/4_abstract_ff.log flow/matcher/abstract.tcl
	CORNER=tt $(matcher_openroad) $(matcher_logs)/4_abstract_tt.log flow/matcher/abstract.tcl

# Checks
# The floorplan check runs on the placed database, and must fail on each bad
# case under tests/cases.
check_floorplan = FLOORPLAN_DB=$(1)/2_1_floorplan.odb PLACED_DB=$(2) \
	openroad -threads $(threads) -no_init -exit scripts/check_floorplan.tcl

check-floorplan: $(matcher_build)/3_place.odb
	$(call check_floorplan,$(matcher_build),$<)
	@mkdir -p $(matcher_build)/cases
	@for case in pin_moved plain_flop; do \
		PLACED_DB=$< CASE_DB=$(matcher_build)/cases/$$case.odb \
			openroad -threads $(threads) -no_init -exit tests/cases/$$case.tcl > $(matcher_build)/cases/$$case.log 2>&1 || exit 1; \
		if $(call check_floorplan,$(matcher_build),$(matcher_build)/cases/$$case.odb) \
				>> $(matcher_build)/cases/$$case.log 2>&1; then \
			echo "check-floorplan: the bad case $$case passed"; exit 1; \
		fi; \
		grep '^FAIL' $(matcher_build)/cases/$$case.log | sed "s/^/case $$case: /"; \
	done

early-matcher: $(matcher_build)/3_place.odb
	signoff run signoff/matcher.toml --early $< --out $(matcher_build)/signoff_early

# Correlator top level
# Its stages are in flow/correlator/correlator.mk.
-include flow/correlator/correlator.mk

# Continuous integration
# The matcher runs through placement under build/ci, with its checks.
.PHONY: ci ci-flow check-floorplan-ci signoff

ci:
	bash scripts/ci.sh

ci-flow:
	$(MAKE) --no-print-directory matcher_build=build/ci/matcher place-matcher abstract-matcher
	BUILD_DIR=build/ci/matcher openroad -threads $(threads) -no_init -exit \
		-log build/ci/matcher/logs/check_flow.log flow/matcher/check_flow.tcl

check-floorplan-ci:
	$(MAKE) --no-print-directory matcher_build=build/ci/matcher check-floorplan

# Sign-off
# Rebuilds every level from its sources and runs the sign-off command on each.
signoff:
	$(MAKE) --no-print-directory abstract-matcher check-floorplan
	$(MAKE) --no-print-directory place-correlator
	signoff run signoff/matcher.toml --out build/signoff/matcher
	signoff run signoff/correlator.toml --out build/signoff/correlator
