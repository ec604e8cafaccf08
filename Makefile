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
	@echo "matcher:    synth-matcher floorplan-matcher pdn-matcher place-matcher scan-matcher"
	@echo "            cts-matcher route-matcher gds-matcher abstract-matcher"
	@echo "            check-floorplan early-matcher scan-shift-matcher hold-buffers-matcher"
	@echo "correlator: synth-correlator floorplan-correlator pdn-correlator place-correlator"
	@echo "            scan-correlator htree-correlator cts-correlator route-correlator"
	@echo "            eco-correlator final-correlator gds-correlator check-floorplan-correlator"
	@echo "            early-correlator scan-shift-correlator hold-buffers-correlator clock-report-correlator"
	@echo "            clock-report-correlator-final tree-skew-correlator matcher-clock-range"
	@echo "ECO 1.1:    patch-mask synth-mask eco-mask gds-mask scan-shift-mask flat-timing-mask"
	@echo "            clock-report-mask hold-buffers-mask check-floorplan-mask ir-sum-mask fourstate-mask"
	@echo "both:       flat-timing ir-sum"
	@echo "reports:    diode-classes sram-pin-slew"
	@echo "checks:     fourstate fourstate-netlist"
	@echo "antennas:   antenna-levels antenna-levels-mask antenna-levels-cases (ratios across the partition pins)"
	@echo "CI:         ci ci-flow check-floorplan-ci"
	@echo "sign-off:   signoff"
	@echo "hand-off:   handoff handoff-cases abstract-pins"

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

.PHONY: synth-matcher floorplan-matcher pdn-matcher place-matcher scan-matcher cts-matcher \
	route-matcher gds-matcher abstract-matcher check-floorplan early-matcher scan-shift-matcher \
	hold-buffers-matcher matcher-force

synth-matcher: $(matcher_build)/1_synth.odb
floorplan-matcher: $(matcher_build)/2_1_floorplan.odb
pdn-matcher: $(matcher_build)/2_2_pdn.odb
place-matcher: $(matcher_build)/3_place.odb
scan-matcher: $(matcher_build)/3_scan.odb
cts-matcher: $(matcher_build)/4_cts.odb
route-matcher: $(matcher_build)/6_final.odb
gds-matcher: $(matcher_build)/6_final.gds
abstract-matcher: $(matcher_views)/matcher.lef $(matcher_views)/matcher_ss.lib \
	$(matcher_views)/matcher_tt.lib $(matcher_views)/matcher_ff.lib

matcher-force:

# Stamps
matcher_synth_inputs := $(matcher_rtl) $(matcher_sdc) flow/matcher/config.mk
matcher_floorplan_inputs := $(matcher_build)/1_synth.v flow/matcher/floorplan.tcl flow/common/corners.tcl
matcher_pdn_inputs := $(matcher_build)/2_1_floorplan.odb flow/matcher/pdn.tcl
matcher_place_inputs := $(matcher_build)/2_2_pdn.odb $(matcher_sdc) flow/matcher/place.tcl \
	flow/common/corners.tcl
matcher_scan_inputs := $(matcher_build)/3_place.odb $(matcher_sdc) flow/matcher/scan.tcl \
	flow/common/corners.tcl
matcher_cts_inputs := $(matcher_build)/3_scan.odb $(matcher_sdc) flow/matcher/cts.tcl \
	flow/common/corners.tcl
matcher_route_inputs := $(matcher_build)/4_cts.odb $(matcher_sdc) flow/matcher/route.tcl \
	flow/common/corners.tcl
matcher_final_inputs := $(matcher_build)/5_route.odb $(matcher_sdc) flow/matcher/final.tcl \
	flow/common/corners.tcl flow/common/final.tcl flow/common/report_stage.tcl
matcher_gds_inputs := $(matcher_build)/6_final.def
# The views come from the routed database. CI, which stops at placement,
# takes them from the placed one.
matcher_abstract_db ?= $(matcher_build)/6_final.odb
# matcher_antenna_facts=1 states in the abstract the pin-layer metal of each
# output whose driver joins the pin only from above (scripts/antenna_levels.py
# lef). It needs a routed database, so CI, which stops at placement, sets 0
# and its abstract states none.
matcher_antenna_facts ?= 1
matcher_abstract_inputs := $(matcher_abstract_db) $(matcher_sdc) flow/matcher/abstract.tcl \
	scripts/net_geometry.tcl scripts/antenna_levels.py $(matcher_build)/antenna_facts_$(matcher_antenna_facts)

$(matcher_stamps)/synth: $(matcher_synth_inputs) matcher-force
	@flow/common/stamp.sh $@ $(matcher_synth_inputs)

$(matcher_stamps)/floorplan: $(matcher_floorplan_inputs) matcher-force
	@flow/common/stamp.sh $@ $(matcher_floorplan_inputs)

$(matcher_stamps)/pdn: $(matcher_pdn_inputs) matcher-force
	@flow/common/stamp.sh $@ $(matcher_pdn_inputs)

