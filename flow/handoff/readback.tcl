# Read-back of a level's abstract and timing model at one corner, in a
# wrapper that ties every pin to a port of its own

set cell $::env(CELL)
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_liberty $::env(LIB)

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# Cell and arcs
set master [[ord::get_db] findMaster $cell]
set lib_cell [lindex [get_lib_cells -quiet */$cell] 0]
if {$master eq "NULL"} {
    fail "$cell: no macro of that name in the LEF"
}
if {$lib_cell eq ""} {
    fail "$cell: no cell of that name in the Liberty"
}
if {$master eq "NULL" || $lib_cell eq ""} {
    exit 1
}
set arc_sets [llength [$lib_cell timing_arc_sets]]
puts "$cell: [llength [$master getMTerms]] LEF pins, $arc_sets timing arc sets"
if {$arc_sets == 0} {
    fail "$cell: no timing arcs in the Liberty"
}

# Pins on both sides
set lef_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins [$mterm getName]
        continue
    }
    set name [$mterm getName]
    lappend lef_pins $name
    if {[$lib_cell find_liberty_port $name] eq "NULL"} {
        fail "pin $name: in the LEF, not in the Liberty"
    }
}
set ports [$lib_cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd] || [$port name] in $supply_pins} continue
    set names [$port name]
    if {[$port is_bus]} {
        set names {}
        set members [$port member_iterator]
        while {[$members has_next]} {
            lappend names [[$members next] name]
        }
        $members finish
    }
    foreach name $names {
        if {$name ni $lef_pins} {
            fail "pin $name: in the Liberty, not in the LEF"
        }
    }
}
$ports finish

# Wrapper netlist
# Bus bits are gathered into one vector port each, the way the netlists of
# both levels declare them.
set widths {}
set directions {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    dict set directions $name [string tolower [$mterm getIoType]]
    if {![dict exists $widths $name] || $bit + 1 > [dict get $widths $name]} {
        dict set widths $name [expr {$bit + 1}]
    }
}
set wrapper $::env(WORK)/${cell}_wrapper.v
set out [open $wrapper w]
puts $out "// Written by flow/handoff/readback.tcl from the $cell abstract"
puts $out "module ${cell}_wrapper ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
    set direction [dict get $directions $name]
    if {$direction eq "inout"} {
        set direction inout
    }
    if {$width > 0} {
        puts $out "  $direction \[[expr {$width - 1}]:0\] $name;"
    } else {
        puts $out "  $direction $name;"
    }
}
set connections {}
foreach name [dict keys $widths] {
    lappend connections ".$name\($name\)"
}
puts $out "  $cell u_block ([join $connections {, }]);"
puts $out "endmodule"
close $out

read_verilog $wrapper
link_design ${cell}_wrapper
foreach name $lef_pins {
    set pin [get_pins -quiet u_block/$name]
    if {$pin eq "" || [$pin net] eq "NULL"} {
        fail "pin $name: not linked in the wrapper"
    }
}

# Timing
create_clock -name clk_bx -period 12.475 [get_ports clk_bx]
set_input_delay 0.0 -clock clk_bx [delete_from_list [all_inputs] [get_ports clk_bx]]
set_output_delay 0.0 -clock clk_bx [all_outputs]
report_checks -path_delay max -format full
report_checks -path_delay min -format full
report_clock_min_period
foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
        fail "$cell: no $side path through the timing model"
        continue
    }
    set slack [[lindex $paths 0] slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        fail "$cell: $side path without a finite slack ($slack)"
    } else {
        puts "$cell: worst $side slack [format %.3f [sta::time_sta_ui $slack]] ns"
    }
}

if {$failures} {
    exit 1
}
puts "PASS $cell read back from [file tail [lindex $::env(LEFS) end]] and [file tail $::env(LIB)]"
