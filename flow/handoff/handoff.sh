#!/bin/bash
# Hand-off steps run by make handoff: partition budgets, read-back cases, manifest
set -euo pipefail

python=${PYTHON_EXE:-python3}

# Partition budgets
# Both sources are read as the flow and sign-off read them. A delay line
# that the table cannot parse fails the step.
budgets() {
    local sdc=$1 toml=$2
    echo "# Written by flow/handoff/handoff.sh from $sdc and $toml"
    echo "source,ports,direction,min,max,unit,reference"
    awk -v sdc="$sdc" '
        $1 == "set" && NF >= 3 { value["$" $2] = substr($0, index($0, $3)) }
        $1 == "set_input_delay" || $1 == "set_output_delay" {
            direction = $1 == "set_input_delay" ? "input" : "output"
            side = ""
            for (i = 2; i < NF; i++) {
                if ($i == "-max" || $i == "-min") { side = substr($i, 2); figure = $(i + 1) }
            }
            reference = $2 ~ /^\{\*\}\$/ ? value[substr($2, 4)] : ""
            ports = $NF in value ? value[$NF] : $NF
            if (side == "" || figure !~ /^-?[0-9.]+$/ || reference == "") {
                print "unparsed delay in " sdc ": " $0 > "/dev/stderr"; failed = 1; exit 1
            }
            key = direction SUBSEP ports
            if (!(key in order)) { order[key] = ++count; keys[count] = key }
            limit[key, side] = figure
            against[key] = reference
        }
        END {
            if (failed) exit 1
            if (!count) { print "no port delays in " sdc > "/dev/stderr"; exit 1 }
            for (n = 1; n <= count; n++) {
                split(keys[n], part, SUBSEP)
                printf "%s,%s,%s,%s,%s,ns,%s\n", sdc, part[2], part[1], limit[keys[n], "min"], limit[keys[n], "max"], against[keys[n]]
            }
        }' "$sdc"
    "$python" - "$toml" <<'EOF'
import sys, tomllib
path = sys.argv[1]
ports = tomllib.load(open(path, "rb")).get("timing", {}).get("port", [])
if not ports:
    sys.exit(f"no [[timing.port]] in {path}")
for port in ports:
    names = " ".join(port["name"]) if isinstance(port["name"], list) else port["name"]
    for direction in ("input", "output"):
        if f"{direction}_ns" in port:
            low, high = port[f"{direction}_ns"]
            print(f"{path},{names},{direction},{low},{high},ns,{port.get('against', 'mean')} clock arrival")
    if "load_ff" in port:
        print(f"{path},{names},load,,{port['load_ff']},fF,{port.get('driver', '')} driver")
EOF
}

# Read-back cases
# Each bad input must fail its check with the expected message, and the good
# block must pass both checks.
cases() {
    local work=build/handoff_work/cases
    mkdir -p $work
    "$python" tests/cases/handoff_block_gds.py $work/handoff_block.gds 41/28
    "$python" tests/cases/handoff_block_gds.py $work/handoff_stock_fill.gds 7/28
    local check lef view expected log status
    while read -r check lef view expected; do
        log=$work/${check}_${lef}_${view}.log
        status=0
        if [ "$check" = readback ]; then
            CELL=handoff_block LEFS=tests/cases/$lef.lef LIB=tests/cases/$view.lib WORK=$work \
                timeout 300 openroad -threads 4 -no_init -exit flow/handoff/readback.tcl > "$log" 2>&1 || status=$?
        else
            timeout 300 "$python" flow/handoff/check_gds.py $work/$view.gds tests/cases/$lef.lef \
                build/handoff_work/matcher/klayout.lyt handoff_block met1,met2,met3,met4 > "$log" 2>&1 || status=$?
        fi
        if ! grep -qF -- "$expected" "$log"; then
            cat "$log"
            echo "handoff-cases: $check of $lef and $view ended with status $status, without '$expected'"
            exit 1
        fi
        if [ $status -ne "$([ "${expected%% *}" = PASS ] && echo 0 || echo 1)" ]; then
            cat "$log"
            echo "handoff-cases: $check of $lef and $view ended with status $status"
            exit 1
        fi
        echo "case $check $lef $view, as expected: $expected"
    done <<'EOF'
readback handoff_block handoff_block PASS handoff_block read back
readback handoff_block handoff_cell_renamed FAIL handoff_block: no cell of that name in the Liberty
readback handoff_pin_renamed handoff_block FAIL pin data_result: not linked in the wrapper
readback handoff_block handoff_no_arcs FAIL handoff_block: no timing arcs in the Liberty
gds handoff_block handoff_block PASS build/handoff_work/cases/handoff_block.gds: top cell handoff_block
gds handoff_size handoff_block FAIL bounding box
gds handoff_pin_renamed handoff_block FAIL pin data_result: no label
gds handoff_block handoff_stock_fill FAIL fill: 1 shapes on 7/28
EOF
}

