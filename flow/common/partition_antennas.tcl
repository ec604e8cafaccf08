# Antenna ratios at the top with the partitions' pin-layer metal
#
# A partition output whose driver joins the pin's own layer only from above
# leaves that layer's metal inside the partition joined to the top's gates
# and to nothing else while the layer is etched. The partition's abstract
# states that metal as ANTENNAPARTIALMETALSIDEAREA on the pin (written by
# scripts/antenna_levels.py lef). check_antennas does not read that
# statement (a probe of OpenROAD 26Q2 gave the same ratio with and without
# it), so the rows of its verbose report are read here and each side-area
# ratio of a gate on such a net, on the stated layer, is raised by the
# stated area over the gate's own area. That is conservative: the gate may
# sit in another piece of the net on that layer, and other gates of its
# piece would share the metal.

# Gate areas by master/pin and partition metal by master/pin, from LEF files
proc read_antenna_lefs {lefs} {
    set ::lef_gate_areas {}
    set ::partition_metal {}
    foreach lef $lefs {
        set macro ""
        set pin ""
        set file [open $lef]
        foreach line [split [read $file] \n] {
            if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
                set pin ""
            } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            } elseif {$pin ne "" && [regexp {^\s*ANTENNAGATEAREA\s+([\d.]+)} $line -> area]} {
                if {![dict exists $::lef_gate_areas $macro/$pin]} {
                    dict set ::lef_gate_areas $macro/$pin $area
                }
            } elseif {$pin ne "" && [regexp {^\s*ANTENNAPARTIALMETALSIDEAREA\s+([\d.]+)\s+LAYER\s+(\S+)} $line -> area layer]} {
                dict lappend ::partition_metal $macro/$pin [list $layer $area]
            }
        }
        close $file
    }
}

proc lef_gate_area {master pin} {
    set key $master/$pin
    if {![dict exists $::lef_gate_areas $key]} {
        utl::error FLW 60 "no antenna gate area for $key"
    }
    return [dict get $::lef_gate_areas $key]
}

# Stated partition metal by net name and layer, summed over the net's pins
proc partition_metal_by_net {} {
    set by_net {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set key [$master getName]/[[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {$net eq "NULL" || ![dict exists $::partition_metal $key]} {
                continue
            }
            foreach statement [dict get $::partition_metal $key] {
                lassign $statement layer area
                set name [$net getName]
                set sum [expr {[dict exists $by_net $name $layer] ? [dict get $by_net $name $layer] : 0.0}]
                dict set by_net $name $layer [expr {$sum + $area}]
            }
        }
    }
    return $by_net
}

# Rows of check_antennas -verbose, the partition metal added
# Runs the check into file and returns {net pin layer kind ratio required
# violated added} for every ratio that has a required ratio, where added is
# the partition metal's share of the ratio. A line that names a violation
# and does not parse, or a count of violating nets that differs from the
# check's own, stops the caller.
proc antenna_report_rows {file} {
    set count [check_antennas -verbose -report_file $file]
    set metal [partition_metal_by_net]
    set rows {}
    set checked {}
    set net ""
    set pin ""
    set master ""
    set layer ""
    set ratio 0.0
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            continue
        }
        if {[regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
            continue
        }
        if {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} {
            continue
        }
        if {[regexp {area ratio:\s+([\d.]+)} $line -> ratio]} {
            continue
        }
        if {[regexp {Required ratio:\s+([\d.]+) \(([^)]+)\)\s*(\(VIOLATED\))?} $line -> required kind violated]} {
            set violated [expr {$violated ne ""}]
            if {$violated} {
                dict set checked $net 1
            }
            set added 0.0
            if {$kind eq "Side area" && [dict exists $metal $net $layer]} {
                set added [expr {[dict get $metal $net $layer] / [lef_gate_area $master [string map {\\ {}} [lindex [split $pin /] end]]]}]
                set ratio [expr {$ratio + $added}]
                set violated [expr {$violated || ($required > 0.0 && $ratio > $required)}]
            }
            lappend rows [list $net $pin $layer $kind $ratio $required $violated $added]
        } elseif {[string match *VIOLATED* $line]} {
            utl::error FLW 61 "unread line in $file: $line"
        }
    }
    close $handle
    if {[dict size $checked] != $count} {
        utl::error FLW 62 "check_antennas counted $count nets, $file names [dict size $checked]"
    }
    return $rows
}

# Names of the nets with a violated row
proc violating_nets {rows} {
    set nets {}
    foreach row $rows {
        if {[lindex $row 6]} {
            dict set nets [lindex $row 0] 1
        }
    }
    return [dict keys $nets]
}
