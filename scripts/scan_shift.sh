#!/usr/bin/env bash
# Usage: scripts/scan_shift.sh NETLIST WORK_DIR
set -euo pipefail
netlist=$1
work=$2
models=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$work"

# The chain must pass through every flop of the netlist.
flops=$(grep -c 'sky130_fd_sc_hd__[a-z]*df[a-z]*_[0-9]' "$netlist")

# Flops get a unit delay on Q, because in a zero-delay run a register behind
# the clock gate or a deeper tree branch would take its neighbour's new value.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o "$work/scan_shift.vvp" \
    "$models/primitives.v" "$models/sky130_fd_sc_hd.v" "$netlist" scripts/scan_shift.sv
vvp -n "$work/scan_shift.vvp" +chain_length="$flops" | tee "$work/scan_shift.log"
grep -q '^PASS' "$work/scan_shift.log"