$(matcher_stamps)/place: $(matcher_place_inputs) matcher-force
	@flow/common/stamp.sh $@ $(matcher_place_inputs)

$(matcher_stamps)/scan: $(matcher_scan_inputs) matcher-force
	@flow/common/stamp.sh $@ $(matcher_scan_inputs)

$(matcher_stamps)/cts: $(matcher_cts_inputs) matcher-force
	@flow/common/stamp.sh $@ $(matcher_cts_inputs)

$(matcher_stamps)/route: $(matcher_route_inputs) matcher-force
	@flow/common/stamp.sh $@ $(matcher_route_inputs)

$(matcher_stamps)/final: $(matcher_final_inputs) matcher-force
	@flow/common/stamp.sh $@ $(matcher_final_inputs)

$(matcher_stamps)/gds: $(matcher_gds_inputs) matcher-force
	@flow/common/stamp.sh $@ $(matcher_gds_inputs)

$(matcher_stamps)/abstract: $(matcher_abstract_inputs) matcher-force
	@flow/common/stamp.sh $@ $(matcher_abstract_inputs)

# The setting's own file, so that the stamp changes with it
$(matcher_build)/antenna_facts_%:
	@mkdir -p $(dir $@)
	echo "matcher_antenna_facts=$*" > $@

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

# Scan stitching, clock tree and routing
$(matcher_build)/3_scan.odb: $(matcher_stamps)/scan
	@mkdir -p $(matcher_logs)
	$(matcher_openroad) $(matcher_logs)/3_scan.log flow/matcher/scan.tcl

$(matcher_build)/3_scan.v: $(matcher_build)/3_scan.odb

$(matcher_build)/4_cts.odb: $(matcher_stamps)/cts
	@mkdir -p $(matcher_logs) $(matcher_reports)
	$(matcher_openroad) $(matcher_logs)/4_cts.log flow/matcher/cts.tcl

$(matcher_build)/5_route.odb: $(matcher_stamps)/route
	@mkdir -p $(matcher_logs) $(matcher_reports)
	$(matcher_openroad) $(matcher_logs)/5_route.log flow/matcher/route.tcl

$(matcher_build)/6_final.odb: $(matcher_stamps)/final
	@mkdir -p $(matcher_logs) $(matcher_reports)
	$(matcher_openroad) $(matcher_logs)/6_final.log flow/matcher/final.tcl

$(matcher_build)/6_final.def $(matcher_build)/6_final.v $(matcher_build)/6_final_ss.spef $(matcher_build)/6_final_ff.spef: \
	$(matcher_build)/6_final.odb

# GDS
# KLayout finds the LEF files of the .lyt relative to the DEF, and a GDS
# streamed without them loses its vias with a warning only. A run-time copy
# of the platform's .lyt names them by absolute path.
sky130hd_platform := $(FLOW_HOME)/platforms/sky130hd

$(matcher_build)/6_final.gds: $(matcher_stamps)/gds
	@mkdir -p $(matcher_logs)
	sed -e 's|<lef-files>.*</lef-files>|<lef-files>$(sky130hd_platform)/lef/sky130_fd_sc_hd.tlef</lef-files><lef-files>$(sky130hd_platform)/lef/sky130_fd_sc_hd_merged.lef</lef-files>|' \
		$(sky130hd_platform)/sky130hd.lyt > $(matcher_build)/klayout.lyt
	klayout -zz -rd design_name=matcher -rd in_def=$(matcher_build)/6_final.def \
		-rd in_files="$(sky130hd_platform)/gds/sky130_fd_sc_hd.gds" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(matcher_build)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(matcher_logs)/6_gds.log

# One session per corner, since write_timing_model takes the slow corner's
# clock-to-output into every view when several corners are loaded.
$(matcher_views)/matcher.lef $(matcher_views)/matcher_ss.lib $(matcher_views)/matcher_tt.lib \
		$(matcher_views)/matcher_ff.lib &: $(matcher_stamps)/abstract
	@mkdir -p $(matcher_logs) $(matcher_views)
	CORNER=ss ABSTRACT_DB=$(matcher_abstract_db) $(matcher_openroad) $(matcher_logs)/7_abstract_ss.log flow/matcher/abstract.tcl
	CORNER=ff ABSTRACT_DB=$(matcher_abstract_db) $(matcher_openroad) $(matcher_logs)/7_abstract_ff.log flow/matcher/abstract.tcl
	CORNER=tt ABSTRACT_DB=$(matcher_abstract_db) $(matcher_openroad) $(matcher_logs)/7_abstract_tt.log flow/matcher/abstract.tcl
