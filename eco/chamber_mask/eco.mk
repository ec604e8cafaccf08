# Chamber mask ECO (release 1.1), included by the project Makefile
#
# The patches apply to copies under the ECO's build folder, never to the
# checkout, so the release 1.0 RTL, testbench and flow stay as they are and
# make still rebuilds and signs off the 1.0 database.

mask_dir := eco/chamber_mask
mask_build := build/correlator_mask
mask_source := $(mask_build)/source
mask_stamps := $(mask_build)/stamps
mask_logs := $(mask_build)/logs
mask_reports := $(mask_build)/reports

mask_patches := $(mask_dir)/rtl.patch $(mask_dir)/model.patch $(mask_dir)/tb.patch
mask_rtl_inputs := rtl/*.sv model/*.sv tb/correlator_tb.sv

.PHONY: patch-mask synth-mask eco-mask gds-mask mask-force

patch-mask: $(mask_source)/done
synth-mask: $(mask_build)/1_synth.v
eco-mask: $(mask_build)/6_final.odb
gds-mask: $(mask_build)/6_final.gds

mask-force:

# Patched copies
$(mask_stamps)/patch: $(mask_patches) $(wildcard $(mask_rtl_inputs)) mask-force
	@flow/common/stamp.sh $@ $(mask_patches) $(sort $(wildcard $(mask_rtl_inputs)))

$(mask_source)/done: $(mask_stamps)/patch
	rm -rf $(mask_source)
	mkdir -p $(mask_source)
	cp -r rtl model tb $(mask_source)/
	for patch in $(mask_patches); do \
		patch -d $(mask_source) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# Synthesis of the patched RTL
# The partition and SRAM views are those of release 1.0.
mask_synth_inputs := $(mask_source)/done $(wildcard $(mask_source)/rtl/*.sv) $(correlator_sdc) \
	flow/correlator/config.mk $(mask_dir)/config.mk flow/correlator/synth_blackbox.tcl $(correlator_sram_lib)

$(mask_stamps)/synth: $(mask_synth_inputs) mask-force
	@flow/common/stamp.sh $@ $(mask_synth_inputs)

mask_orfs := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(mask_dir)/config.mk) ECO_SOURCE=$(abspath $(mask_source)) \
	WORK_HOME=$(abspath $(mask_build)/orfs) FLOW_VARIANT=base NUM_CORES=$(correlator_threads) \
	LIB_FILES="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(abspath $(correlator_sram_lib))"

$(mask_build)/1_synth.v: $(mask_stamps)/synth
	@mkdir -p $(mask_reports)
	$(mask_orfs) do-yosys-canonicalize
	$(mask_orfs) do-yosys
	cp $(mask_build)/orfs/results/sky130hd/correlator/base/1_2_yosys.v $@
	cp $(mask_build)/orfs/reports/sky130hd/correlator/base/synth_stat.txt $(mask_reports)/synth_stat.txt

# ECO stage on the routed top
# The script reads build/correlator/6_final.odb and writes the ECO's final
# database, netlists and SPEF. It extracts in sessions of its own, as the
# 1.0 ECO stage does. It also needs the start's flat clk_bx window at ss,
# from the environment: ECO_SKEW_EARLIEST_NS and ECO_SKEW_LATEST_NS, or
# ECO_SKEW_FILE naming a file of earliest_ns and latest_ns lines. The window
# reader's bad cases run first. By default the window is the start's flat
# run at ss.
ECO_SKEW_FILE ?= $(correlator_flat_clock)
export ECO_SKEW_FILE
mask_eco_inputs := $(correlator_build)/6_final.odb $(mask_dir)/eco.tcl flow/common/held_routing.tcl $(mask_dir)/skew_window.tcl \
	$(mask_dir)/liberty_tables.py $(mask_dir)/plan_estimate.tcl tests/cases/eco_plan_estimate.tcl \
	tests/cases/eco_liberty_bad.lib $(correlator_sdc) \
	flow/correlator/extract.tcl flow/correlator/libraries.tcl flow/common/partition_antennas.tcl \
	$(correlator_sram_lef) $(correlator_sram_lib) $(correlator_matcher_lef) $(correlator_matcher_libs) \
	$(ECO_SKEW_FILE)

$(mask_stamps)/eco: $(mask_eco_inputs) mask-force
	@flow/common/stamp.sh $@ $(mask_eco_inputs)

$(mask_build)/6_final.odb: $(mask_stamps)/eco
	@mkdir -p $(mask_logs) $(mask_reports)
	tclsh tests/cases/eco_skew_window.tcl
	python3 $(mask_dir)/liberty_tables.py 0.4 $(slow_lib) > $(mask_build)/liberty_case.tcl
	tclsh tests/cases/eco_plan_estimate.tcl $(mask_build)/liberty_case.tcl
	BUILD_DIR=$(correlator_build) MATCHER_VIEWS=$(correlator_matcher_views) ECO_BUILD=$(mask_build) \
		openroad -threads $(correlator_threads) -no_init -exit -log $(mask_logs)/6_eco.log $(mask_dir)/eco.tcl

$(mask_build)/6_final.def $(mask_build)/6_final.v $(mask_build)/6_final_pg.v $(mask_build)/6_final_ss.spef \
		$(mask_build)/6_final_ff.spef: \
	$(mask_build)/6_final.odb

# GDS, streamed as for release 1.0
mask_gds_inputs := $(mask_build)/6_final.def $(correlator_matcher_gds)

$(mask_stamps)/gds: $(mask_gds_inputs) mask-force
	@flow/common/stamp.sh $@ $(mask_gds_inputs)

$(mask_build)/6_final.gds: $(mask_stamps)/gds
	@mkdir -p $(mask_logs)
	sed -e 's|<lef-files>.*</lef-files>|<lef-files>$(sky130hd_platform)/lef/sky130_fd_sc_hd.tlef</lef-files><lef-files>$(sky130hd_platform)/lef/sky130_fd_sc_hd_merged.lef</lef-files><lef-files>$(abspath $(correlator_sram_lef))</lef-files><lef-files>$(abspath $(correlator_matcher_lef))</lef-files>|' \
		$(sky130hd_platform)/sky130hd.lyt > $(mask_build)/klayout.lyt
	klayout -zz -rd design_name=correlator -rd in_def=$(mask_build)/6_final.def \
		-rd in_files="$(correlator_gds_cells)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(mask_build)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(mask_logs)/6_gds.log

# Own checks on the ECO top
include $(mask_dir)/checks.mk
