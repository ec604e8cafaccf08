# Own checks on the chamber mask ECO top

# Inputs and output folders
# Every input can be pointed elsewhere, for example mask_final=build/correlator
# runs the checks on release 1.0's final top, and mask_checks moves all their
# folders.
mask_final ?= $(mask_build)
mask_netlist ?= $(mask_final)/6_final.v
mask_db ?= $(mask_final)/6_final.odb
mask_spef_prefix ?= $(mask_final)/6_final
mask_synth_netlist ?= $(mask_build)/1_synth.v
mask_rtl_patch ?= $(mask_dir)/rtl.patch
mask_scan_insert ?= $(mask_reports)/scan_insert.txt
mask_scan_base ?= $(correlator_build)/6_final.v
mask_signoff_report ?= build/signoff/correlator_mask/report.json
mask_matcher_report ?= build/signoff/matcher/report.json
mask_checks ?= build

mask_scan_out = $(mask_checks)/scan_shift_mask
mask_flat_out = $(mask_checks)/flat_timing_mask
mask_clock_out = $(mask_checks)/clock_report_mask
mask_hold_out = $(mask_checks)/hold_buffers_mask
mask_floorplan_out = $(mask_checks)/check_floorplan_mask
mask_ir_out = $(mask_checks)/ir_sum_mask
mask_fourstate_out = $(mask_checks)/fourstate_mask

# The inputs are tested in each recipe and are no prerequisites, because
# their rules would start the ECO or a release 1.0 stage again.
mask_require = for file in $(1); do [ -r $$file ] || { echo "$@: $$file is missing"; exit 1; }; done

.PHONY: checks-mask scan-order-cases scan-shift-mask flat-timing-mask clock-report-mask hold-buffers-mask \
	check-floorplan-mask ir-sum-mask fourstate-mask

checks-mask: scan-shift-mask flat-timing-mask clock-report-mask hold-buffers-mask check-floorplan-mask \
	ir-sum-mask fourstate-mask

# Scan order
# A bad stitch must end in a FAIL verdict with a fork (status 1), not in a
# check that could not run (status 2).
define mask_bad_stitch
	python3 tests/cases/scan_bad_stitch.py $(1) $(2) $(3)/scan_bad_stitch.v
	@python3 scripts/scan_order.py $(3)/scan_bad_stitch.v --expect-from $(mask_scan_base) --insert $(2) \
		> $(3)/scan_bad_stitch.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL chain [0-9]*: fork after' $(3)/scan_bad_stitch.log; then \
		cat $(3)/scan_bad_stitch.log; \
		echo "$@: the bad stitch ended with status $$status and without a fork"; exit 1; \
	fi
	@grep '^FAIL' $(3)/scan_bad_stitch.log | sed "s/^/case scan_bad_stitch: /"
endef

# The order check on release 1.0's top: unchanged, with four flops stitched
# in after a config bank flop of chain 4, and with those flops hung off it.
mask_order_cases = $(mask_scan_out)/order_cases
mask_stitch_anchor := u_ring/u_config_bank/map_valid[3]$$_SDFFE_PN0P_

scan-order-cases:
	@$(call mask_require,$(mask_scan_base))
	@mkdir -p $(mask_order_cases)
	@: > $(mask_order_cases)/unchanged.txt
	python3 scripts/scan_order.py $(mask_scan_base) --expect-from $(mask_scan_base) \
		--insert $(mask_order_cases)/unchanged.txt
	python3 tests/cases/scan_good_stitch.py $(mask_scan_base) $(mask_order_cases)/good_stitch.v \
		$(mask_order_cases)/good_stitch.txt --after '$(mask_stitch_anchor)'
	python3 scripts/scan_order.py $(mask_order_cases)/good_stitch.v --expect-from $(mask_scan_base) \
		--insert $(mask_order_cases)/good_stitch.txt
	$(call mask_bad_stitch,$(mask_order_cases)/good_stitch.v,$(mask_order_cases)/good_stitch.txt,$(mask_order_cases))

