# Correlator floorplan

set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_lef $build/views/matcher.lef
source flow/correlator/libraries.tcl
read_verilog $build/1_synth.v
link_design correlator
source $platform/setRC.tcl
read_sdc flow/correlator/correlator.sdc
set db [ord::get_db]
set block [ord::get_db_block]

# Scan flops
# Every flop becomes its scan twin now, so that placement and its timing see
# the scan mux. Chains 4 to 7 are stitched after placement. Until then each
# scan input takes the flop's own output, a short local net like the one that
# a chain ordered by location will give.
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
puts "scan flops: $scan_flops"

# Grid
# Macro origins and region edges sit on whole met4 pitches across (two sites)
# and whole rows up, so that the partition pins meet the top's met2 and met3
# tracks and no row is cut short between macros.
set site [[lindex [$db getLibs] 0] findSite unithd]
set grid_x [expr {2 * [ord::dbu_to_microns [$site getWidth]]}]
set grid_y [ord::dbu_to_microns [$site getHeight]]
proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Macro sizes
set sram_master [$db findMaster sky130_sram_1kbyte_1rw1r_32x256_8]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set matcher_master [$db findMaster matcher]
set matcher_width [ord::dbu_to_microns [$matcher_master getWidth]]
set matcher_height [ord::dbu_to_microns [$matcher_master getHeight]]

# Columns, west to east
# SRAM port 0 pins face the 40 um west channel and the 60 um gap within a
# row. The input region continues in a 100 um strip east of the SRAMs, then
# come the west partitions, the 120 um spine, the east partitions and the
# 100 um output region.
set sram_west [snap_up 40.0 $grid_x]
set sram_east [snap_up [expr {$sram_west + $sram_width + 60.0}] $grid_x]
set strip_west [expr {$sram_east + $sram_width}]
set west_column [snap_up [expr {$strip_west + 100.0}] $grid_x]
set spine_west [expr {$west_column + $matcher_width}]
set east_column [snap_up [expr {$spine_west + 120.0}] $grid_x]
set output_west [expr {$east_column + $matcher_width}]
set die_width [snap_up [expr {$output_west + 100.0}] $grid_x]

# Rows, south to north
# The die is as tall as the taller of two stacks. One is the partitions with
# a middle channel and two bands of ten rows each (27.2 um, within the 30 um
# allowed). The other is the SRAM rows with their 60 um edge channels, which
# hold the port 0 pins and addr1[7:4], and 345 um of input region between
# them. The input cells alone would fit in 150 um, but at that height global
# routing overflowed about 12,000 times, mostly in wires pushed over the
# SRAMs, and at 345 um not at all. The partitions are centred, so the bands
# take any difference. The north partitions are mirrored, so their top edge
# goes on the row grid, and so do the SRAM edges that face the input region.
set band [expr {10 * $grid_y}]
set input_height 345.0
set partition_stack [expr {2 * $matcher_height + 3 * $band}]
set sram_stack [expr {2 * (60.0 + $sram_height + $grid_y) + $input_height}]
set die_height [snap_up [expr {max($partition_stack, $sram_stack)}] $grid_y]
set south_row [snap_down [expr {($die_height - 2 * $matcher_height - $band) / 2}] $grid_y]
set north_top [snap_up [expr {$south_row + 2 * $matcher_height + $band}] $grid_y]
set north_row [expr {$north_top - $matcher_height}]

set south_sram_top [snap_up [expr {60.0 + $sram_height}] $grid_y]
set south_sram [expr {$south_sram_top - $sram_height}]
set north_sram [snap_down [expr {$die_height - 60.0 - $sram_height}] $grid_y]

# The rows stop one row and two sites short of the die edge. With rows up to
# the edge, the cells' n-well stood 0.19 um outside the die at the west and
# east and the met1 rails 0.24 um at the south and north, so the GDS was
# larger than the block's abstract.
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $grid_x $grid_y [expr {$die_width - $grid_x}] [expr {$die_height - $grid_y}]]
source $platform/make_tracks.tcl
puts [format "die %.2f x %.2f um, partitions %.2f x %.2f um" $die_width $die_height $matcher_width $matcher_height]
puts [format "input region %.2f um high, bands %.2f and %.2f um, middle channel %.2f um" \
    [expr {$north_sram - $south_sram_top}] $south_row [expr {$die_height - $north_top}] \
    [expr {$north_row - $south_row - $matcher_height}]]

