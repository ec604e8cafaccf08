#!/usr/bin/env bash
# Usage: scripts/scan_shift.sh NETLIST WORK_DIR [MATCHER_NETLIST]
# With MATCHER_NETLIST, NETLIST is the correlator's, and its eight chains run
# through the partitions and the top's own flops.
set -euo pipefail
netlist=$1
work=$2
matcher_netlist=${3:-}
models=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
log=$work/scan_shift.log
mkdir -p "$work"
: > "$log"

# Chain length
# Traced back from a scan output through buffers and the scan inputs of
# flops, until the chain reaches a port or meets a flop it has passed. A
# broken chain then gives the length of its last part, and the shift fails.
chain_length() {
    awk -v RS=';' -v start="$2" '
        {
            record = $0
            sub(/^[ \t\n]+/, "", record)
            if (index(record, "sky130_fd_sc_hd__") != 1) {
                next
            }
            split(record, words, /[ \t\n]+/)
            cell = words[1]
            inst = words[2]
            split("", pins)
            while (match(record, /\.[A-Za-z0-9_]+\([^()]*\)/)) {
                connection = substr(record, RSTART + 1, RLENGTH - 2)
                record = substr(record, RSTART + RLENGTH)
                open = index(connection, "(")
                net = substr(connection, open + 1)
                gsub(/[ \t\n\\]/, "", net)
                pins[substr(connection, 1, open - 1)] = net
            }
            if (("SCD" in pins) && ("Q" in pins)) {
                driver[pins["Q"]] = inst
                source[inst] = pins["SCD"]
                flop[inst] = 1
            } else if (cell ~ /__(buf|bufbuf|clkbuf|clkdlybuf[0-9a-z]*|dlygate[0-9a-z]*|dlymetal[0-9a-z]*)_[0-9]+$/) {
                driver[pins["X"]] = inst
                source[inst] = pins["A"]
            }
        }
        END {
            net = start
            count = 0
            while ((net in driver) && !(driver[net] in passed)) {
                inst = driver[net]
                passed[inst] = 1
                count += (inst in flop)
                net = source[inst]
            }
            print count
        }' "$1"
}

# Every flop of a netlist must lie on one of its chains. A miss is logged,
# and the shift still runs, so that its own result is seen as well.
status=0
check_flops() {
    local flops
    flops=$(grep -c 'sky130_fd_sc_hd__[a-z]*df[a-z]*_[0-9]' "$1")
    if [[ $2 -ne $flops ]]; then
        echo "FAIL: the chains of $1 pass $2 of its $flops flops" | tee -a "$log"
        status=1
    fi
}

if [[ -z $matcher_netlist ]]; then
    top=scan_shift_tb
    sources=("$netlist")
    length=$(chain_length "$netlist" scan_out)
    check_flops "$netlist" "$length"
    plusargs=(+chain_length_0="$length")
else
    top=scan_shift_correlator_tb
    sources=("$matcher_netlist" "$netlist" tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
        scripts/scan_shift_correlator.sv)
    partition=$(chain_length "$matcher_netlist" scan_out)
    check_flops "$matcher_netlist" "$partition"
    plusargs=()
    for chain in 0 1 2 3; do
        plusargs+=(+chain_length_$chain="$partition")
    done
    top_flops=0
    for chain in 4 5 6 7; do
        length=$(chain_length "$netlist" "scan_out[$chain]")
        plusargs+=(+chain_length_$chain="$length")
        top_flops=$((top_flops + length))
    done
    check_flops "$netlist" "$top_flops"
fi

# Flops get a unit delay on Q, because in a zero-delay run a register behind
# the clock gate or a deeper tree branch would take its neighbour's new value.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s $top -o "$work/scan_shift.vvp" \
    "$models/primitives.v" "$models/sky130_fd_sc_hd.v" "${sources[@]}" scripts/scan_shift.sv
vvp -n "$work/scan_shift.vvp" "${plusargs[@]}" | tee -a "$log"
grep -q '^PASS' "$log" && [[ $status -eq 0 ]]
