# Flat timing of the correlator and its four matchers at one corner, in sta

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set corner [setting FLAT_CORNER ss]
set out_dir [setting FLAT_OUT build/flat_timing]
set partitions {u_matcher0 u_matcher1 u_matcher2 u_matcher3}

# Partition budgets
# Each counts from the mean clock arrival at the partition's own registers.
set input_max 7.0
set input_min -0.1
set output_max 8.0
set output_hold 0.15
set setup_uncertainty 0.375
set hold_uncertainty 0.05

# Results
file mkdir $out_dir
set summary [open $out_dir/summary_$corner.txt w]
set paths_file $out_dir/paths_$corner.rpt
file delete $paths_file
set clock_file $out_dir/clock_$corner.txt
file delete $clock_file
set failures 0

proc line {text} {
    puts $text
    puts $::summary $text
}

proc verdict {ok text} {
    if {$ok} {
        line "PASS $text"
    } else {
        line "FAIL $text"
        incr ::failures
    }
}

proc finish {} {
    if {$::failures} {
        line "flat timing at $::corner: FAIL ($::failures failed)"
    } else {
        line "flat timing at $::corner: PASS"
    }
    close $::summary
    exit [expr {$::failures > 0}]
}

proc ns {value} {
    if {$value eq ""} {
        return "none"
    }
    return [format %.3f $value]
}

line "corner $corner"

# Input files
set kit_libs {ss sky130_fd_sc_hd__ss_100C_1v60.lib ff sky130_fd_sc_hd__ff_n40C_1v95.lib}
if {![dict exists $kit_libs $corner]} {
    verdict 0 "corner $corner is neither ss nor ff"
    finish
}
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $kit_libs $corner]
set sram_lib [setting FLAT_SRAM_LIB build/correlator/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib]
set top_netlist [setting FLAT_TOP_NETLIST build/correlator/6_final.v]
set top_spef [setting FLAT_TOP_SPEF_PREFIX build/correlator/6_final]_$corner.spef
set matcher_netlist [setting FLAT_MATCHER_NETLIST build/matcher/6_final.v]
set matcher_spef [setting FLAT_MATCHER_SPEF_PREFIX build/matcher/6_final]_$corner.spef
set sdc flow/correlator/correlator.sdc

# A missing SPEF stops the run, because timing without it would still write
# clock figures.
set missing 0
foreach {role file} [list "kit Liberty" $kit_lib "SRAM Liberty" $sram_lib "top netlist" $top_netlist \
        "matcher netlist" $matcher_netlist "top SDC" $sdc "top SPEF" $top_spef "matcher SPEF" $matcher_spef] {
    if {![file readable $file]} {
        verdict 0 "$role $file is missing"
        set missing 1
    }
}
if {$missing} {
    finish
}
line "top SPEF $top_spef"
line "matcher SPEF $matcher_spef, under [join $partitions {, }]"

# Every copy of the partition reads the one SPEF under its own instance.
set spefs [list {} $top_spef]
foreach partition $partitions {
    lappend spefs $partition $matcher_spef
}

proc read_parasitics {} {
    foreach {path file} $::spefs {
        if {$path eq ""} {
            read_spef $file
        } else {
            read_spef -path $path $file
        }
    }
}

# Design
read_liberty $kit_lib
read_liberty $sram_lib
read_verilog $matcher_netlist
read_verilog $top_netlist
if {[catch {link_design correlator} message]} {
    verdict 0 "the design does not link: $message"
    finish
}

# Fill and tap cells have no timing view. Any other cell without one is a
# black box, and paths through it would silently vanish.
set black_boxes {}
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"
            && ![regexp {^sky130_fd_sc_hd__(fill|tapvpwrvgnd)_} [[$inst cell] name]]} {
        lappend black_boxes [get_full_name $inst]
    }
}
verdict [expr {[llength $black_boxes] == 0}] \
    [string trim "instances without a timing view: [llength $black_boxes] [lrange $black_boxes 0 4]"]