# Scan order and shift on the ECO top
# The order is release 1.0's with the ECO's insertions.
scan-shift-mask: scan-order-cases
	@$(call mask_require,$(mask_netlist) $(mask_db) $(mask_scan_insert) $(mask_scan_base) $(correlator_scan_matcher))
	@mkdir -p $(mask_scan_out)/cases
	python3 scripts/scan_order.py $(mask_netlist) --expect-from $(mask_scan_base) --insert $(mask_scan_insert) \
		--out $(mask_scan_out)/order
	$(call mask_bad_stitch,$(mask_netlist),$(mask_scan_insert),$(mask_scan_out)/cases)
	scripts/scan_shift.sh $(mask_netlist) $(mask_scan_out)/scan_shift $(correlator_scan_matcher)
	SCAN_DB=$(mask_db) CASE_NETLIST=$(mask_scan_out)/cases/scan_broken_correlator.v \
		openroad -threads $(correlator_threads) -no_init -exit tests/cases/scan_broken_correlator.tcl \
		> $(mask_scan_out)/cases/scan_broken_correlator.log 2>&1
	@if scripts/scan_shift.sh $(mask_scan_out)/cases/scan_broken_correlator.v $(mask_scan_out)/cases/scan_shift \
			$(correlator_scan_matcher) >> $(mask_scan_out)/cases/scan_broken_correlator.log 2>&1; then \
		echo "scan-shift-mask: the broken chain passed"; exit 1; \
	fi
	@grep '^FAIL' $(mask_scan_out)/cases/scan_broken_correlator.log | head -3 | sed "s/^/case scan_broken_correlator: /"

# Flat timing
# The bad cases are release 1.0's: a loaded input net of the partition's
# SPEFs, one SRAM clock pin unconnected in the ECO top's netlist, and the ECO
# top's SPEFs swapped between the corners or missing at ff. The clock figures
# are kept whatever the verdicts, for the clock report.
mask_spefs = $(mask_spef_prefix)_ss.spef $(mask_spef_prefix)_ff.spef
mask_flat = FLAT_TOP_NETLIST=$(mask_netlist) FLAT_TOP_SPEF_PREFIX=$(mask_spef_prefix) FLAT_SRAM_LIB=$(correlator_sram_lib) \
	FLAT_MATCHER_NETLIST=$(matcher_build)/6_final.v FLAT_MATCHER_SPEF_PREFIX=$(matcher_build)/6_final
mask_flat_clock = $(mask_flat_out)/clock_ss.txt

flat-timing-mask:
	@$(call mask_require,$(mask_netlist) $(mask_spefs) $(correlator_sram_lib) $(matcher_build)/6_final.v \
		$(matcher_build)/6_final_ss.spef $(matcher_build)/6_final_ff.spef)
	$(mask_flat) FLAT_OUT=$(mask_flat_out) scripts/flat_timing.sh || true
	@test -f $(mask_flat_clock) || { echo "$@: $(mask_flat_clock) was not written, see $(mask_flat_out)/summary.txt"; exit 1; }
	@mkdir -p $(mask_flat_out)/cases
	$(call flat_input_load_case,$(mask_flat_out)/cases,$(mask_flat))
	$(call flat_sram_clock_case,$(mask_netlist),$(mask_flat_out)/cases,$(mask_flat))
	$(call flat_spef_corner_cases,$(mask_spef_prefix),$(mask_flat_out)/cases,$(mask_flat))
	@tail -n 1 $(mask_flat_out)/summary.txt | grep -q '^PASS flat timing'

# Clock report
# The ECO has no tree stage of its own, so the report reads its final
# database. BUILD_DIR only locates the SRAM view, which the ECO keeps.
# Insertion and skew come from flat-timing-mask, whose clock file must be
# newer than the netlist and SPEF it timed.
clock-report-mask:
	@$(call mask_require,$(mask_db) $(correlator_sram_lib) $(correlator_matcher_views)/matcher_ss.lib $(mask_flat_clock))
	@for file in $(mask_netlist) $(mask_spefs); do \
		[ $(mask_flat_clock) -nt $$file ] || { echo "$@: $(mask_flat_clock) is older than $$file, run make flat-timing-mask"; exit 1; }; \
	done
	@mkdir -p $(mask_clock_out)
	$(call correlator_clock_case,$(mask_db),$(mask_clock_out)/cases)
	$(call correlator_clock_report,$(mask_db),$(mask_flat_clock)) | tee $(mask_clock_out)/clock_report.log

# Hold buffer area
hold-buffers-mask:
	@$(call mask_require,$(mask_db))
	$(call hold_buffers_recipe,$(mask_db),$(mask_hold_out))

