# Sinks of clk_bx in the correlator, by kind, for sta and openroad sessions

set sram_clock_pins {}
foreach unit {u_sram0 u_sram1 u_sram2 u_sram3} {
    foreach port {clk0 clk1} {
        lappend sram_clock_pins $unit/u_macro/$port
    }
}

proc partition_of {name} {
    if {[regexp {^(u_matcher\d+)/} $name -> partition]} {
        return $partition
    }
    return ""
}

proc leaf_loads {pin} {
    set loads {}
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {$other ne $pin && [$other is_leaf] && [$other is_load]} {
            lappend loads $other
        }
    }
    $pins finish
    return $loads
}

# Returns a dict with the clock pins of each kind (top, gated, sram,
# partition), the partition pins behind a clock gate (partition_gated), the
# gates' clock pins (gates), the SRAM pins that are not in the netlist
# (sram_missing) and the flops that no clock reaches (unclocked), which
# all_registers -clock would leave out without a word. The partitions' flops
# are found only where their netlist is read. A hardened partition is a
# single clock pin, which is left out.
proc clock_sinks {} {
    set flops [dict create]
    foreach pin [all_registers -clock clk_bx -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {$cell ne "matcher" && ![string match sky130_sram_* $cell]} {
            dict set flops [get_full_name $pin] $pin
        }
    }
    set unclocked {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {$cell ne "matcher" && ![string match sky130_sram_* $cell] && ![llength [get_property $pin clocks]]} {
            lappend unclocked [get_full_name $pin]
        }
    }

    # The timer counts no clock gate among the registers.
    set gates [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *] \
        -filter "direction==input && is_clock==1"]

    # Gated flops
    # Each gate's output is followed through the buffers of its tree until
    # it reaches register clock pins. A gate behind another gate is passed
    # through the same way.
    set behind [dict create]
    set front {}
    foreach gate $gates {
        lappend front {*}[get_pins -of_objects [get_cells -of_objects $gate] -filter "direction==output"]
    }
    set visited [dict create]
    while {[llength $front]} {
        set pin [lindex $front end]
        set front [lrange $front 0 end-1]
        foreach load [leaf_loads $pin] {
            set name [get_full_name $load]
            if {[dict exists $flops $name]} {
                dict set behind $name 1
            } elseif {![dict exists $visited $name]} {
                dict set visited $name 1
                lappend front {*}[get_pins -of_objects [get_cells -of_objects $load] -filter "direction==output"]
            }
        }
    }

    set sinks [dict create top {} gated {} sram {} partition {} partition_gated {} gates $gates sram_missing {} \
        unclocked $unclocked]
    dict for {name pin} $flops {
        if {[partition_of $name] ne ""} {
            dict lappend sinks partition $pin
            if {[dict exists $behind $name]} {
                dict lappend sinks partition_gated $pin
            }
        } elseif {[dict exists $behind $name]} {
            dict lappend sinks gated $pin
        } else {
            dict lappend sinks top $pin
        }
    }
    foreach name $::sram_clock_pins {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1} {
            dict lappend sinks sram $pin
        } else {
            dict lappend sinks sram_missing $name
        }
    }
    return $sinks
}

# Late arrival of the rising clk_bx edge, empty where clk_bx does not reach.
# The timer gives an unconnected clock pin an arrival of 0, so the pin's
# clocks are checked first.
proc rise_arrival {pin} {
    set reached 0
    foreach clock [get_property $pin clocks] {
        if {[get_property $clock name] eq "clk_bx"} {
            set reached 1
        }
    }
    set time [get_property $pin arrival_max_rise]
    if {!$reached || ![string is double -strict $time] || abs($time) > 1e6} {
        return ""
    }
    return $time
}
