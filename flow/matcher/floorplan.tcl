# Matcher floorplan

set build $::env(BUILD_DIR)
read_db $build/1_synth.odb
source flow/common/corners.tcl
set block [ord::get_db_block]

proc cell_area {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    return [expr {$area / pow([$block getDbUnitsPerMicron], 2)}]
}

# Scan flops
# Every flop becomes its scan twin now, so that placement and its timing see
# the scan mux. The chain is stitched after placement. Until then each scan
# input takes the flop's own output, which is a short local net like the one
# a chain ordered by location will give.
set plain_area [cell_area $block]
set_dft_config -max_length 100000
scan_replace
set scan_enable [$block findNet scan_en]
set scan_flops 0
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL"} {
        continue
    }
    $scan_data connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCE] connect $scan_enable
    incr scan_flops
}
set scan_area [cell_area $block]
puts [format "cells %d, scan flops %d, area %.0f um2 without scan, %.0f um2 with scan" \
    [llength [$block getInsts]] $scan_flops $plain_area $scan_area]

# Outline
# The core holds the synthesized cells, scan flops included, at 48%
# utilization. The die adds two rows and as many sites on each side, so that
# cells stay clear of the pin shapes at the edge, and is 1.2 times as wide as
# it is high. With the core height h and the margins, the core area is
# h * (1.2 * (h + 2 * margin_y) - 2 * margin_x), solved here for h and then
# rounded to whole rows and sites.
set site [[lindex [[ord::get_db] getLibs] 0] findSite unithd]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set margin_y [expr {2 * $row_height}]
set margin_x [expr {ceil($margin_y / $site_width) * $site_width}]
set core_area [expr {$scan_area / 0.48}]
set excess [expr {2.4 * $margin_y - 2 * $margin_x}]
set height [expr {(sqrt($excess * $excess + 4.8 * $core_area) - $excess) / 2.4}]
set rows [expr {round($height / $row_height)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {round($core_area / $core_height / $site_width)}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um, %d rows, utilization %.1f%%" \
    $die_width $die_height $core_width $core_height $rows [expr {100 * $scan_area / ($core_width * $core_height)}]]

source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl

# Routing stays on met1 to met4. The top crosses the partition on met5 only.
set_routing_layers -signal met1-met4 -clock met3-met4

# Pins
# Inputs spread along the west edge and outputs along the east edge, on met3
# tracks, in bit order from the south. Clock, reset and scan pins are on the
# north edge on met2 tracks, with clk_bx at its centre. The north edge faces
# the top's middle channel in both rows, where the clock tap sits. Each pin is
# the layer's minimum width, and long enough for its minimum area.
proc pin_shape {layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set width [ord::dbu_to_microns [$layer getWidth]]
    set length [expr {ceil([$layer getArea] / $width / 0.005) * 0.005}]
    return [list $width $length]
}

proc snap_to_track {layer_name axis position} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    if {$axis eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set origin [ord::dbu_to_microns $origin]
    set step [ord::dbu_to_microns $step]
    return [expr {$origin + round(($position - $origin) / $step) * $step}]
}

proc place_edge_pins {names x low high} {
    lassign [pin_shape met3] width length
    set spacing [expr {($high - $low) / [llength $names]}]
    set y [expr {$low + $spacing / 2}]
    foreach name $names {
        place_pin -pin_name $name -layer met3 -location [list $x [snap_to_track met3 y $y]] \
            -pin_size [list $length $width] -force_to_die_boundary
        set y [expr {$y + $spacing}]
    }
}

proc ports_in_bit_order {pattern} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            set bit 0
            regexp {\[(\d+)\]$} $name -> bit
            lappend ports [list $name $bit]
        }
    }
    set ports [lsort -integer -index 1 [lsort -index 0 $ports]]
    return [lmap port $ports {lindex $port 0}]
}

set inputs [concat [ports_in_bit_order {event_data*}] [ports_in_bit_order {event_strobe}]]
set outputs [concat [ports_in_bit_order {result_data*}] [ports_in_bit_order {result_strobe}]]
place_edge_pins $inputs 0 $margin_y [expr {$die_height - $margin_y}]
place_edge_pins $outputs $die_width $margin_y [expr {$die_height - $margin_y}]

# North pins stand 20 um apart, clear of the clock tap buffer's own wiring.
lassign [pin_shape met2] width length
set centre [snap_to_track met2 x [expr {$die_width / 2}]]
foreach {name offset} {rst_n -60 scan_en -40 test_mode -20 clk_bx 0 scan_in 20 scan_out 40} {
    set x [snap_to_track met2 x [expr {$centre + $offset}]]
    place_pin -pin_name $name -layer met2 -location [list $x $die_height] \
        -pin_size [list $width $length] -force_to_die_boundary
}

# Taps
# The kit allows 15 um from any cell to a tap, and a checkerboard at 14 um
# keeps every cell within it.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

report_design_area
write_db $build/2_1_floorplan.odb