# Floorplan rules on the final database
check-floorplan-mask:
	@$(call mask_require,$(mask_db))
	@mkdir -p $(mask_floorplan_out)/cases
	$(call correlator_check,$(mask_db)) | tee $(mask_floorplan_out)/check_floorplan.log
	@for case in $(correlator_cases); do \
		PLACED_DB=$(mask_db) CASE_DB=$(mask_floorplan_out)/cases/$$case.odb \
			openroad -threads $(correlator_threads) -no_init -exit tests/cases/$$case.tcl \
			> $(mask_floorplan_out)/cases/$$case.log 2>&1 || exit 1; \
		if $(call correlator_check,$(mask_floorplan_out)/cases/$$case.odb) \
				>> $(mask_floorplan_out)/cases/$$case.log 2>&1; then \
			echo "check-floorplan-mask: the bad case $$case passed"; exit 1; \
		fi; \
		grep '^FAIL' $(mask_floorplan_out)/cases/$$case.log | sed "s/^/case $$case: /"; \
	done

# IR drop summed with the partition's, which the ECO leaves as it is
ir-sum-mask:
	@$(call mask_require,$(mask_signoff_report) $(mask_matcher_report))
	@mkdir -p $(mask_ir_out)
	python3 scripts/ir_sum.py $(mask_signoff_report) $(mask_matcher_report) | tee $(mask_ir_out)/ir_sum.log
	@if python3 scripts/ir_sum.py tests/cases/ir_sum_over/correlator.json $(mask_matcher_report) \
			> $(mask_ir_out)/ir_sum_over.log 2>&1; then \
		echo "ir-sum-mask: the bad case passed"; exit 1; \
	fi
	@grep '^FAIL' $(mask_ir_out)/ir_sum_over.log | sed "s/^/case ir_sum_over: /"

# Four-state simulations
# Each bad case is the patched RTL with one reset taken out, written as one
# patch against rtl/. Release 1.0's map_valid case no longer applies as it
# stands, because the MASK reset now follows that line, so it goes in with
# fuzz. The mask_reset case takes the reset off MASK itself.
mask_fourstate_cases := map_valid_reset mask_reset

fourstate-mask:
	@$(call mask_require,$(mask_rtl_patch) $(mask_synth_netlist) $(mask_netlist) $(matcher_build)/1_synth.v \
		$(matcher_build)/6_final.v)
	scripts/fourstate.sh --patch $(mask_rtl_patch) --out $(mask_fourstate_out)/correlator correlator
	scripts/fourstate.sh --patch $(mask_rtl_patch) --reset-order rst_n-first --out $(mask_fourstate_out)/correlator_rst_n_first \
		correlator
	@for name in $(mask_fourstate_cases); do \
		work=$(mask_fourstate_out)/cases/$$name; \
		rm -rf $$work && mkdir -p $$work/a $$work/b && cp -r rtl $$work/a/ && cp -r rtl $$work/b/ && \
			patch -s -p1 -d $$work/b < $(mask_rtl_patch) || exit 1; \
		case $$name in \
			map_valid_reset) patch -s -F3 --no-backup-if-mismatch -p1 -d $$work/b \
				< tests/cases/fourstate_map_valid_reset.patch ;; \
			mask_reset) grep -q 'chamber_mask <= 4.d0;' $$work/b/rtl/config_bank.sv && \
				sed -i '/chamber_mask <= 4.d0;/d' $$work/b/rtl/config_bank.sv ;; \
		esac || { echo "fourstate-mask: the bad case $$name cannot be made"; exit 1; }; \
		(cd $$work && diff -ruN a/rtl b/rtl) > $$work.patch; \
		scripts/fourstate.sh --patch $$work.patch --out $$work/run correlator > $$work.log 2>&1; \
		status=$$?; \
		if [ $$status -ne 1 ]; then \
			cat $$work.log; \
			echo "fourstate-mask: the bad case $$name ended with status $$status instead of a FAIL verdict"; \
			exit 1; \
		fi; \
		tail -n 1 $$work.log | sed "s/^/bad case $$name, as expected: /"; \
	done
	scripts/fourstate.sh --netlist $(mask_synth_netlist) --out $(mask_fourstate_out)/correlator_netlist correlator
	scripts/fourstate.sh --netlist $(mask_synth_netlist) --matcher-netlist $(matcher_build)/1_synth.v \
		--out $(mask_fourstate_out)/netlists correlator
	scripts/fourstate.sh --unit-delay --stitched --netlist $(mask_netlist) --matcher-netlist $(matcher_build)/6_final.v \
		--out $(mask_fourstate_out)/final correlator