ifeq ($(matcher_antenna_facts),1)
	mv $(matcher_views)/matcher.lef $(matcher_build)/7_abstract_plain.lef
	DB=$(matcher_abstract_db) SCOPE=ports OUT=$(matcher_build)/7_abstract_geometry.txt \
		$(matcher_openroad) $(matcher_logs)/7_abstract_geometry.log scripts/net_geometry.tcl
	$(PYTHON_EXE) scripts/antenna_levels.py lef --tech $(sky130hd_platform)/lef/sky130_fd_sc_hd.tlef \
		--lef $(sky130hd_platform)/lef/sky130_fd_sc_hd_merged.lef --geometry $(matcher_build)/7_abstract_geometry.txt \
		--abstract $(matcher_build)/7_abstract_plain.lef --out $(matcher_views)/matcher.lef
endif

# The mean clock arrival of the partition's registers, which the top's
# trees balance to, is written beside the views from a routed database only.
$(matcher_views)/matcher_clock.txt: $(matcher_views)/matcher_ss.lib
	@test -f $@ || { echo "$@ is missing: the views were not written from a routed database"; exit 1; }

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

# The scan shift runs on the final netlist, and must fail on the broken chain
# of tests/cases.
matcher_scan_netlist ?= $(matcher_build)/6_final.v
matcher_scan_db ?= $(matcher_build)/6_final.odb

scan-shift-matcher: $(matcher_scan_netlist) $(matcher_scan_db)
	scripts/scan_shift.sh $(matcher_scan_netlist) $(matcher_build)/scan_shift
	@mkdir -p $(matcher_build)/cases
	SCAN_DB=$(matcher_scan_db) CASE_NETLIST=$(matcher_build)/cases/scan_broken.v \
		openroad -threads $(threads) -no_init -exit tests/cases/scan_broken.tcl > $(matcher_build)/cases/scan_broken.log 2>&1
	@if scripts/scan_shift.sh $(matcher_build)/cases/scan_broken.v $(matcher_build)/cases/scan_shift \
			>> $(matcher_build)/cases/scan_broken.log 2>&1; then \
		echo "scan-shift-matcher: the broken chain passed"; exit 1; \
	fi
	@grep '^FAIL' $(matcher_build)/cases/scan_broken.log | head -3 | sed "s/^/case scan_broken: /"

# Hold buffers after the tree, against their share of the cell area, and a
# database with too many of them, which must fail.
hold_buffer_check = DB=$(1) openroad -threads $(threads) -no_init -exit scripts/hold_buffer_area.tcl

define hold_buffers_recipe
	$(call hold_buffer_check,$(1))
	@mkdir -p $(2)/cases
	DB=$(1) CASE_DB=$(2)/cases/hold_buffers_over.odb \
		openroad -threads $(threads) -no_init -exit tests/cases/hold_buffers_over.tcl > $(2)/cases/hold_buffers_over.log 2>&1
	@if $(call hold_buffer_check,$(2)/cases/hold_buffers_over.odb) >> $(2)/cases/hold_buffers_over.log 2>&1; then \
		echo "hold buffers: the bad case passed"; exit 1; \
	fi
	@grep '^FAIL' $(2)/cases/hold_buffers_over.log | sed "s/^/case hold_buffers_over: /"
endef

hold-buffers-matcher: $(matcher_build)/6_final.odb
	$(call hold_buffers_recipe,$<,$(matcher_build))

early-matcher: $(matcher_build)/3_place.odb
	signoff run signoff/matcher.toml --early $< --out $(matcher_build)/signoff_early

# Correlator top level
# Its stages are in flow/correlator/correlator.mk.
-include flow/correlator/correlator.mk

# Chamber mask ECO on the routed top (release 1.1)
-include eco/chamber_mask/eco.mk

# Four-state reset simulation
# The correlator runs in both reset orders. Each bad case removes one reset,
# or the ring node's drop of a stale request, and must end in a FAIL verdict
# (status 1), not in a run that could not start (status 2).
fourstate_cases := matcher:fourstate_window_valid_reset:together correlator:fourstate_map_valid_reset:together \
	correlator:fourstate_ring_request_kept:rst_n-first

.PHONY: fourstate fourstate-netlist

fourstate:
	scripts/fourstate.sh matcher
	scripts/fourstate.sh correlator
	scripts/fourstate.sh --reset-order rst_n-first --out build/fourstate/correlator_rst_n_first correlator
	@mkdir -p build/fourstate
	@for case in $(fourstate_cases); do \
		IFS=: read -r level name order <<< "$$case"; \
		scripts/fourstate.sh --patch tests/cases/$$name.patch --reset-order $$order --out build/fourstate/$$name $$level \
			> build/fourstate/$$name.log 2>&1; \
		status=$$?; \
		if [ $$status -ne 1 ]; then \
			cat build/fourstate/$$name.log; \
			echo "fourstate: the bad case $$name ended with status $$status instead of a FAIL verdict"; \
			exit 1; \
		fi; \
		tail -n 1 build/fourstate/$$name.log | sed "s/^/bad case $$name, as expected: /"; \
	done

