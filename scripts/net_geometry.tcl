# Routed geometry of nets, for the antenna check across levels
# (scripts/antenna_levels.py). DB is the routed database, OUT the text file
# written, and SCOPE picks the nets: "ports" takes every signal net with a
# port of the block (a partition's side of its pins), and "macro:MASTER"
# every signal net with a pin on an instance of MASTER (the top's side).
# Lines, in database units:
#   units DBU_PER_MICRON
#   net NAME
#   shape LAYER X0 Y0 X1 Y1            wire segments, via cuts and enclosures
#   iterm INST MASTER PIN DIRECTION ORIENT X Y WIDTH HEIGHT LAYER X0 Y0 X1 Y1
#                                      pin boxes in the master's coordinates
#   port NAME DIRECTION LAYER X0 Y0 X1 Y1
# A net in scope with two or more pins and no wire, or a scope with no nets,
# stops the script; a port that nothing inside uses is written without shapes.

read_db $::env(DB)
set block [ord::get_db_block]
set scope $::env(SCOPE)
set out [open $::env(OUT) w]
puts $out "units [$block getDbUnitsPerMicron]"

proc in_scope {net} {
    global scope
    if {[$net getSigType] in {POWER GROUND}} {
        return 0
    }
    if {$scope eq "ports"} {
        return [expr {[llength [$net getBTerms]] > 0}]
    }
    if {![regexp {^macro:(\S+)$} $scope -> master]} {
        utl::error FLW 90 "net_geometry: SCOPE must be ports or macro:MASTER, not $scope"
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $master} {
            return 1
        }
    }
    return 0
}

proc box_line {box {dx 0} {dy 0}} {
    return "[[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}]\
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]"
}

set count 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {![in_scope $net]} {
        continue
    }
    set wire [$net getWire]
    set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$wire eq "NULL" && $terminals > 1} {
        utl::error FLW 91 "net_geometry: net [$net getName] has no wire"
    }
    incr count
    puts $out "net [$net getName]"
    set vias {}
    set paths [odb::dbWirePathItr]
    if {$wire ne "NULL"} {
        $paths begin $wire
    }
    while {$wire ne "NULL" && [$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {![$shape isVia]} {
                puts $out "shape [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
                continue
            }
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            foreach box [$via getBoxes] {
                lappend vias "shape [box_line $box $x $y]"
            }
        }
    }
    if {[llength $vias]} {
        puts $out [join $vias \n]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set mterm [$iterm getMTerm]
        lassign [$inst getLocation] x y
        set head "iterm [$inst getName] [$master getName] [$mterm getName] [$mterm getIoType] [$inst getOrient]\
            $x $y [$master getWidth] [$master getHeight]"
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL"} {
                    puts $out "$head [box_line $box]"
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $out "port [$bterm getName] [$bterm getIoType] [box_line $box]"
            }
        }
    }
}
close $out
if {$count == 0} {
    utl::error FLW 92 "net_geometry: no nets in scope $scope of $::env(DB)"
}
puts "net_geometry: $count nets of $::env(DB) written to $::env(OUT)"
