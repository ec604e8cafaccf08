#!/usr/bin/env bash
# Rebuilds both levels to GDS and the chamber mask ECO on the routed top, runs
# the sign-off command on each and the project's own checks on both tops,
# goes on after a failure and ends with one summary.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/signoff_all
mkdir -p $log_dir
source scripts/checks.sh

# Partition
# Its checks run beside the top's layout, which only reads its views.
partition_checks="matcher_floorplan matcher_scan_shift matcher_hold_buffers matcher_signoff"
matcher_built=1
if check matcher_layout make abstract-matcher gds-matcher; then
    check_later matcher_floorplan make check-floorplan
    check_later matcher_scan_shift make scan-shift-matcher
    check_later matcher_hold_buffers make hold-buffers-matcher
    check_later matcher_signoff signoff_check $log_dir/matcher_signoff.out signoff/matcher.toml --out build/signoff/matcher
else
    matcher_built=0
    for name in $partition_checks; do
        skip $name "the matcher layout failed"
    done
fi

# Top and the chamber mask ECO
# The top's checks read the finished layout and write only their own
# folders, so they run side by side. The ECO starts from the routed top
# and is built while they run; its own checks follow. The IR sums read the
# sign-off reports, and the clock reports the flat runs' clock figures.
top_checks="correlator_floorplan correlator_scan_shift correlator_hold_buffers correlator_tree_skew correlator_diodes correlator_antenna_levels correlator_clocks correlator_clocks_final correlator_signoff flat_timing"
mask_checks="mask_floorplan mask_scan_shift mask_hold_buffers mask_diodes mask_antenna_levels mask_clocks mask_signoff mask_flat_timing"
if [ $matcher_built -eq 0 ]; then
    for name in correlator_layout $top_checks ir_sum mask_layout $mask_checks mask_ir_sum; do
        skip $name "the matcher layout failed"
    done
elif check correlator_layout make gds-correlator; then
    # The top's sign-off takes the matcher from the matcher's own sign-off
    # report (levels, lvs and the partitions' power), so it starts once that
    # run has ended. Started beside it, while the matcher's run had emptied
    # its folder, it found no run of the matcher's own and counted no
    # partition power.
    collect matcher_signoff
    check_later correlator_signoff signoff_check $log_dir/correlator_signoff.out signoff/correlator.toml --out build/signoff/correlator
    check_later correlator_scan_shift make scan-shift-correlator
    check correlator_floorplan make check-floorplan-correlator
    check correlator_hold_buffers make hold-buffers-correlator
    check correlator_tree_skew make tree-skew-correlator
    check correlator_diodes make diode-classes
    check correlator_antenna_levels make antenna-levels

    # The ECO's clock leaf must stay inside the start's flat window, so the
    # start's flat run comes first.
    check flat_timing make flat-timing
    if check mask_layout make synth-mask gds-mask; then
        mask_built=1
        check_later mask_signoff signoff_check $log_dir/mask_signoff.out signoff/correlator_mask.toml --out build/signoff/correlator_mask
        check_later mask_scan_shift make scan-shift-mask
        check_later mask_flat_timing make flat-timing-mask
        check mask_floorplan make check-floorplan-mask
        check mask_hold_buffers make hold-buffers-mask
        check mask_diodes make diode-classes DB=build/correlator_mask/6_final.odb
        check mask_antenna_levels make antenna-levels-mask
    else
        mask_built=0
    fi
    collect matcher_floorplan matcher_scan_shift matcher_hold_buffers correlator_signoff correlator_scan_shift
    check correlator_clocks make clock-report-correlator
    check correlator_clocks_final make clock-report-correlator-final
    check ir_sum make ir-sum
    if [ $mask_built -eq 1 ]; then
        collect mask_signoff mask_scan_shift mask_flat_timing
        check mask_clocks make clock-report-mask
        check mask_ir_sum make ir-sum-mask
    else
        for name in $mask_checks mask_ir_sum; do
            skip $name "the ECO layout failed"
        done
    fi
else
    collect $partition_checks
    for name in $top_checks ir_sum mask_layout $mask_checks mask_ir_sum; do
        skip $name "the top layout failed"
    done
fi
check fourstate make fourstate fourstate-netlist
check mask_fourstate make fourstate-mask

summary signoff