fourstate-netlist: $(matcher_build)/1_synth.v $(correlator_build)/1_synth.v
	scripts/fourstate.sh --netlist $(matcher_build)/1_synth.v --out build/fourstate/matcher_netlist matcher
	scripts/fourstate.sh --netlist $(correlator_build)/1_synth.v --out build/fourstate/correlator_netlist correlator
	scripts/fourstate.sh --netlist $(correlator_build)/1_synth.v --matcher-netlist $(matcher_build)/1_synth.v \
		--out build/fourstate/netlists correlator

# Flat timing across both levels, from each level's final netlist and SPEFs
# The clock figures at ss are written whenever every sink has an arrival,
# whatever the verdicts, so that the clock reports can quote a skew that
# fails. flat-timing itself fails on the run's verdict, after its bad cases:
# a partition SPEF with a loaded input net, which must fail its budget, a
# top netlist with one SRAM clock pin unconnected, which must fail naming
# the pin and write no clock figures, and top SPEFs swapped between the
# corners or missing at ff, which must stop the run before timing.
flat_out := build/flat_timing
flat_inputs := $(correlator_build)/6_final.v $(correlator_build)/6_final_ss.spef $(correlator_build)/6_final_ff.spef \
	$(matcher_build)/6_final.v $(matcher_build)/6_final_ss.spef $(matcher_build)/6_final_ff.spef \
	$(correlator_sram_lib) $(correlator_sdc) scripts/flat_timing.sh scripts/flat_timing.tcl scripts/clock_sinks.tcl

$(correlator_flat_clock): $(flat_inputs)
	scripts/flat_timing.sh || true
	@test -f $@ || { echo "$@ was not written: see $(flat_out)/summary.txt"; exit 1; }

define flat_input_load_case
	for corner in ss ff; do \
		tests/cases/flat_timing_input_load.sh $(matcher_build)/6_final_$$corner.spef $(1)/input_load_$$corner.spef || exit 1; \
	done
	@if $(2) FLAT_MATCHER_SPEF_PREFIX=$(1)/input_load FLAT_OUT=$(1)/input_load \
			scripts/flat_timing.sh > $(1)/input_load.log 2>&1; then \
		echo "$@: the bad case input_load passed"; exit 1; \
	fi
	@grep -q '^FAIL budget u_matcher. input max' $(1)/input_load.log || \
		{ echo "$@: the bad case failed without the input budget"; exit 1; }
	@grep '^FAIL budget' $(1)/input_load.log | sed 's/^/case input_load: /'
endef

define flat_sram_clock_case
	tests/cases/flat_timing_sram_clock.sh $(1) $(2)/sram_clock.v
	@if $(3) FLAT_TOP_NETLIST=$(2)/sram_clock.v FLAT_CORNER=ss FLAT_OUT=$(2)/sram_clock \
			sta -no_init -no_splash -threads $(threads) -exit scripts/flat_timing.tcl > $(2)/sram_clock.log 2>&1; then \
		echo "$@: the bad case sram_clock passed"; exit 1; \
	fi
	@grep -q '^FAIL SRAM clock pin u_sram0/u_macro/clk1 has no clk_bx arrival' $(2)/sram_clock.log || \
		{ echo "$@: the bad case sram_clock failed without naming the pin"; exit 1; }
	@test ! -f $(2)/sram_clock/clock_ss.txt || { echo "$@: the bad case sram_clock wrote clock figures"; exit 1; }
	@grep '^FAIL SRAM' $(2)/sram_clock.log | sed 's/^/case sram_clock: /'
endef

# The cases link the top's own files under other names, so each run stops
# at the SPEF check without timing anything.
define flat_spef_corner_cases
	@rm -f $(2)/swapped_*.spef $(2)/ff_missing_*.spef
	ln -s $(abspath $(1)_ff.spef) $(2)/swapped_ss.spef
	ln -s $(abspath $(1)_ss.spef) $(2)/swapped_ff.spef
	ln -s $(abspath $(1)_ss.spef) $(2)/ff_missing_ss.spef
	@for name in swapped ff_missing; do \
		if $(3) FLAT_TOP_SPEF_PREFIX=$(2)/$$name FLAT_OUT=$(2)/$$name \
				scripts/flat_timing.sh > $(2)/$$name.log 2>&1; then \
			echo "$@: the bad case $$name passed"; exit 1; \
		fi; \
		test ! -f $(2)/$$name/summary_ss.txt || { echo "$@: the bad case $$name went on to timing"; exit 1; }; \
		grep '^FAIL top SPEF' $(2)/$$name.log | sed "s/^/case $$name: /"; \
	done
	@grep -q '^FAIL top SPEF corners: .* is not above' $(2)/swapped.log || \
		{ echo "$@: the bad case swapped failed without comparing the corners"; exit 1; }
	@grep -q '^FAIL top SPEF at ff: .* is missing' $(2)/ff_missing.log || \
		{ echo "$@: the bad case ff_missing failed without naming the file"; exit 1; }
endef

