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

# Routing with the others held
# A net whose pins all lie inside its guides keeps them, since the tracks
# that its own wire frees carry it again. The others are routed globally
# first, while the kept nets still hold their wires, so that no new net
# takes their tracks. On the release 1.3 top a fresh global route took
# unchanged nets round SRAM2, with up to 3.7 mm of guides for pins 0.2 mm
# apart, because the held wiring leaves no track beside their old path.
proc pins_inside_guides {net} {
    set boxes [lmap guide [$net getGuides] {$guide getBox}]
    if {![llength $boxes]} {
        return 0
    }
    set points {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend points $x $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach {x y} $points {
        set inside 0
        foreach box $boxes {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            return 0
        }
    }
    return 1
}

# Returns {held markers fresh kept}: the nets held, the router's markers,
# and the nets routed globally and those that kept their guides.
proc route_held {nets congestion_report drc_report iterations} {
    set fresh {}
    set kept {}
    dict for {name net} $nets {
        if {[pins_inside_guides $net]} {
            dict set kept $name $net
        } else {
            dict set fresh $name $net
        }
    }
    foreach net [dict values $fresh] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    if {[dict size $fresh]} {
        hold_nets $fresh
        global_route -allow_congestion -congestion_report_file $congestion_report
        release_nets
    }
    foreach net [dict values $kept] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set held [hold_nets $nets]
    file delete $drc_report
    detailed_route -no_pin_access -droute_end_iter $iterations -output_drc $drc_report -verbose 1
    set markers [drt::detailed_route_num_drvs]
    release_nets
    return [list $held $markers [dict size $fresh] [dict size $kept]]
}