foreach partition $partitions {
    verdict [expr {[llength [get_cells -quiet $partition/*]] > 0}] "$partition holds the matcher netlist"
}

# Constraints
# The SDC's set_load comes after the first read of the parasitics, and a
# port's load is timed right only once they are read again.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
if {[catch {
    read_parasitics
    read_sdc $sdc
    read_parasitics
} message]} {
    verdict 0 "constraints or parasitics could not be read: $message"
    finish
}
set_propagated_clock [all_clocks]

# clk_bx and ring_clk share no period, which every report would repeat. Their
# crossings are bounded by the SDC's set_max_delay.
suppress_msg 1010

# Parasitic annotation
# Drivers without a load (unused outputs and tie cells) have no wire and are
# left out of the count.
proc has_load {pin} {
    set found 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
            set found 1
            break
        }
    }
    $pins finish
    return $found
}

proc level_of {name} {
    foreach partition $::partitions {
        if {[string first $partition/ $name] == 0} {
            return $partition
        }
    }
    return top
}

set annotation_file $out_dir/annotation_$corner.txt
report_parasitic_annotation -report_unannotated > $annotation_file
set channel [open $annotation_file]
set annotation [read $channel]
close $channel

set counts [dict create top 0 u_matcher0 0 u_matcher1 0 u_matcher2 0 u_matcher3 0]
set loadless 0
set unresolved 0
set sections 0
set section ""
foreach text [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $text -> partial]} {
        set section [expr {$partial eq "" ? "whole" : "partial"}]
        incr sections
        continue
    }
    if {![regexp {^ (\S+)$} $text -> name]} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        set pin [lindex [get_ports -quiet $name] 0]
    }
    if {$pin eq ""} {
        incr unresolved
    } elseif {$section eq "whole" && ![has_load $pin]} {
        incr loadless
        continue
    }
    dict incr counts [level_of [string map {\\ {}} $name]]
}
set unannotated [tcl::mathop::+ {*}[dict values $counts]]
verdict [expr {$sections == 2 && $unannotated == 0}] \
    "unannotated nets: [join [lmap {level count} $counts {list $level $count}] {, }] ($loadless loadless drivers left out)"
if {$unresolved} {
    line "note: $unresolved drivers of the annotation report could not be found by name and count as unannotated"
}

# Mean clock arrival
# The procedures that the SDC sources give each register's clk_bx latency,
# midway between early and late, as sign-off takes it. The SDC itself takes
# its reference from every register of the flat design, partitions included,
# where sign-off of the top level sees the top's registers only.
proc mean {values} {
    if {![llength $values]} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set latencies {}
if {[catch {set latencies [::clock_arrival::latencies sky130_sram_1kbyte_1rw1r_32x256_8]} message]} {
    verdict 0 "clock latencies could not be measured: $message"
}
set arrivals [dict create top {} all {}]
foreach partition $partitions {
    dict set arrivals $partition {}
}
if {[dict exists $latencies clk_bx]} {
    dict for {pin corners} [dict get $latencies clk_bx] {
        set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
        dict lappend arrivals [level_of [get_full_name $pin]] $time
        dict lappend arrivals all $time
    }
}
set means {}
dict for {level times} $arrivals {
    dict set means $level [mean $times]
    line [format "clk_bx mean arrival, %-10s %s ns over %d registers" \
        [expr {$level eq "all" ? "flat" : $level}] [ns [mean $times]] [llength $times]]
}
foreach {key pin} [array get ::clock_arrival::chosen clk_bx,*] {
    line "clk_bx reference pin of the SDC: [lindex [split $key ,] 1]"
}
if {[dict get $means top] ne "" && [dict get $means all] ne ""} {
    line [format "note: the top's port delays count from the flat mean here, %.3f ns after the top's own mean that sign-off of the top uses" \
        [expr {[dict get $means all] - [dict get $means top]}]]
}
foreach partition $partitions {
    verdict [expr {[dict get $means $partition] ne ""}] "$partition has a clk_bx arrival at its registers"
}

# Flat clock figures at ss
# Tap arrivals at the partitions' clock pins, then insertion and skew over
# every sink of clk_bx in both levels: the top's flops, the flops behind its
# clock gates, the eight SRAM clock pins and the partitions' flops.
set tap_spread_limit 0.100
set insertion_limit 6.0
set skew_limit 0.7
if {$corner eq "ss"} {
    set taps {}
    foreach partition $partitions {
        set tap ""
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet $partition/clk_bx] -filter "direction==input"] {
            if {[string match $partition/* [get_full_name $pin]]} {
                set tap [get_property $pin arrival_max_rise]
            }
        }
        if {$tap eq "" || abs($tap) > 1e6} {
            verdict 0 "tap $partition: no clock arrival at its clk_bx pin"
        } else {
            line [format "tap %s: %.3f ns" $partition $tap]
            lappend taps $tap
        }
    }
    if {[llength $taps] == 4} {
        set spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
        verdict [expr {$spread <= $tap_spread_limit}] [format "tap spread %.1f ps (limit %.0f ps)" \
            [expr {1000 * $spread}] [expr {1000 * $tap_spread_limit}]]
    }

    # Every sink is taken at the late arrival of the rising edge
    # (arrival_max_rise, with the late derate), as the tree-stage reports
    # take it. Every sink of both levels is clocked on that edge, and the
    # late arrival is the one the insertion limit bounds. The midpoint
    # latencies above stay for the port budgets only.
    source scripts/clock_sinks.tcl
    set sinks [clock_sinks]
    foreach name [dict get $sinks sram_missing] {
        verdict 0 "SRAM clock pin $name is not in the netlist"
    }
    set unclocked [dict get $sinks unclocked]
    verdict [expr {![llength $unclocked]}] [string trim "flops that no clock reaches: [llength $unclocked] [lindex $unclocked 0]"]
    set kinds {top "top flops" gated "gated flops" sram "SRAM pins" partition "partition flops"}
    set all_sinks {}
    set complete [expr {![llength $unclocked]}]
    foreach {kind label} $kinds {
        set found {}
        set unclocked {}
        foreach pin [dict get $sinks $kind] {
            set time [rise_arrival $pin]
            if {$time eq ""} {
                lappend unclocked [get_full_name $pin]
            } else {
                lappend found [list $time [get_full_name $pin]]
            }
        }
        if {$kind eq "sram"} {
            foreach name $unclocked {
                verdict 0 "SRAM clock pin $name has no clk_bx arrival"
            }
        } elseif {[llength $unclocked]} {
            verdict 0 "$label: [llength $unclocked] without a clk_bx arrival, such as [lindex $unclocked 0]"
        }
        if {[llength $unclocked]} {
            set complete 0
        }
        if {![llength $found]} {
            verdict 0 "$label: no clk_bx sink found"
            set complete 0
            continue
        }
        set found [lsort -real -index 0 $found]
        set note ""
        if {$kind eq "partition"} {
            set note ", [llength [dict get $sinks partition_gated]] of them behind clock gates"
        } elseif {$kind eq "gated"} {
            set top_gates 0
            foreach pin [dict get $sinks gates] {
                if {[partition_of [get_full_name $pin]] eq ""} {
                    incr top_gates
                }
            }
            set note " behind $top_gates clock gates"
        }
        line [format "sinks, %-15s %5d%s: earliest %.3f ns at %s, latest %.3f ns at %s" $label [llength $found] $note \
            {*}[lindex $found 0] {*}[lindex $found end]]
        lappend all_sinks {*}$found
    }
    if {[llength [dict get $sinks sram]] != 8} {
        set complete 0
    }

    if {$complete} {
        set all_sinks [lsort -real -index 0 $all_sinks]
        lassign [lindex $all_sinks 0] earliest earliest_pin
        lassign [lindex $all_sinks end] latest latest_pin
        set skew [expr {$latest - $earliest}]
        line [format "clk_bx over %d sinks: earliest %.3f ns at %s, latest %.3f ns at %s" \
            [llength $all_sinks] $earliest $earliest_pin $latest $latest_pin]
        set failed {}
        if {$latest > $insertion_limit} {
            lappend failed insertion
        }
        if {$skew > $skew_limit} {
            lappend failed skew
        }
        verdict [expr {$latest <= $insertion_limit}] [format "insertion delay %.3f ns at %s (limit %.1f ns)" \
            $latest $latest_pin $insertion_limit]
        verdict [expr {$skew <= $skew_limit}] [format "skew %.3f ns over %d sinks, %.3f ns at %s to %.3f ns at %s (limit %.1f ns)" \
            $skew [llength $all_sinks] $earliest $earliest_pin $latest $latest_pin $skew_limit]

        # The clock report reads this file. It is written only when every
        # figure is complete, so that a failed measurement leaves no file.
        set channel [open $clock_file w]
        puts $channel "corner ss"
        puts $channel "top_netlist $top_netlist"
        puts $channel "top_spef $top_spef"
        puts $channel [format "skew_ns %.3f" $skew]
        puts $channel [format "insertion_ns %.3f" $latest]
        puts $channel "earliest_pin $earliest_pin"
        puts $channel [format "earliest_ns %.3f" $earliest]
        puts $channel "latest_pin $latest_pin"
        puts $channel [format "latest_ns %.3f" $latest]
        puts $channel "sinks [llength $all_sinks]"
        foreach {kind label} $kinds {
            puts $channel "sinks_$kind [llength [dict get $sinks $kind]]"
        }
        puts $channel "skew_limit_ns $skew_limit"
        puts $channel "insertion_limit_ns $insertion_limit"
        if {[llength $failed]} {
            puts $channel "verdict FAIL [join $failed ,]"
        } else {
            puts $channel "verdict PASS"
        }
        close $channel
        line "clock figures written to $clock_file"
    } else {
        verdict 0 "insertion and skew: not every clk_bx sink has an arrival, so no figure is given"
    }
}

# Boundary of each partition
# A partition pin is a hierarchical pin without a timing node. Its net is
# split into the leaf pins inside the partition and those outside.
proc boundary {partition direction} {
    set found {}
    foreach pin [get_pins $partition/*] {
        if {[get_property $pin direction] ne $direction} {
            continue
        }
        set inside {}
        set outside {}
        set pins [$pin connected_pin_iterator]
        while {[$pins has_next]} {
            set other [$pins next]
            if {![$other is_leaf] && ![$other is_top_level_port]} {
                continue
            }
            if {[string first $partition/ [get_full_name $other]] == 0} {
                lappend inside $other
            } else {
                lappend outside $other
            }
        }
        $pins finish
        set clock 0
        foreach other [concat $inside $outside] {
            if {[sta::is_clock $other]} {
                set clock 1
            }
        }
        if {!$clock} {
            lappend found $pin $inside $outside
        }
    }
    return $found
}

set inputs {}
set outputs {}
foreach partition $partitions {
    dict set inputs $partition [boundary $partition input]
    dict set outputs $partition [boundary $partition output]
}

# Path groups
# An endpoint is an output port or a pin with a timing check. The list of
# sta::endpoints also holds the inputs of diodes and of unused gates.
proc is_checked {pin} {
    if {[$pin is_top_level_port]} {
        return 1
    }
    set checked 0
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
        if {[[$edges next] role] in {setup hold recovery removal}} {
            set checked 1
            break
        }
    }
    $edges finish
    return $checked
}

set starts {}
set ends {}
foreach pin [all_registers -clock_pins] {
    dict lappend starts [level_of [get_full_name $pin]] $pin
}
foreach pin [sta::endpoints] {
    if {[is_checked $pin]} {
        dict lappend ends [level_of [get_full_name $pin]] $pin
    }
}

set groups {}
foreach partition $partitions {
    set into {}
    foreach {pin inside outside} [dict get $inputs $partition] {
        lappend into $pin
    }
    set out_of {}
    foreach {pin inside outside} [dict get $outputs $partition] {
        lappend out_of $pin
    }
    if {[dict exists $starts $partition] && [dict exists $ends $partition]} {
        group_path -name $partition -from [dict get $starts $partition] -to [dict get $ends $partition]
    }
    if {[llength $into]} {
        group_path -name top_to_$partition -through $into
    }
    if {[llength $out_of]} {
        group_path -name ${partition}_to_top -through $out_of
    }
    lappend groups "inside $partition" $partition "top to $partition" top_to_$partition \
        "$partition to top" ${partition}_to_top
}

# The top's own paths fall into the clock groups. The crossings between the
# clocks carry a set_max_delay and so form the path delay group.
report_checks -path_delay min_max -format end -group_path_count 1 > /dev/null
set top_groups {}
set ring_groups {}
foreach name [sta::path_group_names] {
    if {$name in {ring_clk {path delay}}} {
        lappend ring_groups $name
    } elseif {![string match *u_matcher* $name] && $name ne "unconstrained"} {
        lappend top_groups $name
    }
}
lappend groups "top only" $top_groups "ring_clk and crossings" $ring_groups
line "top only: path groups [join $top_groups {, }]"
line "ring_clk and crossings: path groups [join $ring_groups {, }]"

# Slack by group
# find_timing_paths drops an unknown group name with a warning, and with no
# name left it returns every group.
proc known_groups {names} {
    set known {}
    foreach name $names {
        if {[sta::is_path_group_name $name]} {
            lappend known $name
        }
    }
    return $known
}

proc group_figures {names min_max} {
    set known [known_groups $names]
    if {![llength $known]} {
        return {}
    }
    set slacks {}
    foreach end [find_timing_paths -path_group $known -path_delay $min_max \
            -group_path_count 1000000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} {
            return {}
        }
        if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
            dict set slacks $name $slack
        }
    }
    if {![dict size $slacks]} {
        return {}
    }
    set worst [tcl::mathfunc::min {*}[dict values $slacks]]
    set total 0.0
    foreach slack [dict values $slacks] {
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    return [list $worst $total [dict size $slacks]]
}

# A group without a single path fails, like a negative slack.
line ""
line [format "     %-24s %10s %10s %9s %10s %10s %9s" group "setup wns" "setup tns" endpoints "hold wns" "hold tns" endpoints]
foreach {label names} $groups {
    set row [format "%-24s" $label]
    set failed {}
    foreach {min_max check} {max setup min hold} {
        set figures [group_figures $names $min_max]
        if {[llength $figures]} {
            lassign $figures worst total count
            append row [format " %10.3f %10.3f %9d" $worst $total $count]
            if {$worst < 0} {
                lappend failed $check
            }
        } else {
            append row [format " %10s %10s %9d" none none 0]
            lappend failed "$check (no path)"
        }
    }
    if {[llength $failed]} {
        line "FAIL $row  [join $failed {, }]"
        incr failures [llength $failed]
    } else {
        line "PASS $row"
    }
}
line ""

# Worst paths
proc worst_path {label selection min_max} {
    set channel [open $::paths_file a]
    puts $channel "\n#### $label, [dict get {max setup min hold} $min_max]\n"
    close $channel
    report_checks {*}$selection -path_delay $min_max -format full_clock_expanded \
        -fields {slew cap input_pin} -digits 3 >> $::paths_file
}

foreach {label names} $groups {
    set known [known_groups $names]
    if {[llength $known]} {
        worst_path $label [list -path_group $known] max
        worst_path $label [list -path_group $known] min
    }
}

# Partition budgets
# The hierarchical pin has no arrival of its own, so each check takes the
# side of the boundary net that is worse for it, and the whole net's delay
# counts against the top. Inputs are measured late at the partition's first
# cells and early at the top's driver. Outputs are measured by the worst path
# through each pin and each edge: the top's setup need from the partition's
# driver, and its hold requirement at the top's first cell.
proc arrival {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

proc crossing {end partition} {
    set points [get_property $end points]
    for {set index [expr {[llength $points] - 2}]} {$index >= 0} {incr index -1} {
        set here [get_full_name [get_property [lindex $points $index] pin]]
        set next [get_full_name [get_property [lindex $points $index+1] pin]]
        if {[string first $partition/ $here] == 0 && [string first $partition/ $next] != 0} {
            return [lrange $points $index $index+1]
        }
    }
    return {}
}

set period [get_property [get_clocks clk_bx] period]
foreach partition $partitions {
    set mean [dict get $means $partition]
    if {$mean eq ""} {
        verdict 0 "$partition budgets: no mean clock arrival"
        continue
    }

    # Inputs
    set late ""
    set early ""
    set late_pin ""
    set early_pin ""
    set timed 0
    foreach {pin inside outside} [dict get $inputs $partition] {
        set pin_late ""
        foreach load $inside {
            foreach property {arrival_max_rise arrival_max_fall} {
                set time [arrival $load $property]
                if {$time ne "" && ($pin_late eq "" || $time > $pin_late)} {
                    set pin_late $time
                }
            }
        }
        set pin_early ""
        foreach driver $outside {
            if {![$driver is_driver] && ![$driver is_top_level_port]} {
                continue
            }
            foreach property {arrival_min_rise arrival_min_fall} {
                set time [arrival $driver $property]
                if {$time ne "" && ($pin_early eq "" || $time < $pin_early)} {
                    set pin_early $time
                }
            }
        }
        if {$pin_late eq "" || $pin_early eq ""} {
            continue
        }
        incr timed
        if {$late eq "" || $pin_late > $late} {
            set late $pin_late
            set late_pin $pin
        }
        if {$early eq "" || $pin_early < $early} {
            set early $pin_early
            set early_pin $pin
        }
    }
    set count [expr {[llength [dict get $inputs $partition]] / 3}]
    line "$partition: $timed of $count inputs carry an arrival (the rest are held by case analysis or unconnected)"
    if {$timed} {
        set figure [expr {$late - $mean}]
        verdict [expr {$figure <= $input_max}] [format "budget %s input max: %.3f ns after the mean arrival (budget %.1f) at %s" \
            $partition $figure $input_max [get_full_name $late_pin]]
        set figure [expr {$early - $mean}]
        verdict [expr {$figure >= $input_min}] [format "budget %s input min: %.3f ns after the mean arrival (budget %.1f) at %s" \
            $partition $figure $input_min [get_full_name $early_pin]]
        worst_path "$partition input max" [list -through $late_pin] max
        worst_path "$partition input min" [list -through $early_pin] min
    } else {
        verdict 0 "budget $partition inputs: no input carries an arrival"
    }

    # Outputs
    set need ""
    set need_pin ""
    set hold ""
    set hold_pin ""
    set timed 0
    foreach {pin inside outside} [dict get $outputs $partition] {
        set pin_timed 0
        foreach through {-rise_through -fall_through} {
            set end [lindex [find_timing_paths $through $pin -path_delay max -group_path_count 1] 0]
            set points [expr {$end eq "" ? {} : [crossing $end $partition]}]
            if {[llength $points]} {
                set pin_timed 1
                set required [expr {[get_property [lindex $points 0] arrival] + [get_property $end slack]}]
                set figure [expr {$period + $mean - $setup_uncertainty - $required}]
                if {$need eq "" || $figure > $need} {
                    set need $figure
                    set need_pin $pin
                }
            }
            set end [lindex [find_timing_paths $through $pin -path_delay min -group_path_count 1] 0]
            set points [expr {$end eq "" ? {} : [crossing $end $partition]}]
            if {[llength $points]} {
                set required [expr {[get_property [lindex $points 1] arrival] - [get_property $end slack]}]
                set figure [expr {$required - $mean - $hold_uncertainty}]
                if {$hold eq "" || $figure > $hold} {
                    set hold $figure
                    set hold_pin $pin
                }
            }
        }
        incr timed $pin_timed
    }
    set count [expr {[llength [dict get $outputs $partition]] / 3}]
    line "$partition: $timed of $count outputs reach a timed endpoint"
    if {$need ne ""} {
        verdict [expr {$need <= $output_max}] [format "budget %s output max: the top takes %.3f ns from the pin to its register (budget %.1f) at %s" \
            $partition $need $output_max [get_full_name $need_pin]]
        worst_path "$partition output max" [list -through $need_pin] max
    } else {
        verdict 0 "budget $partition output max: no output reaches a timed endpoint"
    }
    if {$hold ne ""} {
        verdict [expr {$hold <= $output_hold}] [format "budget %s output hold: the top holds the pin %.3f ns after the mean arrival (budget %.2f) at %s" \
            $partition $hold $output_hold [get_full_name $hold_pin]]
        worst_path "$partition output hold" [list -through $hold_pin] min
    } else {
        verdict 0 "budget $partition output hold: no output reaches a timed endpoint"
    }
}

# Boundary clocks, for the partition budgets and chip integration
# No verdicts here. For each partition the registers that launch its inputs
# are grouped by top-level unit, with their clock arrivals against the
# partition's tap and mean, and the chamber and LCT port registers get their
# clk_bx insertion at this corner.
proc clock_times {pins} {
    set early {}
    set late {}
    foreach pin $pins {
        set min [arrival $pin arrival_min_rise]
        set max [arrival $pin arrival_max_rise]
        if {$min ne "" && $max ne ""} {
            lappend early $min
            lappend late $max
        }
    }
    if {![llength $early]} {
        return {}
    }
    return [list [tcl::mathfunc::min {*}$early] [mean [lmap a $early b $late {expr {($a + $b) / 2}}]] \
        [tcl::mathfunc::max {*}$late] [llength $early]]
}

proc earliest_change {pin} {
    set times {}
    foreach property {arrival_min_rise arrival_min_fall} {
        set time [arrival $pin $property]
        if {$time ne ""} {
            lappend times $time
        }
    }
    return [expr {[llength $times] ? [tcl::mathfunc::min {*}$times] : ""}]
}

set boundary_file [open $out_dir/boundary_$corner.txt w]
puts $boundary_file "corner $corner, times in ns from the clk_bx pin; early and late arrivals carry the 5% derates"
foreach partition $partitions {
    set mean [dict get $means $partition]
    set tap_pins [get_pins -quiet -of_objects [get_nets -quiet $partition/clk_bx] -filter "direction==input"]
    set tap_pins [lsearch -all -inline -glob [lmap pin $tap_pins {get_full_name $pin}] $partition/*]
    set tap [clock_times [get_pins $tap_pins]]
    puts $boundary_file ""
    puts $boundary_file [format "%s: tap %.3f early, %.3f late; register mean %.3f, so %.3f inside the partition" \
        $partition [lindex $tap 0] [lindex $tap 2] $mean [expr {$mean - [lindex $tap 1]}]]
    set units {}
    foreach {pin inside outside} [dict get $inputs $partition] {
        foreach driver $outside {
            if {![$driver is_driver] || [$driver is_top_level_port]} {
                continue
            }
            set change [earliest_change $driver]
            if {$change eq ""} {
                continue
            }
            set end [lindex [find_timing_paths -through $driver -path_delay min -group_path_count 1] 0]
            if {$end eq ""} {
                continue
            }
            set start [get_property $end startpoint]
            if {[$start is_top_level_port]} {
                continue
            }
            set start [lindex [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_clock==1"] 0]
            if {$start eq ""} {
                continue
            }
            set unit [lindex [split [get_full_name $start] /] 0]
            dict lappend units $unit [list $start $change]
        }
    }
    puts $boundary_file [format "  %-24s %6s %8s %8s %8s %10s %10s" "launching unit" flops \
        "clk early" "clk mean" "clk late" "clk to pin" "pin - mean"]
    dict for {unit entries} $units {
        set clocks [clock_times [lmap entry $entries {lindex $entry 0}]]
        set launch {}
        set first ""
        foreach entry $entries {
            lassign $entry start change
            set clock_early [arrival $start arrival_min_rise]
            if {$clock_early ne ""} {
                lappend launch [expr {$change - $clock_early}]
            }
            if {$first eq "" || $change < $first} {
                set first $change
            }
        }
        puts $boundary_file [format "  %-24s %6d %8.3f %8.3f %8.3f %10.3f %10.3f" $unit [lindex $clocks 3] \
            [lindex $clocks 0] [lindex $clocks 1] [lindex $clocks 2] [tcl::mathfunc::min {*}$launch] \
            [expr {$first - $mean}]]
    }
}

set lct_ports [get_ports lct*]
set chamber_ports [get_ports chamber*]
set port_groups [dict create "LCT port registers" {} "chamber port registers" {}]
foreach end [find_timing_paths -to $lct_ports -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
    dict lappend port_groups "LCT port registers" [get_property $end startpoint]
}
foreach end [find_timing_paths -from $chamber_ports -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
    dict lappend port_groups "chamber port registers" \
        [get_pins -of_objects [get_cells -of_objects [get_property $end endpoint]] -filter "is_clock==1"]
}
puts $boundary_file ""
dict for {label pins} $port_groups {
    set clocks [clock_times [get_pins [lsort -unique [lmap pin $pins {get_full_name $pin}]]]]
    if {[llength $clocks]} {
        puts $boundary_file [format "%s: clk_bx insertion %.3f early, %.3f mean, %.3f late over %d registers" \
            $label {*}$clocks]
    } else {
        puts $boundary_file "$label: no clock arrival found"
    }
}
close $boundary_file
line "boundary clocks written to $out_dir/boundary_$corner.txt"

# Ports timed from the clk_bx pin
# The chip's serializers time the LCT outputs from the clock at the pin, not
# from this block's mean register arrival, so the output delay is applied
# again without a reference pin. The chamber inputs stay referenced to the
# mean arrival by agreement with the chip's clock distribution, and their
# setup from the pin is printed for information only. The port registers'
# insertion is held to the plan's 4.5 ns cap.
set port_insertion_cap 4.5
if {$corner eq "ss"} {
    set lct_ports [get_ports lct*]
    set_output_delay -clock clk_bx -max 6.2 $lct_ports
    set end [lindex [find_timing_paths -to $lct_ports -path_delay max -group_path_count 1] 0]
    if {$end eq ""} {
        verdict 0 "LCT outputs from the pin: no timed path"
    } else {
        verdict [expr {[get_property $end slack] >= 0}] [format "LCT outputs from the pin: setup slack %.3f ns at %s" \
            [get_property $end slack] [get_full_name [get_property $end endpoint]]]
        worst_path "LCT outputs from the pin" [list -to $lct_ports] max
    }
    set chamber_ports [get_ports chamber*]
    set port_registers {}
    foreach end [find_timing_paths -to $lct_ports -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
        lappend port_registers [get_cells -of_objects [get_property $end startpoint]]
    }
    foreach end [find_timing_paths -from $chamber_ports -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
        lappend port_registers [get_cells -of_objects [get_property $end endpoint]]
    }
    set latest ""
    foreach pin [get_pins -quiet -of_objects $port_registers -filter "is_clock==1"] {
        set time [get_property $pin arrival_max_rise]
        if {$time ne "" && abs($time) < 1e6 && ($latest eq "" || $time > [lindex $latest 0])} {
            set latest [list $time [get_full_name $pin]]
        }
    }
    if {$latest eq ""} {
        verdict 0 "port register insertion: no clock arrival at the port registers"
    } else {
        verdict [expr {[lindex $latest 0] <= $port_insertion_cap}] [format "port register insertion %.3f ns at %s (cap %.1f ns)" \
            {*}$latest $port_insertion_cap]
    }
    set_input_delay -clock clk_bx -max 5.0 $chamber_ports
    set end [lindex [find_timing_paths -from $chamber_ports -path_delay max -group_path_count 1] 0]
    if {$end ne ""} {
        line [format "note: chamber inputs from the pin, for information: setup slack %.3f ns at %s" \
            [get_property $end slack] [get_full_name [get_property $end endpoint]]]
    }
}

finish
