#!/usr/bin/env bash
# Runs every CI check, goes on after a failure, and ends with one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
mkdir -p build/ci

check() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" >"build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "--- $name FAILED in $((SECONDS - start)) s; last lines:"
    fi
    tail -n 15 "build/ci/$name.log"
}

# signoff prints PARTIAL for a partial run and exits 0 unless something failed
signoff_check() {
    local log=$1
    shift
    signoff run "$@" | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -q '^SIGNOFF \(PASS\|PARTIAL\|OPEN\)' "$log"
}

check lock signoff lock
check matcher_function signoff_check build/ci/matcher_function.out signoff/matcher.toml --only lock,design,bench,mutants --out build/ci/signoff_matcher
check correlator_function signoff_check build/ci/correlator_function.out signoff/correlator.toml --only lock,design,bench,mutants --out build/ci/signoff_correlator
check matcher_flow make ci-flow
check matcher_early signoff_check build/ci/matcher_early.out signoff/matcher.toml --early build/ci/matcher/3_place.odb --out build/ci/early_matcher
check correlator_synth make synth-correlator
check correlator_early signoff_check build/ci/correlator_early.out signoff/correlator.toml --early build/correlator/1_synth.v -D matcher_views=build/ci/matcher/views --out build/ci/early_correlator
check floorplan_rules make check-floorplan-ci
check fourstate make fourstate

echo "ci: failed checks:${failures:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
