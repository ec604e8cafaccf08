#!/usr/bin/env bash
# Rebuilds both levels to GDS, runs the sign-off command on each and the
# project's own checks, goes on after a failure and ends with one summary.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/signoff_all
mkdir -p $log_dir
source scripts/checks.sh

# Partition
partition_checks="matcher_floorplan matcher_scan_shift matcher_hold_buffers matcher_signoff"
matcher_built=1
if check matcher_layout make abstract-matcher gds-matcher; then
    check matcher_floorplan make check-floorplan
    check matcher_scan_shift make scan-shift-matcher
    check matcher_hold_buffers make hold-buffers-matcher
    check matcher_signoff signoff_check $log_dir/matcher_signoff.out signoff/matcher.toml --out build/signoff/matcher
else
    matcher_built=0
    for name in $partition_checks; do
        skip $name "the matcher layout failed"
    done
fi

# Top
top_checks="correlator_floorplan correlator_scan_shift correlator_hold_buffers correlator_clocks correlator_signoff"
if [ $matcher_built -eq 0 ]; then
    for name in correlator_layout $top_checks flat_timing ir_sum; do
        skip $name "the matcher layout failed"
    done
elif check correlator_layout make gds-correlator; then
    check correlator_floorplan make check-floorplan-correlator
    check correlator_scan_shift make scan-shift-correlator
    check correlator_hold_buffers make hold-buffers-correlator
    check correlator_clocks make clock-report-correlator
    check correlator_signoff signoff_check $log_dir/correlator_signoff.out signoff/correlator.toml --out build/signoff/correlator

    # Both levels
    check flat_timing make flat-timing
    check ir_sum make ir-sum
else
    for name in $top_checks flat_timing ir_sum; do
        skip $name "the top layout failed"
    done
fi
check fourstate make fourstate fourstate-netlist

summary signoff
