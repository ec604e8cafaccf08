# Matcher scan chain stitching

set build $::env(BUILD_DIR)
read_db $build/3_place.odb
source flow/common/corners.tcl
read_sdc flow/matcher/matcher.sdc
set block [ord::get_db_block]

# Chain order
# One chain runs through every scan flop, ordered by location. scan_in and
# scan_out sit side by side at the middle of the north edge, so the chain
# snakes down the west half in bands of ten rows and back up the east half.
# Bands are walked in turn toward and away from the centre line.
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set site [[lindex [$block getRows] 0] getSite]
set band_height [expr {10 * [$site getHeight]}]

set west {}
set east {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    set band [expr {([$core yMax] - $y) / $band_height}]
    if {$x < $centre_x} {
        lappend west [list $inst $band $x]
    } else {
        lappend east [list $inst $band $x]
    }
}

proc band_order {flops bands_upward toward_west} {
    set order {}
    set bands [lsort -integer -unique [lmap flop $flops {lindex $flop 1}]]
    if {$bands_upward} {
        set bands [lreverse $bands]
    }
    foreach band $bands {
        set members [lsearch -all -inline -index 1 -integer $flops $band]
        set members [lsort -integer -index 2 [expr {$toward_west ? "-decreasing" : "-increasing"}] $members]
        lappend order {*}[lmap member $members {lindex $member 0}]
        set toward_west [expr {!$toward_west}]
    }
    return $order
}

# The west half starts at the centre and runs west in its top band. The east
# half is walked upward from its bottom band, which runs east from the centre,
# so that the chain ends beside scan_out.
set chain [concat [band_order $west 0 1] [band_order $east 1 0]]

# Port buffers
# Each scan port gets its own buf_2, as every other port has from placement.
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]

proc pin_location {block name} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
}

proc place_near {inst location} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    lassign $location x y
    set x [expr {max([$core xMin], min($x, [$core xMax] - 10000))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - 10000))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# scan_in drives nothing yet, so its buffer goes between the port and the
# first flop.
set scan_in_net [[$block findBTerm scan_in] getNet]
set scan_in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer]
place_near $scan_in_buffer [pin_location $block scan_in]
[$scan_in_buffer findITerm A] connect $scan_in_net
set chain_net [odb::dbNet_create $block scan_in_buffered]
[$scan_in_buffer findITerm X] connect $chain_net

# Stitching
# Each flop's scan input takes the previous flop's output net, which also
# carries that flop's functional loads.
foreach flop $chain {
    [$flop findITerm SCD] connect $chain_net
    set chain_net [[$flop findITerm Q] getNet]
}

# The RTL holds scan_out low through a buffer and a tie cell. Both go, and
# the last flop drives the port through a buffer of its own.
set scan_out_net [[$block findBTerm scan_out] getNet]
foreach iterm [$scan_out_net getITerms] {
    set driver [$iterm getInst]
    set tie_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    if {[llength [$tie_net getITerms]] > 1} {
        continue
    }
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
    set tie_used 0
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set tie_used 1
        }
    }
    if {!$tie_used} {
        odb::dbInst_destroy $tie
    }
}
set scan_out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer]
place_near $scan_out_buffer [pin_location $block scan_out]
[$scan_out_buffer findITerm A] connect $chain_net
[$scan_out_buffer findITerm X] connect $scan_out_net

# Legalization
# The two port buffers are placed at their pins and legalized with the rest.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

# Chain length in wire, from flop to flop
set length 0
set previous [pin_location $block scan_in]
foreach flop [concat $chain [list $scan_out_buffer]] {
    set location [$flop getLocation]
    set length [expr {$length + abs([lindex $location 0] - [lindex $previous 0]) \
        + abs([lindex $location 1] - [lindex $previous 1])}]
    set previous $location
}
puts [format "scan: %d flops, %.0f um of chain from pin to pin (Manhattan)" \
    [llength $chain] [ord::dbu_to_microns $length]]

write_db $build/3_scan.odb
write_verilog $build/3_scan.v
