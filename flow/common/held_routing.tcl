# Routing with every other net held: net shapes, and holding and releasing nets
# Read by the post-route stage of the top and by the chamber mask ECO.

set tech [ord::get_db_tech]
set via_shapes {}
proc via_boxes {via} {
    set name [$via getName]
    if {![dict exists $::via_shapes $name]} {
        dict set ::via_shapes $name [lmap box [$via getBoxes] {
            list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]
    }
    return [dict get $::via_shapes $name]
}

set path_iterator [odb::new_dbWirePathItr]
set wire_path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set decoder [odb::dbWireDecoder]
proc net_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    $::path_iterator begin $wire
    while {[$::path_iterator getNextPath $::wire_path]} {
        while {[$::path_iterator getNextShape $::path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $::path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                foreach box [via_boxes $via] {
                    lassign $box layer x1 y1 x2 y2
                    lappend shapes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
                }
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    # Patches are not paths, and the decoder's box of a patch cannot be read
    # from Tcl. Each stands in as the longest patch of the start (0.62 um
    # each way along the layer, at the wire's width) round its point.
    $::decoder begin $wire
    set layer ""
    set point {0 0}
    while {1} {
        set opcode [$::decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set layer [$::decoder getLayer]
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$::decoder getPoint] 0 1]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            lassign $point x y
            set half [expr {[$layer getWidth] / 2}]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                lappend shapes [list [$layer getName] [expr {$x - 620}] [expr {$y - $half}] [expr {$x + 620}] [expr {$y + $half}]]
            } else {
                lappend shapes [list [$layer getName] [expr {$x - $half}] [expr {$y - 620}] [expr {$x + $half}] [expr {$y + 620}]]
            }
        }
    }
    return $shapes
}

# Held nets
# A held net's wire is detached and each of its shapes stands in as an
# obstruction, its guides are set aside and the net is made special, so
# neither router touches it. release_nets puts all of it back.
proc hold_nets {routed} {
    set ::held {}
    set ::hold_obstructions {}
    set layers {}
    foreach net [$::block getNets] {
        set name [$net getName]
        if {[$net isSpecial] || [dict exists $routed $name]} {
            continue
        }
        foreach shape [net_shapes $net] {
            lassign $shape layer x1 y1 x2 y2
            if {![dict exists $layers $layer]} {
                dict set layers $layer [$::tech findLayer $layer]
            }
            lappend ::hold_obstructions [odb::dbObstruction_create $::block [dict get $layers $layer] $x1 $y1 $x2 $y2]
        }
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set via_layer [$guide getViaLayer]
            lappend guides [list [$guide getLayer] $via_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        $net clearGuides
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $wire detach
        }
        $net setSpecial
        dict set ::held $name [list $net $wire $guides]
    }
    return [dict size $::held]
}

proc release_nets {} {
    foreach obstruction $::hold_obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    set ::hold_obstructions {}
    dict for {name entry} $::held {
        lassign $entry net wire guides
        $net clearSpecial
        if {$wire ne "NULL"} {
            $wire attach $net
        }
        foreach guide $guides {
            lassign $guide layer via_layer x1 y1 x2 y2 congested jumper at_term
            set created [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
            $created setIsJumper $jumper
            $created setIsConnectedToTerm $at_term
        }
    }
    set ::held {}
}