.PHONY: flat-timing
flat-timing: $(correlator_flat_clock)
	@mkdir -p $(flat_out)/cases
	$(call flat_input_load_case,$(flat_out)/cases)
	$(call flat_sram_clock_case,$(correlator_build)/6_final.v,$(flat_out)/cases)
	$(call flat_spef_corner_cases,$(correlator_build)/6_final,$(flat_out)/cases)
	@cat $(flat_out)/summary.txt
	@tail -n 1 $(flat_out)/summary.txt | grep -q '^PASS flat timing'

# IR drop summed over both levels per rail, from the two sign-off runs, and
# a top report over its share, which must fail.
.PHONY: ir-sum
ir-sum:
	python3 scripts/ir_sum.py build/signoff/correlator/report.json build/signoff/matcher/report.json
	@if python3 scripts/ir_sum.py tests/cases/ir_sum_over/correlator.json build/signoff/matcher/report.json \
			> build/signoff/ir_sum_over.log 2>&1; then \
		echo "ir-sum: the bad case passed"; exit 1; \
	fi
	@grep '^FAIL' build/signoff/ir_sum_over.log | sed "s/^/case ir_sum_over: /"

# Antenna ratios across the partition pins
# check_antennas at the top sees a partition only as its abstract, so a net
# that crosses a partition pin is judged here with both levels' routed
# geometry joined (scripts/antenna_levels.py). The cases run first: a
# partition whose driver joins its met3 pin only through met4 must fail, the
# same pin joined on met2 must pass, a top pin moved off the partition's
# port must be refused as not judged, and the abstract writer must state
# the metal of the first and not of the second.
antenna_levels_work := build/antenna_levels
antenna_levels_tech := $(sky130hd_platform)/lef/sky130_fd_sc_hd.tlef
antenna_levels_cells := $(sky130hd_platform)/lef/sky130_fd_sc_hd_merged.lef
antenna_levels_check = $(PYTHON_EXE) scripts/antenna_levels.py check --tech $(antenna_levels_tech) --lef $(antenna_levels_cells)

