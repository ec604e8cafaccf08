# Antenna diodes of a routed database by net class, against the top's limit

# Any state that cannot be read fails the check, never passes it.
proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

if {![info exists ::env(DB)]} {
    fail "DB is not set"
}
if {![file isfile $::env(DB)]} {
    fail "no database $::env(DB)"
}
set limit 600
if {[info exists ::env(DIODE_LIMIT)]} {
    set limit $::env(DIODE_LIMIT)
}
if {![string is digit -strict $limit]} {
    fail "diode limit '$limit' is not a whole number"
}
if {[catch {read_db $::env(DB)} message]} {
    fail "cannot read $::env(DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$::env(DB) holds no block"
}
set diode_master sky130_fd_sc_hd__diode_2
if {[[ord::get_db] findMaster $diode_master] eq "NULL"} {
    fail "$diode_master is not in the libraries of $::env(DB)"
}

# Origin of a net
# Walks back through buffers and inverters to the port or cell that drives
# it, so that the reset and scan trees are found behind their repeaters.
proc origin {net} {
    for {set level 0} {$level < 40} {incr level} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return "port [$bterm getName]"
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return "none"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {__(buf|clkbuf|inv|clkinv|dlygate|clkdlybuf)} $master]} {
            return "cell [$inst getName]"
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return "cell [$inst getName]"
        }
        set net [$input getNet]
    }
    return "none"
}

proc net_class {net} {
    if {[$net getSigType] eq "CLOCK" || [string match *clk* [$net getName]]} {
        return clock
    }
    set source [origin $net]
    if {[regexp {^port (rst_n|ring_rst_n)$} $source] || [regexp {^cell \S*(rst|reset)} $source]} {
        return "reset tree"
    }
    if {[regexp {^port (scan_en|test_mode|scan_in)} $source]} {
        return "scan tree"
    }
    set sram 0
    set partition 0
    set station 0
    set scan 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match sky130_sram_* [$master getName]]} {
            set sram 1
        } elseif {[$master getName] eq "matcher"} {
            set partition 1
            if {[string match scan* [[$iterm getMTerm] getName]]} {
                set scan 1
            }
        } elseif {[string match u_station_* [$inst getName]]} {
            set station 1
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan* [$bterm getName]]} {
            set scan 1
        }
    }
    if {$scan} {
        return "scan tree"
    }
    if {$sram} {
        return "SRAM pins"
    }
    if {$partition || $station} {
        return "spine and partition words"
    }
    return other
}

# Routed length by layer
proc layer_lengths {net} {
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last ""
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getLayer] getName]
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [$decoder getPoint]
            if {$last ne ""} {
                set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                dict incr lengths $layer $length
            }
            set last $point
        }
    }
    return $lengths
}

# Every antenna cell counts towards the total, and only the kit diode is
# classed, so a cell of another kind makes the classes fall short.
set classes {}
set diodes 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_ANTENNACELL"} {
        incr diodes
    }
    if {[$master getName] ne $diode_master} {
        continue
    }
    set iterm [$inst findITerm DIODE]
    if {$iterm eq "NULL"} {
        fail "diode [$inst getName] has no DIODE pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        dict lappend classes unconnected {}
        continue
    }
    dict lappend classes [net_class $net] [$net getName]
}

puts [format "%d antenna diodes in %s" $diodes $::env(DB)]
puts [format "%-28s %7s %6s %12s  %s" class diodes nets "mean length" "share by layer"]
dict for {class names} $classes {
    set nets [lsort -unique $names]
    set totals {}
    set sum 0
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        dict for {layer length} [layer_lengths $net] {
            dict incr totals $layer $length
            incr sum $length
        }
    }
    set shares {}
    foreach layer {li1 met1 met2 met3 met4 met5} {
        if {[dict exists $totals $layer] && $sum > 0} {
            lappend shares [format "%s %.0f%%" $layer [expr {100.0 * [dict get $totals $layer] / $sum}]]
        }
    }
    puts [format "%-28s %7d %6d %9.0f um  %s" $class [llength $names] [llength $nets] \
        [expr {[llength $nets] ? [ord::dbu_to_microns $sum] / [llength $nets] : 0}] [join $shares {, }]]
}

# Totals
set classified 0
dict for {class names} $classes {
    incr classified [llength $names]
}
if {$classified != $diodes} {
    fail "the classes hold $classified diodes, the database $diodes"
}
puts "classes add up: $classified of $diodes diodes"

if {[dict exists $classes unconnected]} {
    fail "[llength [dict get $classes unconnected]] diodes connect to no net"
}
if {$diodes > $limit} {
    fail "$diodes antenna diodes in $::env(DB), over the limit of $limit"
}
puts "PASS: $diodes antenna diodes, limit $limit"
