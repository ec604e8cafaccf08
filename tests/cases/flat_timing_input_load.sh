#!/bin/bash
# Bad case for the flat timing: a matcher SPEF whose event_strobe pin carries 1 pF more

set -eu
in=$1
out=$2
port=${3:-event_strobe}

# Each net is held until its *END, then written with the port node's ground
# capacitance and the net's total raised.
awk -v port="$port" -v added=1.0 '
    /^\*D_NET / { held = 1; count = 0 }
    held {
        lines[++count] = $0
        if ($0 == "*END") {
            target = 0
            for (i = 1; i <= count; i++) {
                if (lines[i] ~ ("^\\*P " port " ")) target = 1
            }
            for (i = 1; i <= count; i++) {
                line = lines[i]
                if (target) {
                    split(line, field, " ")
                    if (i == 1) line = field[1] " " field[2] " " field[3] + added
                    else if (field[2] == port && field[3] ~ /^[0-9.e+-]+$/ && length(field) == 3) {
                        line = field[1] " " field[2] " " field[3] + added
                        changed++
                    }
                }
                print line
            }
            held = 0
        }
        next
    }
    { print }
    END { if (changed != 1) exit 1 }
' "$in" > "$out"