.PHONY: antenna-levels-cases antenna-levels antenna-levels-mask
antenna-levels-cases:
	@mkdir -p $(antenna_levels_work)/cases
	$(antenna_levels_check) tests/cases/antenna_levels_part.lef --top tests/cases/antenna_levels_top.txt \
		--partition part=tests/cases/antenna_levels_part_joined.txt --report $(antenna_levels_work)/cases/joined.rpt
	@for case in part_above:1 moved_pin:2; do \
		name=$${case%:*}; want=$${case#*:}; top=tests/cases/antenna_levels_top.txt; \
		test $$name = moved_pin && top=tests/cases/antenna_levels_moved_pin.txt; \
		$(antenna_levels_check) tests/cases/antenna_levels_part.lef --top $$top \
			--partition part=tests/cases/antenna_levels_part_above.txt --report $(antenna_levels_work)/cases/$$name.rpt \
			> $(antenna_levels_work)/cases/$$name.log 2>&1; status=$$?; \
		if [ $$status -ne $$want ]; then \
			echo "antenna-levels-cases: the bad case $$name ended with $$status, not $$want"; cat $(antenna_levels_work)/cases/$$name.log; exit 1; \
		fi; \
		grep '^FAIL' $(antenna_levels_work)/cases/$$name.log | sed "s/^/case $$name: /"; \
	done
	@for case in part_above:1 part_joined:0; do \
		name=$${case%:*}; want=$${case#*:}; \
		$(PYTHON_EXE) scripts/antenna_levels.py lef --tech $(antenna_levels_tech) --lef $(antenna_levels_cells) \
			--geometry tests/cases/antenna_levels_$$name.txt --abstract tests/cases/antenna_levels_part.lef \
			--out $(antenna_levels_work)/cases/$$name.lef > $(antenna_levels_work)/cases/$$name.lef.log || exit 1; \
		count=$$(grep -c 'ANTENNAPARTIALMETALSIDEAREA .* LAYER met3 ;' $(antenna_levels_work)/cases/$$name.lef); \
		if [ "$$count" != "$$want" ]; then \
			echo "antenna-levels-cases: the abstract of $$name states $$count pins, not $$want"; exit 1; \
		fi; \
		echo "case $$name abstract: $$count pins state their partition metal"; \
	done

# $(1) the record's name, $(2) the top's routed database
define antenna_levels_run
	@mkdir -p $(antenna_levels_work)
	DB=$(matcher_build)/6_final.odb SCOPE=ports OUT=$(antenna_levels_work)/$(1)_matcher.txt \
		openroad -threads $(threads) -no_init -exit -log $(antenna_levels_work)/$(1)_matcher.log scripts/net_geometry.tcl > /dev/null
	DB=$(2) SCOPE=macro:matcher OUT=$(antenna_levels_work)/$(1).txt \
		openroad -threads $(threads) -no_init -exit -log $(antenna_levels_work)/$(1)_top.log scripts/net_geometry.tcl > /dev/null
	$(antenna_levels_check) $(correlator_sram_lef) $(correlator_matcher_lef) --top $(antenna_levels_work)/$(1).txt \
		--partition matcher=$(antenna_levels_work)/$(1)_matcher.txt --report $(antenna_levels_work)/$(1).rpt \
		> $(antenna_levels_work)/$(1).summary; status=$$?; cat $(antenna_levels_work)/$(1).summary; exit $$status
endef

antenna-levels: antenna-levels-cases $(correlator_build)/6_final.odb
	$(call antenna_levels_run,correlator,$(correlator_build)/6_final.odb)

antenna-levels-mask: antenna-levels-cases $(mask_build)/6_final.odb
	$(call antenna_levels_run,correlator_mask,$(mask_build)/6_final.odb)

# Reports on the routed top, for the route and sign-off records: antenna
# diodes by net class, and the worst slew at the SRAM pins at ss and ff with
# the kit's max and min extraction.
.PHONY: diode-classes sram-pin-slew

# The diode report fails above DIODE_LIMIT (600 by default), and on each bad
# case: a database with one diode more than the limit added, and a database
# that is not there.
DB ?= $(correlator_build)/6_final.odb
diode_check = DB=$(1) openroad -threads $(threads) -no_init -exit scripts/diode_classes.tcl

diode-classes: $(DB)
	$(call diode_check,$(DB))
	@mkdir -p build/diode_classes
	@rm -f build/diode_classes/missing.odb build/diode_classes/missing.log
	DB=$(DB) CASE_DB=build/diode_classes/diodes_over.odb \
		openroad -threads $(threads) -no_init -exit tests/cases/diodes_over.tcl > build/diode_classes/diodes_over.log 2>&1
	@for case in diodes_over missing; do \
		if $(call diode_check,build/diode_classes/$$case.odb) >> build/diode_classes/$$case.log 2>&1; then \
			echo "diode-classes: the bad case $$case passed"; exit 1; \
		fi; \
		grep '^FAIL' build/diode_classes/$$case.log | sed "s/^/case $$case: /"; \
	done

sram-pin-slew: $(correlator_build)/6_final.odb $(correlator_build)/6_final.v
	@mkdir -p build/sram_pin_slew
	EXTRACT_DB=$< EXTRACT_PREFIX=build/sram_pin_slew/final openroad -threads $(threads) -no_init -exit \
		flow/correlator/extract.tcl > build/sram_pin_slew/extract.log 2>&1
	for corner in ss ff; do \
		CORNER=$$corner SRAM_LIB=$(correlator_sram_lib) MATCHER_VIEWS=$(correlator_matcher_views) \
			NETLIST=$(correlator_build)/6_final.v SPEF_PREFIX=build/sram_pin_slew/final \
			sta -no_init -no_splash -exit scripts/sram_pin_slew.tcl > build/sram_pin_slew/$$corner.log 2>&1 || exit 1; \
		grep -v '^Warning' build/sram_pin_slew/$$corner.log; \
	done

# Hand-off views
# Views of both levels for the integrator, from the routed databases, into
# build/handoff. make handoff reads every view back, and handoff-cases
# requires each read-back check to fail its bad inputs under tests/cases.
.PHONY: handoff handoff-cases

handoff := build/handoff
handoff_work := build/handoff_work

# Release 1.1: the top's views come from the chamber mask ECO's database and
# its flat timing, the partition's from its own build as in release 1.0.
handoff_source_matcher := build/matcher
handoff_source_correlator := build/correlator_mask
handoff_flat_source := build/flat_timing_mask
export handoff_source_correlator
handoff_openroad = openroad -threads $(threads) -no_init -exit -log
PYTHON_EXE ?= python3
export PYTHON_EXE

# Per level: LEF files of the stream, cell layouts merged in by name, fill
# rules and the slow-corner libraries that the SDC sessions read
handoff_lefs_matcher := $(sky130hd_platform)/lef/sky130_fd_sc_hd.tlef $(sky130hd_platform)/lef/sky130_fd_sc_hd_merged.lef
handoff_lefs_correlator := $(handoff_lefs_matcher) $(abspath $(correlator_sram_lef)) $(abspath $(correlator_matcher_lef))
handoff_cells_matcher := $(sky130hd_platform)/gds/sky130_fd_sc_hd.gds
handoff_cells_correlator := $(sky130hd_platform)/gds/sky130_fd_sc_hd.gds \
	$(correlator_sram_kit)/gds/$(correlator_sram_name).gds $(handoff)/matcher/matcher.gds
handoff_fill_matcher := $(handoff_work)/matcher/fill.json
handoff_fill_correlator := $(sky130hd_platform)/fill.json
handoff_slow_libs_matcher := $(slow_lib)
handoff_slow_libs_correlator := $(slow_lib) $(correlator_matcher_views)/matcher_ss.lib $(correlator_sram_lib)

# The platform's .lyt has no entry for the fill layers, and KLayout then
# streams fill to layers of its own numbering (met2 fill on 7/28). The
# run-time copy maps each metal's fill to its fill datatype.
handoff_fill_map := 'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28';

# The partition routes met1 to met4 only, so its fill stops at met4.
$(handoff_work)/matcher/fill.json: $(sky130hd_platform)/fill.json
	@mkdir -p $(dir $@)
	python3 -c 'import json, sys; rules = json.load(open(sys.argv[1])); del rules["layers"]["met5"]; json.dump(rules, open(sys.argv[2], "w"), indent=4)' $< $@

# Extraction, fill and stream, netlists and constraints of one level
# Extraction and fill each run in a session of their own, since both change
# the database. The SDC sessions read it as sign-off does at ss, with the
# max extraction and propagated clocks.
define handoff_level
$(handoff)/$(1)/$(1)_min.spef $(handoff)/$(1)/$(1)_nom.spef $(handoff)/$(1)/$(1)_max.spef &: \
		$(handoff_source_$(1))/6_final.odb flow/handoff/extract.tcl
	@mkdir -p $(handoff)/$(1) $(handoff_work)/$(1)
	DB=$(handoff_source_$(1))/6_final.odb SPEF_PREFIX=$(handoff)/$(1)/$(1) \
		$(handoff_openroad) $(handoff_work)/$(1)/extract.log flow/handoff/extract.tcl

$(handoff_work)/$(1)/klayout.lyt: $(sky130hd_platform)/sky130hd.lyt
	@mkdir -p $(handoff_work)/$(1)
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(handoff_lefs_$(1)),<lef-files>$(lef)</lef-files>)|' \
		-e "s|layer_map('|layer_map($(handoff_fill_map)'|" $$< > $$@

$(handoff)/$(1)/$(1).gds: $(handoff_source_$(1))/6_final.odb flow/handoff/fill.tcl $(handoff_work)/$(1)/klayout.lyt \
		$(handoff_fill_$(1)) $(filter $(handoff)/%,$(handoff_cells_$(1)))
	@mkdir -p $(handoff)/$(1) $(handoff_work)/$(1)
	DB=$(handoff_source_$(1))/6_final.odb FILL_RULES=$(handoff_fill_$(1)) FILL_DEF=$(handoff_work)/$(1)/6_fill.def \
		$(handoff_openroad) $(handoff_work)/$(1)/fill.log flow/handoff/fill.tcl
	klayout -zz -rd design_name=$(1) -rd in_def=$(handoff_work)/$(1)/6_fill.def \
		-rd in_files="$(handoff_cells_$(1))" -rd seal_file="" \
		-rd out_file=$$@ -rd tech_file=$(handoff_work)/$(1)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(handoff_work)/$(1)/gds.log

$(handoff)/$(1)/$(1).v: $(handoff_source_$(1))/6_final.v
	@mkdir -p $(handoff)/$(1)
	cp $$< $$@

$(handoff)/$(1)/$(1)_pg.v: $(handoff_source_$(1))/6_final_pg.v
	@mkdir -p $(handoff)/$(1)
	cp $$< $$@

$(handoff)/$(1)/$(1)_func.sdc $(handoff)/$(1)/$(1)_shift.sdc &: $(handoff_source_$(1))/6_final.odb \
		$(handoff)/$(1)/$(1)_max.spef flow/$(1)/$(1).sdc flow/handoff/sdc.tcl $(handoff_slow_libs_$(1))
	for mode in func shift; do \
		DB=$(handoff_source_$(1))/6_final.odb LIBS="$(handoff_slow_libs_$(1))" SPEF=$(handoff)/$(1)/$(1)_max.spef \
			MODE=$$$$mode SDC=flow/$(1)/$(1).sdc OUT=$(handoff)/$(1)/$(1)_$$$$mode.sdc \
			$(handoff_openroad) $(handoff_work)/$(1)/sdc_$$$$mode.log flow/handoff/sdc.tcl || exit 1; \
	done
endef
$(foreach level,matcher correlator,$(eval $(call handoff_level,$(level))))

# Partition views, as the top reads them
handoff_matcher_views := $(addprefix $(handoff)/matcher/,matcher.lef matcher_ss.lib matcher_tt.lib matcher_ff.lib)
$(handoff_matcher_views): $(handoff)/matcher/%: $(matcher_views)/%
	@mkdir -p $(dir $@)
	cp $< $@

$(handoff)/matcher/matcher_budgets.csv: flow/matcher/matcher.sdc signoff/matcher.toml flow/handoff/handoff.sh
	@mkdir -p $(dir $@)
	flow/handoff/handoff.sh budgets flow/matcher/matcher.sdc signoff/matcher.toml > $@

# Top abstract and timing models, one corner per session, each corner with
# its own extraction: max at ss, nom at tt and min at ff
handoff_correlator_views := $(handoff)/correlator/correlator.lef \
	$(addprefix $(handoff)/correlator/,correlator_ss.lib correlator_tt.lib correlator_ff.lib)
$(handoff_correlator_views) &: $(handoff_source_correlator)/6_final.odb $(handoff)/correlator/correlator_min.spef \
		$(handoff)/correlator/correlator_nom.spef $(handoff)/correlator/correlator_max.spef \
		flow/handoff/views.tcl flow/correlator/correlator.sdc $(correlator_sram_lib) \
		$(addprefix $(correlator_matcher_views)/,matcher_ss.lib matcher_tt.lib matcher_ff.lib)
	@mkdir -p $(handoff_work)/correlator
	for corner in ss:ss_100C_1v60:max tt:tt_025C_1v80:nom ff:ff_n40C_1v95:min; do \
		IFS=: read name kit extraction <<< "$$corner"; \
		DB=$(handoff_source_correlator)/6_final.odb CORNER=$$name SPEF=$(handoff)/correlator/correlator_$$extraction.spef \
			LIBS="$(lib_dir)/sky130_fd_sc_hd__$$kit.lib $(correlator_matcher_views)/matcher_$$name.lib $(correlator_sram_lib)" \
			VIEWS=$(handoff)/correlator $(handoff_openroad) $(handoff_work)/correlator/views_$$name.log \
			flow/handoff/views.tcl || exit 1; \
	done

$(handoff)/correlator/htree.tcl: flow/correlator/htree.tcl
	@mkdir -p $(dir $@)
	cp $< $@

# Flat timing across both levels comes from make flat-timing-mask, which
# this target does not run.
handoff_flat := summary_ss.txt summary_ff.txt paths_ss.rpt paths_ff.rpt boundary_ss.txt boundary_ff.txt
$(addprefix $(handoff)/correlator/flat_timing/,$(handoff_flat)): $(handoff)/correlator/flat_timing/%: $(handoff_flat_source)/%
	@mkdir -p $(dir $@)
	cp $< $@

$(addprefix $(handoff_flat_source)/,$(handoff_flat)):
	@test -f $@ || { echo "$@ is missing: make flat-timing-mask writes it"; exit 1; }

handoff_views := $(foreach level,matcher correlator,$(addprefix $(handoff)/$(level)/$(level), \
	.gds .v _pg.v _min.spef _nom.spef _max.spef _func.sdc _shift.sdc)) \
	$(handoff_matcher_views) $(handoff)/matcher/matcher_budgets.csv $(handoff_correlator_views) \
	$(handoff)/correlator/htree.tcl $(addprefix $(handoff)/correlator/flat_timing/,$(handoff_flat))

# The manifest is written after the read-back, with its result, and the
# target then fails if any check failed.
handoff: $(handoff_views) handoff-cases
	status=0; flow/handoff/handoff.sh readback || status=$$?; \
		flow/handoff/handoff.sh manifest $(handoff)/MANIFEST.txt $$status; exit $$status

# The cases read the partition's .lyt copy for its fill layers.
handoff-cases: $(handoff_work)/matcher/klayout.lyt
	flow/handoff/handoff.sh cases

# The top's abstract keeps release 1.0's pins, so the chip's integration
# views still fit. The bad case moves the clock pin by one met2 track.
.PHONY: abstract-pins
abstract-pins: $(handoff)/correlator/correlator.lef
	scripts/abstract_pins.py $< tests/fixtures/correlator_1_0_pins.txt
	@mkdir -p $(handoff_work)/cases
	awk '/^  PIN clk_bx$$/ { moved = 1 } moved && /RECT/ { $$2 += 0.46; $$4 += 0.46; moved = 0 } { print }' $< \
		> $(handoff_work)/cases/moved_clock_pin.lef
	@if scripts/abstract_pins.py $(handoff_work)/cases/moved_clock_pin.lef tests/fixtures/correlator_1_0_pins.txt \
			> $(handoff_work)/cases/moved_clock_pin.log; then \
		echo "abstract-pins: the moved clock pin passed"; exit 1; \
	fi
	@grep '^FAIL abstract' $(handoff_work)/cases/moved_clock_pin.log | sed 's/^/case moved_clock_pin: /'

# Continuous integration
# The matcher runs through placement under build/ci, with its checks.
.PHONY: ci ci-flow check-floorplan-ci signoff

ci:
	bash scripts/ci.sh

ci-flow:
	$(MAKE) --no-print-directory matcher_build=build/ci/matcher \
		matcher_abstract_db=build/ci/matcher/3_place.odb matcher_antenna_facts=0 place-matcher abstract-matcher
	BUILD_DIR=build/ci/matcher openroad -threads $(threads) -no_init -exit \
		-log build/ci/matcher/logs/check_flow.log flow/matcher/check_flow.tcl

check-floorplan-ci:
	$(MAKE) --no-print-directory matcher_build=build/ci/matcher check-floorplan

# Sign-off
# Rebuilds both levels to GDS, runs the sign-off command on each and the
# project's own checks, and fails if any of them fails.
signoff:
	bash scripts/signoff_all.sh