# Macros
# Chamber k sits in column k / 2, in the north row for even k, for its
# partition and for its SRAM alike. The north rows are mirrored (MX): the
# SRAMs then turn dout1 towards the input region and the partitions their
# clock and scan edge towards the middle channel.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    regexp {(\d+)[^0-9]*$} [$inst getName] -> chamber
    set north [expr {$chamber % 2 == 0}]
    set east [expr {$chamber / 2}]
    if {$master eq $sram_master} {
        set x [expr {$east ? $sram_east : $sram_west}]
        set y [expr {$north ? $north_sram : $south_sram}]
    } else {
        set x [expr {$east ? $east_column : $west_column}]
        set y [expr {$north ? $north_row : $south_row}]
    }
    set orientation [expr {$north ? "MX" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    puts [format "%-16s %-34s %8.2f %8.2f %s" [$inst getName] [$master getName] $x $y $orientation]
}

# Pins
# Spread along a stretch of one edge, in list order from the north or the
# west, each on the nearest track: met3 on the west and east edges, met2 on
# the north and south edges.
proc place_edge_pins {names edge low high} {
    global die_width die_height
    set step [expr {($high - $low) / [llength $names]}]
    if {$edge in {west east}} {
        set position [expr {$high - $step / 2}]
        set step [expr {-$step}]
    } else {
        set position [expr {$low + $step / 2}]
    }
    foreach name $names {
        switch $edge {
            west {
                set location [list 0.4 [expr {round(($position - 0.34) / 0.68) * 0.68 + 0.34}]]
            }
            east {
                set location [list [expr {$die_width - 0.4}] [expr {round(($position - 0.34) / 0.68) * 0.68 + 0.34}]]
            }
            north {
                set location [list [expr {round(($position - 0.23) / 0.46) * 0.46 + 0.23}] [expr {$die_height - 0.4}]]
            }
            south {
                set location [list [expr {round(($position - 0.23) / 0.46) * 0.46 + 0.23}] 0.4]
            }
        }
        if {$edge in {west east}} {
            place_pin -pin_name $name -layer met3 -location $location -pin_size {0.8 0.3} -force_to_die_boundary
        } else {
            place_pin -pin_name $name -layer met2 -location $location -pin_size {0.3 0.8} -force_to_die_boundary
        }
        set position [expr {$position + $step}]
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Chamber inputs on the west edge between the SRAM rows, the north row's
# chambers (0, 2) above the south row's (1, 3)
set chamber_pins {}
foreach chamber {0 2} {
    lappend chamber_pins chamber${chamber}_valid {*}[bus chamber${chamber}_data 36]
}
lappend chamber_pins chamber_bx0
foreach chamber {1 3} {
    lappend chamber_pins chamber${chamber}_valid {*}[bus chamber${chamber}_data 36]
}
place_edge_pins $chamber_pins west [expr {$south_sram_top + 5.0}] [expr {$north_sram - 5.0}]

# LCT outputs on the east edge, beside the partition row of their chamber
place_edge_pins [concat [bus lct0_data 32] [bus lct2_data 32]] east $north_row $north_top
place_edge_pins [concat [bus lct1_data 32] [bus lct3_data 32]] east $south_row [expr {$south_row + $matcher_height}]

# Ring pins on the north edge above the input strip
set ring_pins [list ring_clk ring_rst_n ring_strobe_in {*}[bus ring_data_in 8] ring_strobe_out {*}[bus ring_data_out 8]]
place_edge_pins $ring_pins north $strip_west $west_column

# South edge: clk_bx at the midpoint, controls and scan inputs west of it,
# scan outputs east of it
set middle [expr {$die_width / 2}]
place_pin -pin_name clk_bx -layer met2 -location [list [expr {round(($middle - 0.23) / 0.46) * 0.46 + 0.23}] 0.4] \
    -pin_size {0.3 0.8} -force_to_die_boundary
place_edge_pins [list rst_n scan_en test_mode {*}[bus scan_in 8]] south [expr {$middle - 200.0}] [expr {$middle - 20.0}]
place_edge_pins [bus scan_out 8] south [expr {$middle + 20.0}] [expr {$middle + 200.0}]

# Taps
# The kit allows 15 um from any cell to a tap, and a checkerboard at 14 um
# keeps every cell within it. Rows stop 2 um short of every macro.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 2 -halo_width_y 2

# Regions
# Global placement puts each top unit into its region, fenced as a group. It
# takes one box a region, so the input region is split: the units that read
# the pins and the SRAMs sit between the SRAM rows, and the event words that
# feed the partitions sit in the strip. A region keeps one row or five sites
# clear of the macros. The bands and the middle channel belong to no region,
# so they stay free for the clock bar, the reset and the scan wiring. The
# placement stage removes the regions once global placement is done.
proc cell_area {patterns} {
    global block
    set area 0.0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                set master [$inst getMaster]
                set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
                break
            }
        }
    }
    return $area
}

