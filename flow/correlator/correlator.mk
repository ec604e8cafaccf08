# Correlator top-level flow, included by the project Makefile
#
# Each stage depends on a stamp that changes only when the content of the
# stage's inputs changes (flow/common/stamp.sh).

correlator_build := build/correlator
correlator_threads := 4
correlator_stamps := $(correlator_build)/stamps
correlator_reports := $(correlator_build)/reports
correlator_logs := $(correlator_build)/logs
correlator_matcher_views := build/matcher/views

correlator_rtl := $(sort $(wildcard rtl/*.sv))
correlator_sdc := flow/correlator/correlator.sdc
correlator_openroad := BUILD_DIR=$(correlator_build) MATCHER_VIEWS=$(correlator_matcher_views) \
	openroad -threads $(correlator_threads) -no_init -exit -log

correlator_sram_name := sky130_sram_1kbyte_1rw1r_32x256_8
correlator_sram_kit := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
correlator_sram_lib := $(correlator_build)/views/$(correlator_sram_name).lib
correlator_sram_lef := $(correlator_build)/views/$(correlator_sram_name).lef
correlator_matcher_lef := $(correlator_build)/views/matcher.lef
correlator_matcher_libs := $(correlator_matcher_views)/matcher_ss.lib $(correlator_matcher_views)/matcher_ff.lib
correlator_matcher_clock := $(correlator_matcher_views)/matcher_clock.txt
correlator_matcher_gds := $(dir $(correlator_matcher_views))6_final.gds

.PHONY: synth-correlator floorplan-correlator pdn-correlator place-correlator scan-correlator \
	htree-correlator cts-correlator route-correlator eco-correlator final-correlator gds-correlator \
	congestion-correlator early-correlator check-floorplan-correlator clock-report-correlator \
	hold-buffers-correlator scan-shift-correlator clock-report-correlator-final tree-skew-correlator \
	matcher-clock-range correlator-force

synth-correlator: $(correlator_build)/1_synth.v
floorplan-correlator: $(correlator_build)/2_1_floorplan.odb
pdn-correlator: $(correlator_build)/2_2_pdn.odb
place-correlator: $(correlator_build)/3_place.odb
scan-correlator: $(correlator_build)/3_scan.odb
htree-correlator: $(correlator_build)/4_1_htree.odb
cts-correlator: $(correlator_build)/4_cts.odb
route-correlator: $(correlator_build)/5_route.odb
eco-correlator: $(correlator_build)/5_3_eco.odb
final-correlator: $(correlator_build)/6_final.odb
gds-correlator: $(correlator_build)/6_final.gds

correlator-force:

# Stamps
correlator_synth_inputs := $(correlator_rtl) $(correlator_sdc) flow/correlator/config.mk flow/correlator/synth_blackbox.tcl $(correlator_sram_lib)
correlator_floorplan_inputs := $(correlator_build)/1_synth.v $(correlator_sdc) flow/correlator/floorplan.tcl \
	flow/correlator/libraries.tcl $(correlator_sram_lef) $(correlator_sram_lib) $(correlator_matcher_lef) $(correlator_matcher_libs)
correlator_pdn_inputs := $(correlator_build)/2_1_floorplan.odb flow/correlator/pdn.tcl
correlator_place_inputs := $(correlator_build)/2_2_pdn.odb $(correlator_sdc) flow/correlator/place.tcl \
	flow/correlator/libraries.tcl flow/correlator/report_timing.tcl flow/correlator/move_off_macros.tcl \
	$(correlator_sram_lib) $(correlator_matcher_libs)
correlator_scan_inputs := $(correlator_build)/3_place.odb $(correlator_sdc) flow/correlator/scan.tcl \
	flow/correlator/libraries.tcl flow/correlator/move_off_macros.tcl $(correlator_sram_lib) $(correlator_matcher_libs)
correlator_htree_inputs := $(correlator_build)/3_scan.odb $(correlator_sdc) flow/correlator/htree.tcl \
	flow/correlator/libraries.tcl $(correlator_sram_lib) $(correlator_matcher_libs)
correlator_cts_inputs := $(correlator_build)/4_1_htree.odb $(correlator_sdc) flow/correlator/cts.tcl \
	flow/correlator/libraries.tcl flow/correlator/move_off_macros.tcl flow/common/report_stage.tcl \
	$(correlator_matcher_clock) $(correlator_sram_lib) $(correlator_matcher_libs)
correlator_route_inputs := $(correlator_build)/4_cts.odb $(correlator_sdc) flow/correlator/route.tcl flow/correlator/antennas.tcl \
	flow/common/partition_antennas.tcl flow/correlator/libraries.tcl flow/common/report_stage.tcl \
	$(correlator_sram_lef) $(correlator_sram_lib) $(correlator_matcher_lef) $(correlator_matcher_libs)
correlator_eco_inputs := $(correlator_build)/5_route.odb $(correlator_sdc) flow/correlator/eco.tcl \
	flow/common/held_routing.tcl flow/common/partition_antennas.tcl flow/correlator/extract.tcl \
	flow/correlator/libraries.tcl flow/common/report_stage.tcl \
	$(correlator_sram_lef) $(correlator_sram_lib) $(correlator_matcher_lef) $(correlator_matcher_libs)
correlator_final_inputs := $(correlator_build)/5_3_eco.odb $(correlator_sdc) flow/correlator/final.tcl \
	flow/correlator/libraries.tcl flow/common/report_stage.tcl flow/common/final.tcl \
	$(correlator_sram_lib) $(correlator_matcher_libs)
correlator_gds_inputs := $(correlator_build)/6_final.def $(correlator_matcher_gds)

$(correlator_stamps)/synth: $(correlator_synth_inputs) correlator-force
	@flow/common/stamp.sh $@ $(correlator_synth_inputs)

$(correlator_stamps)/floorplan: $(correlator_floorplan_inputs) correlator-force
	@flow/common/stamp.sh $@ $(correlator_floorplan_inputs)

$(correlator_stamps)/pdn: $(correlator_pdn_inputs) correlator-force
	@flow/common/stamp.sh $@ $(correlator_pdn_inputs)

$(correlator_stamps)/place: $(correlator_place_inputs) correlator-force
	@flow/common/stamp.sh $@ $(correlator_place_inputs)

$(correlator_stamps)/scan: $(correlator_scan_inputs) correlator-force
	@flow/common/stamp.sh $@ $(correlator_scan_inputs)

$(correlator_stamps)/htree: $(correlator_htree_inputs) correlator-force
	@flow/common/stamp.sh $@ $(correlator_htree_inputs)

$(correlator_stamps)/cts: $(correlator_cts_inputs) correlator-force
	@flow/common/stamp.sh $@ $(correlator_cts_inputs)

$(correlator_stamps)/route: $(correlator_route_inputs) correlator-force
	@flow/common/stamp.sh $@ $(correlator_route_inputs)

$(correlator_stamps)/eco: $(correlator_eco_inputs) correlator-force
	@flow/common/stamp.sh $@ $(correlator_eco_inputs)

$(correlator_stamps)/final: $(correlator_final_inputs) correlator-force
	@flow/common/stamp.sh $@ $(correlator_final_inputs)

$(correlator_stamps)/gds: $(correlator_gds_inputs) correlator-force
	@flow/common/stamp.sh $@ $(correlator_gds_inputs)

# Run-time copies of the SRAM views
# The Liberty view limits the address and mask pins to 0.04 ns of slew, which
# no kit cell meets and which stops repair_design at the slow corner. The
# copy drops that limit, and the SDC's own limit applies instead.
$(correlator_sram_lib): $(correlator_sram_kit)/lib/$(correlator_sram_name)_TT_1p8V_25C.lib
	@mkdir -p $(dir $@)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# The LEF gives no antenna gate area, so nets into the macro can break the
# antenna rule while check_antennas passes. The copy gives every input pin
# the gate area of a small kit input.
$(correlator_sram_lef): $(correlator_sram_kit)/lef/$(correlator_sram_name).lef
	@mkdir -p $(dir $@)
	awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# The partition's abstract gives no antenna gate area either, so the copy
# gives its inputs the same.
$(correlator_matcher_lef): $(correlator_matcher_views)/matcher.lef
	@mkdir -p $(dir $@)
	awk '{ print } /DIRECTION INPUT/ { print "    ANTENNAGATEAREA 0.06 ;" }' $< > $@

# Synthesis with ORFS, the matcher as a black box
# ABC maps against the slow corner, where the clock is specified. The ORFS
# platform sets LIB_FILES itself, so it is given on the command line, with
# the SRAM view that makes the macro a black box.
correlator_orfs := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/correlator/config.mk) \
	WORK_HOME=$(abspath $(correlator_build)/orfs) FLOW_VARIANT=base NUM_CORES=$(correlator_threads) \
	LIB_FILES="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(abspath $(correlator_sram_lib))"

$(correlator_build)/1_synth.v: $(correlator_stamps)/synth
	@mkdir -p $(correlator_reports)
	$(correlator_orfs) do-yosys-canonicalize
	$(correlator_orfs) do-yosys
	cp $(correlator_build)/orfs/results/sky130hd/correlator/base/1_2_yosys.v $@
	cp $(correlator_build)/orfs/reports/sky130hd/correlator/base/synth_stat.txt $(correlator_reports)/synth_stat.txt

# Floorplan, power grid and placement in OpenROAD
$(correlator_build)/2_1_floorplan.odb: $(correlator_stamps)/floorplan
	@mkdir -p $(correlator_logs) $(correlator_reports)
	$(correlator_openroad) $(correlator_logs)/2_1_floorplan.log flow/correlator/floorplan.tcl

$(correlator_build)/2_2_pdn.odb: $(correlator_stamps)/pdn
	@mkdir -p $(correlator_logs)
	$(correlator_openroad) $(correlator_logs)/2_2_pdn.log flow/correlator/pdn.tcl

$(correlator_build)/3_place.odb: $(correlator_stamps)/place
	@mkdir -p $(correlator_logs) $(correlator_reports)
	$(correlator_openroad) $(correlator_logs)/3_place.log flow/correlator/place.tcl

# Scan chains 4 to 7, the H-tree, the trees below it and routing
$(correlator_build)/3_scan.odb: $(correlator_stamps)/scan
	@mkdir -p $(correlator_logs) $(correlator_reports)
	$(correlator_openroad) $(correlator_logs)/3_scan.log flow/correlator/scan.tcl

$(correlator_build)/3_scan.v: $(correlator_build)/3_scan.odb

$(correlator_build)/4_1_htree.odb: $(correlator_stamps)/htree
	@mkdir -p $(correlator_logs) $(correlator_reports)
	$(correlator_openroad) $(correlator_logs)/4_1_htree.log flow/correlator/htree.tcl

$(correlator_build)/4_cts.odb: $(correlator_stamps)/cts
	@mkdir -p $(correlator_logs) $(correlator_reports)
	$(correlator_openroad) $(correlator_logs)/4_2_cts.log flow/correlator/cts.tcl

$(correlator_build)/5_route.odb: $(correlator_stamps)/route
	@mkdir -p $(correlator_logs) $(correlator_reports)
	$(correlator_openroad) $(correlator_logs)/5_route.log flow/correlator/route.tcl

# ECO on the routed database, then fill and the final views
$(correlator_build)/5_3_eco.odb: $(correlator_stamps)/eco
	@mkdir -p $(correlator_logs) $(correlator_reports)
	$(correlator_openroad) $(correlator_logs)/5_3_eco.log flow/correlator/eco.tcl

$(correlator_build)/6_final.odb: $(correlator_stamps)/final
	@mkdir -p $(correlator_logs) $(correlator_reports)
	$(correlator_openroad) $(correlator_logs)/6_final.log flow/correlator/final.tcl

$(correlator_build)/6_final.def $(correlator_build)/6_final.v $(correlator_build)/6_final_ss.spef \
		$(correlator_build)/6_final_ff.spef: \
	$(correlator_build)/6_final.odb

# GDS
# The partitions' and SRAMs' layouts are merged in by cell name. The .lyt
# copy names every LEF by absolute path, as for the partition.
correlator_gds_cells := $(sky130hd_platform)/gds/sky130_fd_sc_hd.gds \
	$(correlator_sram_kit)/gds/$(correlator_sram_name).gds $(correlator_matcher_gds)

$(correlator_build)/6_final.gds: $(correlator_stamps)/gds
	@mkdir -p $(correlator_logs)
	sed -e 's|<lef-files>.*</lef-files>|<lef-files>$(sky130hd_platform)/lef/sky130_fd_sc_hd.tlef</lef-files><lef-files>$(sky130hd_platform)/lef/sky130_fd_sc_hd_merged.lef</lef-files><lef-files>$(abspath $(correlator_sram_lef))</lef-files><lef-files>$(abspath $(correlator_matcher_lef))</lef-files>|' \
		$(sky130hd_platform)/sky130hd.lyt > $(correlator_build)/klayout.lyt
	klayout -zz -rd design_name=correlator -rd in_def=$(correlator_build)/6_final.def \
		-rd in_files="$(correlator_gds_cells)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(correlator_build)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(correlator_logs)/6_gds.log

# Clock report at ss
# The tree and the tap spread come from the database, insertion and skew
# from the flat run, so both reports need the routed top. A clock file
# without its latest sink must fail the report.
correlator_flat_clock := build/flat_timing/clock_ss.txt
correlator_clock_report = BUILD_DIR=$(correlator_build) MATCHER_VIEWS=$(correlator_matcher_views) CTS_DB=$(1) \
	FLAT_CLOCK=$(2) openroad -threads $(correlator_threads) -no_init -exit scripts/clock_report.tcl

define correlator_clock_case
	@mkdir -p $(2)
	@if $(call correlator_clock_report,$(1),tests/cases/clock_flat_incomplete.txt) > $(2)/clock_flat_incomplete.log 2>&1; then \
		echo "$@: the bad case clock_flat_incomplete passed"; exit 1; \
	fi
	@grep -q '^FAIL flat clock figures: .* has no latest_pin' $(2)/clock_flat_incomplete.log || \
		{ echo "$@: the bad case clock_flat_incomplete failed for another reason"; exit 1; }
	@grep '^FAIL flat' $(2)/clock_flat_incomplete.log | sed 's/^/case clock_flat_incomplete: /'
endef

clock-report-correlator: $(correlator_build)/4_cts.odb $(correlator_flat_clock)
	$(call correlator_clock_case,$<,$(correlator_build)/cases)
	$(call correlator_clock_report,$<,$(correlator_flat_clock))

# The same report on the final database, behind the ECO stage's repeaters
clock-report-correlator-final: $(correlator_build)/6_final.odb $(correlator_flat_clock)
	$(call correlator_clock_case,$<,$(correlator_build)/cases)
	$(call correlator_clock_report,$<,$(correlator_flat_clock))

# Tree-stage estimate of the skew, before routing
# Each partition counts as its tap arrival plus the range of its own
# insertion, measured on its routed database. The file goes beside the
# build, not into the views, which the top's stages take as inputs. A tree
# with one SRAM clock pin cut off must fail.
correlator_matcher_range := $(dir $(correlator_matcher_views))clock_range_ss.txt
correlator_tree_skew = TREE_DB=$(1) SRAM_LIB=$(correlator_sram_lib) MATCHER_VIEWS=$(correlator_matcher_views) \
	MATCHER_CLOCK_RANGE=$(correlator_matcher_range) openroad -threads $(correlator_threads) -no_init -exit scripts/tree_skew.tcl

$(correlator_matcher_range): $(dir $(correlator_matcher_views))6_final.odb $(dir $(correlator_matcher_views))6_final_ss.spef \
		scripts/matcher_clock_range.tcl
	MATCHER_DB=$< MATCHER_SPEF=$(dir $(correlator_matcher_views))6_final_ss.spef MATCHER_CLOCK_RANGE=$@ \
		openroad -threads $(correlator_threads) -no_init -exit scripts/matcher_clock_range.tcl

matcher-clock-range: $(correlator_matcher_range)

tree-skew-correlator: $(correlator_build)/4_cts.odb $(correlator_matcher_range)
	@mkdir -p $(correlator_build)/cases
	TREE_DB=$< CASE_DB=$(correlator_build)/cases/tree_sram_clock_cut.odb \
		openroad -threads $(correlator_threads) -no_init -exit tests/cases/tree_sram_clock_cut.tcl \
		> $(correlator_build)/cases/tree_sram_clock_cut.log 2>&1
	@if $(call correlator_tree_skew,$(correlator_build)/cases/tree_sram_clock_cut.odb) \
			>> $(correlator_build)/cases/tree_sram_clock_cut.log 2>&1; then \
		echo "tree-skew-correlator: the bad case tree_sram_clock_cut passed"; exit 1; \
	fi
	@grep -q '^FAIL SRAM pins: no clk_bx arrival at u_sram0/u_macro/clk1' $(correlator_build)/cases/tree_sram_clock_cut.log || \
		{ echo "tree-skew-correlator: the bad case failed without naming the pin"; exit 1; }
	@grep '^FAIL' $(correlator_build)/cases/tree_sram_clock_cut.log | sed 's/^/case tree_sram_clock_cut: /'
	$(call correlator_tree_skew,$<) | tee $(correlator_build)/reports/tree_skew.log

# Global route of the placed top, for its overflow only
congestion-correlator: $(correlator_build)/3_place.odb
	@mkdir -p $(correlator_logs) $(correlator_reports)
	$(correlator_openroad) $(correlator_logs)/3_congestion.log flow/correlator/report_congestion.tcl

# Checks
# The floorplan check runs on the placed database, and must fail on each bad
# case under tests/cases.
correlator_cases := correlator_flipped_sram
correlator_check = PLACED_DB=$(1) openroad -threads $(correlator_threads) -no_init -exit \
	scripts/check_floorplan_correlator.tcl

check-floorplan-correlator: $(correlator_build)/3_place.odb
	$(call correlator_check,$<)
	@mkdir -p $(correlator_build)/cases
	@for case in $(correlator_cases); do \
		PLACED_DB=$< CASE_DB=$(correlator_build)/cases/$$case.odb \
			openroad -threads $(correlator_threads) -no_init -exit tests/cases/$$case.tcl \
			> $(correlator_build)/cases/$$case.log 2>&1 || exit 1; \
		if $(call correlator_check,$(correlator_build)/cases/$$case.odb) \
				>> $(correlator_build)/cases/$$case.log 2>&1; then \
			echo "check-floorplan-correlator: the bad case $$case passed"; exit 1; \
		fi; \
		grep '^FAIL' $(correlator_build)/cases/$$case.log | sed "s/^/case $$case: /"; \
	done

# The scan shift runs on the final top netlist with the final partition
# netlist, and must fail on the broken chain of tests/cases.
correlator_scan_netlist ?= $(correlator_build)/6_final.v
correlator_scan_db ?= $(correlator_build)/6_final.odb
correlator_scan_matcher ?= $(dir $(correlator_matcher_views))6_final.v

scan-shift-correlator: $(correlator_scan_netlist) $(correlator_scan_db) $(correlator_scan_matcher)
	scripts/scan_shift.sh $(correlator_scan_netlist) $(correlator_build)/scan_shift $(correlator_scan_matcher)
	@mkdir -p $(correlator_build)/cases
	SCAN_DB=$(correlator_scan_db) CASE_NETLIST=$(correlator_build)/cases/scan_broken_correlator.v \
		openroad -threads $(correlator_threads) -no_init -exit tests/cases/scan_broken_correlator.tcl \
		> $(correlator_build)/cases/scan_broken_correlator.log 2>&1
	@if scripts/scan_shift.sh $(correlator_build)/cases/scan_broken_correlator.v \
			$(correlator_build)/cases/scan_shift $(correlator_scan_matcher) \
			>> $(correlator_build)/cases/scan_broken_correlator.log 2>&1; then \
		echo "scan-shift-correlator: the broken chain passed"; exit 1; \
	fi
	@grep '^FAIL' $(correlator_build)/cases/scan_broken_correlator.log | head -3 | sed "s/^/case scan_broken_correlator: /"

hold-buffers-correlator: $(correlator_build)/6_final.odb
	$(call hold_buffers_recipe,$<,$(correlator_build))

early-correlator: $(correlator_build)/3_place.odb
	signoff run signoff/correlator.toml --early $< --out $(correlator_build)/signoff_early
