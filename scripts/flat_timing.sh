#!/bin/bash
# Flat timing of the correlator and its matchers, one sta session per corner

cd "$(dirname "$0")/.." || exit 1
export FLAT_OUT=${FLAT_OUT:-build/flat_timing}
export FLAT_TOP_SPEF_PREFIX=${FLAT_TOP_SPEF_PREFIX:-build/correlator/6_final}
export FLAT_MATCHER_SPEF_PREFIX=${FLAT_MATCHER_SPEF_PREFIX:-build/matcher/6_final}
mkdir -p "$FLAT_OUT"
rm -f "$FLAT_OUT"/{summary,paths,boundary,annotation,clock}_*.* "$FLAT_OUT/summary.txt"

# Corner SPEFs
# The ss file is extracted with the kit's max rules and the ff file with its
# min rules, so the ss file must hold more wire capacitance. Swapped files, or
# one extraction under both names, stop the run here before any session.
spef_total() {
    awk '$1 == "*C_UNIT" { scale = $2 * ($3 == "PF" ? 1 : $3 == "FF" ? 1e-3 : 0) }
        $1 == "*D_NET" { total += $3; nets++ }
        END { if (!scale || !nets) exit 1; printf "%.6g\n", total * scale }' "$1"
}

spef_status=0
for level in top matcher; do
    if [ $level = top ]; then prefix=$FLAT_TOP_SPEF_PREFIX; else prefix=$FLAT_MATCHER_SPEF_PREFIX; fi
    totals=()
    for corner in ss ff; do
        file=${prefix}_$corner.spef
        if [ ! -r "$file" ]; then
            echo "FAIL $level SPEF at $corner: $file is missing"
        elif ! total=$(spef_total "$file"); then
            echo "FAIL $level SPEF at $corner: $file has no *C_UNIT in pF or fF, or no *D_NET"
        else
            totals+=("$total")
            continue
        fi
        spef_status=1
    done
    if [ ${#totals[@]} -eq 2 ]; then
        if awk -v ss="${totals[0]}" -v ff="${totals[1]}" 'BEGIN { exit !(ss > ff) }'; then
            echo "PASS $level SPEF corners: ${totals[0]} pF at ss (${prefix}_ss.spef), ${totals[1]} pF at ff (${prefix}_ff.spef)"
        else
            echo "FAIL $level SPEF corners: ${totals[0]} pF at ss (${prefix}_ss.spef) is not above ${totals[1]} pF at ff (${prefix}_ff.spef), so the files are swapped or share one extraction"
            spef_status=1
        fi
    fi
done > "$FLAT_OUT/spef_corners.txt"
if [ $spef_status -ne 0 ]; then
    echo "FAIL flat timing (SPEF corners)" >> "$FLAT_OUT/spef_corners.txt"
    cp "$FLAT_OUT/spef_corners.txt" "$FLAT_OUT/summary.txt"
    cat "$FLAT_OUT/summary.txt"
    exit 1
fi

status=0
verdicts=()
for corner in ss ff; do
    log=$FLAT_OUT/$corner.log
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

cat "$FLAT_OUT/spef_corners.txt" "$FLAT_OUT/summary_ss.txt" "$FLAT_OUT/summary_ff.txt" > "$FLAT_OUT/summary.txt"
corners=$(printf '%s, ' "${verdicts[@]}")
if [ $status -eq 0 ]; then
    echo "PASS flat timing (${corners%, })" >> "$FLAT_OUT/summary.txt"
else
    echo "FAIL flat timing (${corners%, })" >> "$FLAT_OUT/summary.txt"
fi
cat "$FLAT_OUT/summary.txt"
exit $status