proc fence {name patterns box} {
    global block
    lassign $box x1 y1 x2 y2
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
        [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
    set group [odb::dbGroup_create $region $name]
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                break
            }
        }
    }
    if {[llength [$group getInsts]] == 0} {
        utl::error FLW 2 "region $name has no cells"
    }
    set size [expr {($x2 - $x1) * ($y2 - $y1)}]
    puts [format "region %-14s %5d cells, %5.1f%% of %.0f um2" \
        $name [llength [$group getInsts]] [expr {100 * [cell_area $patterns] / $size}] $size]
}

set clear_x [expr {5 * $grid_x / 2}]
set clear_y $grid_y

# Ring node at the north end of the strip, below the ring pins, sized for
# 40% utilization
set strip_left [expr {$strip_west + $clear_x}]
set strip_right [expr {$west_column - $clear_x}]
set ring_height [snap_up [expr {[cell_area u_ring/u_ring_node/*] / 0.4 / ($strip_right - $strip_left)}] $grid_y]
set ring_bottom [expr {$die_height - $ring_height}]
fence ring_node {u_ring/u_ring_node/*} [list $strip_left $ring_bottom $strip_right $die_height]

# Input region between the SRAM rows
# The capture and the anode delay lines read the chamber pins, each chamber
# bit going to a capture gate and eight delay entries, so they sit in the
# region's west mouth against the pins, sized for 50% utilization. Left to
# wirelength, the placer pulled them 500 to 600 um east towards the event
# words, and those chamber nets carried two thirds of the top's antenna
# diodes. Lookups, configuration banks and SRAM port 0 sequencing take the
# rest of the region.
set input_bottom [expr {$south_sram_top + $clear_y}]
set input_top [expr {$north_sram - $clear_y}]
set capture_cells {u_capture/* u_delay*}
set capture_east [snap_up [expr {[cell_area $capture_cells] / 0.5 / ($input_top - $input_bottom)}] $grid_x]
fence capture $capture_cells [list 0 $input_bottom $capture_east $input_top]
fence input {u_lookup* u_ring/u_config_bank/* u_ring/u_map_access/*} \
    [list [expr {$capture_east + $clear_x}] $input_bottom $strip_west $input_top]

# Input strip: event words for the west partitions and the east halves
fence event_words {u_events/*} [list $strip_left 0 $strip_right $ring_bottom]

# SRAM read registers
# Each SRAM's read data registers sit beside their own pins, because a read
# pin drives at most 27.6 fF (one flop and about 100 um of wire): the port 0
# register in the edge channel beside dout0, the port 1 register in the ten
# rows of the input region beside dout1.
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $sram_master} {
        continue
    }
    set unit [lindex [split [$inst getName] /] 0]
    set bounds [$inst getBBox]
    set left [ord::dbu_to_microns [$bounds xMin]]
    set right [ord::dbu_to_microns [$bounds xMax]]
    set bottom [ord::dbu_to_microns [$bounds yMin]]
    set top [ord::dbu_to_microns [$bounds yMax]]
    if {[$inst getOrient] eq "MX"} {
        fence ${unit}_port0 [list $unit/access_read_data*] [list $left [expr {$top + $clear_y}] $right $die_height]
        fence ${unit}_port1 [list $unit/lookup_data*] \
            [list $left [expr {$bottom - $clear_y - $band}] $right [expr {$bottom - $clear_y}]]
    } else {
        fence ${unit}_port0 [list $unit/access_read_data*] [list $left 0 $right [expr {$bottom - $clear_y}]]
        fence ${unit}_port1 [list $unit/lookup_data*] \
            [list $left [expr {$top + $clear_y}] $right [expr {$top + $clear_y + $band}]]
    }
}

# Spine stations, one per partition row
fence station_north {u_station_north/*} \
    [list [expr {$spine_west + $clear_x}] $north_row [expr {$east_column - $clear_x}] $north_top]
fence station_south {u_station_south/*} \
    [list [expr {$spine_west + $clear_x}] $south_row [expr {$east_column - $clear_x}] [expr {$south_row + $matcher_height}]]

# Output region at the east edge
fence output {u_output/*} [list [expr {$output_west + $clear_x}] $south_row $die_width $north_top]

report_design_area
write_db $build/2_1_floorplan.odb
