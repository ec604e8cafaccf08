#!/usr/bin/env bash
# Runs every CI check, goes on after a failure, and ends with one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p $log_dir
source scripts/checks.sh

check lock signoff lock
check matcher_function signoff_check build/ci/matcher_function.out signoff/matcher.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_matcher
check correlator_function signoff_check build/ci/correlator_function.out signoff/correlator.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_correlator
check mask_patch make patch-mask
check mask_function signoff_check build/ci/mask_function.out signoff/correlator_mask.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_mask
check matcher_flow make ci-flow
check matcher_early signoff_check build/ci/matcher_early.out signoff/matcher.toml --early build/ci/matcher/3_place.odb --out build/ci/early_matcher
check correlator_synth make synth-correlator
check correlator_early signoff_check build/ci/correlator_early.out signoff/correlator.toml --early build/correlator/1_synth.v -D matcher_views=build/ci/matcher/views --out build/ci/early_correlator
check floorplan_rules make check-floorplan-ci
check antenna_levels_cases make antenna-levels-cases
check fourstate make fourstate

summary ci
