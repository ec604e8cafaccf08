# Shared by ci.sh and signoff_all.sh: run a named check, log it, go on after a
# failure, and sum up at the end.

passed=0
failed=0
failures=""

check() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    local status=0
    if "$@" >"$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        status=1
        failed=$((failed + 1))
        failures="$failures $name"
        echo "--- $name FAILED in $((SECONDS - start)) s; last lines:"
    fi
    tail -n 15 "$log_dir/$name.log"
    return $status
}

# A check that cannot run because what it reads failed to build counts as
# failed. Running it would only start the failed stage again.
skip() {
    local name=$1
    shift
    echo "=== $name"
    echo "--- $name FAILED, not run: $*"
    failed=$((failed + 1))
    failures="$failures $name"
}

# signoff prints PARTIAL for a partial run and exits 0 unless something failed
signoff_check() {
    local log=$1
    shift
    signoff run "$@" | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -q '^SIGNOFF \(PASS\|PARTIAL\|OPEN\)' "$log"
}

summary() {
    local label=$1
    echo "$label: failed checks:${failures:- none}"
    echo "$label: $passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}

# A check started in the background; collect waits for it and counts it
declare -A check_pids
check_later() {
    local name=$1
    ( check "$@" > "$log_dir/$name.report" 2>&1 ) &
    check_pids[$name]=$!
}

collect() {
    local name
    for name in "$@"; do
        if wait "${check_pids[$name]}"; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            failures="$failures $name"
        fi
        cat "$log_dir/$name.report"
    done
}