# Read-back of every view
# Each check runs to its end, so that one run lists every mismatch.
check() {
    local log=$1
    shift
    if timeout 900 "$@" > "$log" 2>&1; then
        grep '^PASS' "$log" || { echo "FAIL $log: no verdict"; failed=1; }
    else
        grep '^FAIL' "$log" || tail -n 5 "$log"
        echo "FAIL read-back, see $log"
        failed=1
    fi
}

readback() {
    local out=build/handoff work=build/handoff_work/readback level corner lefs metals
    failed=0
    mkdir -p $work
    for level in matcher correlator; do
        lefs=$out/$level/$level.lef
        metals=met1,met2,met3,met4
        if [ $level = correlator ]; then
            lefs="build/correlator/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef $out/matcher/matcher.lef $lefs"
            metals=$metals,met5
        fi
        for corner in ss tt ff; do
            check $work/${level}_$corner.log env CELL=$level LEFS="$lefs" LIB=$out/$level/${level}_$corner.lib WORK=$work \
                openroad -threads 4 -no_init -exit flow/handoff/readback.tcl
        done
        check $work/${level}_gds.log "$python" flow/handoff/check_gds.py $out/$level/$level.gds $out/$level/$level.lef \
            build/handoff_work/$level/klayout.lyt $level $metals
    done
    return $failed
}

# Manifest
# Every file of the hand-off with its checksum, the file it comes from, the
# stage that wrote that file and the step of this target that made the copy.
origin() {
    local level=${1%%/*} file=${1#*/}
    local source=build/$level stage="final-$level (flow/$level/final.tcl)"
    if [ $level = correlator ]; then
        source=${handoff_source_correlator:-build/correlator}
        [ "$source" = build/correlator ] || stage="eco-mask: the chamber mask ECO on build/correlator/6_final.odb (eco/chamber_mask/eco.tcl)"
    fi
    local final=$source/6_final.odb
    case $file in
        $level.gds) echo "$final,$stage,density_fill (flow/handoff/fill.tcl) and def2stream.py" ;;
        matcher.lef) echo "build/matcher/views/$file,abstract-matcher (flow/matcher/abstract.tcl; pin-layer antenna metal by scripts/antenna_levels.py lef),copy" ;;
        matcher_??.lib) echo "build/matcher/views/$file,abstract-matcher (flow/matcher/abstract.tcl),copy" ;;
        correlator.lef) echo "$final,$stage,write_abstract_lef (flow/handoff/views.tcl)" ;;
        correlator_ss.lib) echo "$final with correlator_max.spef,$stage,write_timing_model (flow/handoff/views.tcl)" ;;
        correlator_tt.lib) echo "$final with correlator_nom.spef,$stage,write_timing_model (flow/handoff/views.tcl)" ;;
        correlator_ff.lib) echo "$final with correlator_min.spef,$stage,write_timing_model (flow/handoff/views.tcl)" ;;
        $level.v) echo "$source/6_final.v,$stage,copy" ;;
        ${level}_pg.v) echo "$source/6_final_pg.v,$stage,copy" ;;
        ${level}_???.spef) echo "$final,$stage,extract_parasitics (flow/handoff/extract.tcl)" ;;
        ${level}_*.sdc) echo "flow/$level/$level.sdc on $final with ${level}_max.spef,$stage,write_sdc (flow/handoff/sdc.tcl)" ;;
        htree.tcl) echo "flow/correlator/htree.tcl,htree-correlator stage script,copy" ;;
        matcher_budgets.csv) echo "flow/matcher/matcher.sdc and signoff/matcher.toml,repository files,flow/handoff/handoff.sh budgets" ;;
        flat_timing/*) echo "build/${file/flat_timing/flat_timing_mask},flat-timing-mask (scripts/flat_timing.sh),copy" ;;
        *) echo "handoff: no origin for $1" >&2; return 1 ;;
    esac
}

manifest() {
    local out=$1 status=$2 folder commit changed file source
    folder=$(dirname "$out")
    commit=$(git rev-parse HEAD)
    changed=$(git diff --name-only HEAD -- Makefile flow rtl scripts signoff designs eco | paste -s -d ' ')
    {
        echo "# Written by flow/handoff/handoff.sh"
        echo
        echo "Commit: $commit"
        if [ -n "$changed" ]; then
            echo "Working tree: DIFFERS from the commit in files that the stages read: $changed"
        else
            echo "Working tree: matches the commit in every file that the stages read"
        fi
        if [ "$status" = 0 ]; then
            echo "Read-back: every view passed"
        else
            echo "Read-back: FAILED, see build/handoff_work/readback"
        fi
        echo "Extraction: sign-off reads the max SPEF at ss and the min SPEF at ff. The correlator's"
        echo "tt timing model was written with the nom SPEF."
        echo
        echo "sha256,file,source,stage of the source,hand-off step"
        for file in $(cd "$folder" && find matcher correlator -type f | sort); do
            source=$(origin "$file")
            echo "$(sha256sum < "$folder/$file" | cut -d ' ' -f 1),$file,$source"
        done
    } > "$out.new"
    mv "$out.new" "$out"
}

"$@"
