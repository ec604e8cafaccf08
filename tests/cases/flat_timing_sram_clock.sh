#!/bin/bash
# Bad case for the flat clock figures: a top netlist with clk1 of one SRAM left unconnected

set -eu
in=$1
out=$2
macro=${3:-u_sram0/u_macro}

awk -v macro="\\\\$macro " '
    index($0, macro "(") || index($0, macro " (") { inside = 1 }
    inside && /\.clk1\(/ {
        sub(/\.clk1\([^)]*\)/, ".clk1()")
        changed++
    }
    inside && /\);/ { inside = 0 }
    { print }
    END { if (changed != 1) exit 1 }
' "$in" > "$out"
