#!/bin/bash
# Flat timing of the correlator and its matchers, one sta session per corner

cd "$(dirname "$0")/.." || exit 1
export FLAT_OUT=${FLAT_OUT:-build/flat_timing}
mkdir -p "$FLAT_OUT"

status=0
verdicts=()
for corner in ss ff; do
    log=$FLAT_OUT/$corner.log
    rm -f "$FLAT_OUT/summary_$corner.txt" "$FLAT_OUT/paths_$corner.rpt"
    start=$SECONDS
    FLAT_CORNER=$corner sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl > "$log" 2>&1
    code=$?
    seconds=$((SECONDS - start))

    # A session that stops before its verdict fails, whatever it printed.
    if grep -q "^flat timing at $corner: PASS$" "$log" && [ $code -eq 0 ]; then
        verdicts+=("$corner PASS")
    else
        status=1
        verdicts+=("$corner FAIL")
        if ! grep -q "^flat timing at $corner:" "$log"; then
            echo "FAIL flat timing at $corner: the session ended with status $code before its verdict, see $log" \
                >> "$FLAT_OUT/summary_$corner.txt"
        fi
    fi
    echo "run time at $corner: $seconds s" >> "$FLAT_OUT/summary_$corner.txt"
done

cat "$FLAT_OUT/summary_ss.txt" "$FLAT_OUT/summary_ff.txt" > "$FLAT_OUT/summary.txt"
corners=$(printf '%s, ' "${verdicts[@]}")
if [ $status -eq 0 ]; then
    echo "PASS flat timing (${corners%, })" >> "$FLAT_OUT/summary.txt"
else
    echo "FAIL flat timing (${corners%, })" >> "$FLAT_OUT/summary.txt"
fi
cat "$FLAT_OUT/summary.txt"
exit $status
