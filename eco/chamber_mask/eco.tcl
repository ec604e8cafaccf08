# Chamber mask ECO on the routed release 1.0 top
#
# We read the routed 1.0 database, find every object that the change touches
# by query, add the MASK register, its write and read logic and the cathode
# valid gates in free sites beside their connections, stitch the new flops
# into the nearest top clk_bx chain and route only the nets whose pins
# changed. Every start cell stays where it is. The script stops on any
# object that it cannot find, or that it finds more than once.

fconfigure stdout -buffering line
set build $::env(BUILD_DIR)
set eco_build $::env(ECO_BUILD)
read_db $build/6_final.odb
source flow/correlator/libraries.tcl
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set ::clock_tree_built 1
read_sdc flow/correlator/correlator.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal met1-met5 -clock met3-met5
set block [ord::get_db_block]
set db [ord::get_db]
set reports $eco_build/reports
file mkdir $reports $eco_build/logs
set record [open $reports/eco_cells.txt w]

proc note {text} {
    puts $text
    puts $::record $text
}

proc fail {text} {
    utl::error FLW 60 "chamber mask ECO: $text"
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [microns $x] [microns $y]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {inst} {
    return [regexp {__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}]
}

# The one instance whose name, without escapes, matches a pattern
proc find_one {pattern what} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[regexp $pattern [plain [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "$what: [llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "[$inst getName] has no net on $pin"
    }
    return [$iterm getNet]
}

# A net and every buffered copy of it, as {net x y} of each copy's driver
proc copies_of {net} {
    set copies {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set driver [driver_of $current]
        if {$driver eq ""} {
            lassign [list 0 0] x y
            if {[$current getBTerms] ne ""} {
                lassign [[lindex [$current getBTerms] 0] getFirstPinLocation] found bx by
                set x [microns $bx]
                set y [microns $by]
            }
        } else {
            lassign [pin_xy $driver] x y
        }
        lappend copies [list $current $x $y]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst]} {
                lappend queue [output_net $inst X]
            }
        }
    }
    return $copies
}

# The copy of a signal whose driver stands nearest to a point
proc nearest_copy {net x y} {
    set best ""
    set best_distance 1e9
    foreach copy [copies_of $net] {
        lassign $copy candidate cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    return $best
}

proc centroid {points} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        lassign $point x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

# Objects of release 1.0
# The configuration bank's state machine is one-hot after synthesis. Its
# REGISTER_WAIT bit is the state register in the cone of the bank's clock
# gate enable, which opens for every register write.
set bank_gate [find_one {^u_ring/u_config_bank/u_bank_gate/u_cell$} "bank clock gate"]
set cone {}
set frontier [list [[$bank_gate findITerm GATE] getNet]]
for {set level 0} {$level < 8} {incr level} {
    set next {}
    foreach net $frontier {
        set driver [driver_of $net]
        if {$driver eq ""} {
            continue
        }
        set inst [$driver getInst]
        if {[is_flop $inst]} {
            dict set cone [plain [$inst getName]] $inst
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend next [$iterm getNet]
            }
        }
    }
    set frontier $next
}
set state_flops [dict filter $cone key {u_ring/u_config_bank/state\[*}]
if {[dict size $state_flops] != 1} {
    fail "the bank gate's enable cone holds [dict size $state_flops] state registers: [dict keys $state_flops]"
}
set register_wait [lindex [dict values $state_flops] 0]
foreach name {u_ring/u_config_bank/map_write$_DFFE_PP_ u_capture/phase_b$_SDFF_PN0_} {
    if {![dict exists $cone $name]} {
        fail "the bank gate's enable cone lacks $name: [dict keys $cone]"
    }
}
note "register write cycle: [plain [$register_wait getName]], phase_b and map_write, from the bank gate's enable cone"

set copy_write [find_one {^u_ring/u_config_bank/map_write\$} "copy of the command's write bit"]
set phase_b [find_one {^u_capture/phase_b\$} "BX phase"]
set address1 [find_one {^u_ring/u_config_bank/map_address\[1\]\$} "copied address bit 1"]
set address4 [find_one {^u_ring/u_config_bank/map_address\[4\]\$} "copied address bit 4"]
set phase_error [find_one {^u_ring/u_config_bank/phase_error\$} "phase error register"]
for {set bit 0} {$bit < 4} {incr bit} {
    set copy_data($bit) [find_one "^u_ring/u_config_bank/map_write_data\\\[$bit\\\]\\\$" "copied data bit $bit"]
}
for {set bit 0} {$bit < 12} {incr bit} {
    set result($bit) [find_one "^u_ring/u_config_bank/result_data\\\[$bit\\\]\\\$" "result register bit $bit"]
}
set held_address0 [find_one {^u_ring/u_ring_node/held_address\[0\]\$} "held address bit 0"]
set held_address1 [find_one {^u_ring/u_ring_node/held_address\[1\]\$} "held address bit 1"]

# The reset, as the bank gate's enable sees it
set reset_port [$block findBTerm rst_n]
if {$reset_port eq "NULL"} {
    fail "no rst_n port"
}
set reset_net [$reset_port getNet]

# Cathode valid registers, bits 17 and 35 of each chamber's 36-bit pair
foreach chamber {0 1 2 3} {
    foreach candidate {0 1} {
        set bit [expr {36 * $chamber + 18 * $candidate + 17}]
        set valid($chamber,$candidate) [find_one "^u_capture/cathode_pair\\\[$bit\\\]\\\$" "cathode valid bit $bit"]
    }
}

# Clock leaf (design review E1)
# The new flops take the configuration bank's gated clock, as the patched RTL
# does. The gate feeds a small tree. We take the leaf of that tree whose
# sinks all keep more setup and hold slack, at ss and ff, than the delay
# that the four new clock pins and 20 um of wire (0.2 fF/um) add to it. That
# delay is the added load times the steepest slope of the leaf driver's
# rise and fall tables at ss up to 0.18 pF, with the late derate.
proc extract_corners {db_file prefix} {
    exec env EXTRACT_DB=$db_file EXTRACT_PREFIX=$prefix \
        openroad -threads 4 -no_init -exit flow/correlator/extract.tcl > $prefix.extract.log 2>@1
    foreach corner {ss ff} {
        read_spef -corner $corner ${prefix}_$corner.spef
    }
}
extract_corners $build/6_final.odb $eco_build/eco_before
report_worst_slack -max
report_worst_slack -min

proc pin_slack {pin side} {
    set worst 1e9
    foreach property [list slack_${side}_rise slack_${side}_fall] {
        set value [get_property [sta::find_pin $pin] $property]
        if {[string is double -strict $value] && $value < $worst} {
            set worst $value
        }
    }
    return $worst
}

proc arrival {pin} {
    return [get_property [sta::find_pin $pin] arrival_max_rise]
}

proc slew {pin} {
    return [get_property [sta::find_pin $pin] slew_max_rise]
}

set flop_cell sky130_fd_sc_hd__sdfxtp_2
set flop_master [$db findMaster $flop_cell]
set added_load [expr {4 * 0.00166 + 20 * 0.0002}]
set slow_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# ns per pF
proc drive_slope {cell} {
    set script {
import re, sys
text = open(sys.argv[1]).read()
start = text.index('cell ("%s")' % sys.argv[2])
end = text.find('cell ("sky130_fd_sc_hd__', start + 10)
cell = text[start:end]
slope = 0.0
for table in re.finditer(r'(cell_rise|cell_fall)\s*\("[^"]*"\)\s*\{(.*?)\}', cell, re.S):
    body = table.group(2)
    loads = [float(v) for v in re.search(r'index_2\s*\(\s*"([^"]+)"', body).group(1).split(',')]
    rows = [[float(v) for v in row.split(',')] for row in re.findall(r'"([^"]+)"', re.search(r'values\s*\((.*?)\);', body, re.S).group(1))]
    for row in rows:
        for i in range(len(loads) - 1):
            if loads[i + 1] <= 0.19:
                slope = max(slope, (row[i + 1] - row[i]) / (loads[i + 1] - loads[i]))
print(slope)
}
    return [exec python3 -c $script $::slow_lib $cell]
}

set gate_net [output_net $bank_gate GCLK]
set leaves {}
foreach copy [copies_of $gate_net] {
    set net [lindex $copy 0]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_flop [$iterm getInst]]} {
            lappend sinks [$iterm getInst]
        }
    }
    if {[llength $sinks]} {
        lappend leaves [list $net $sinks]
    }
}
if {![llength $leaves]} {
    fail "the bank clock gate drives no flop"
}

set chosen_leaf ""
set leaf_report [open $reports/eco_leaf.txt w]
foreach leaf $leaves {
    lassign $leaf net sinks
    set driver [driver_of $net]
    set driver_cell [[[$driver getInst] getMaster] getName]
    set delay [expr {1.05 * $added_load * [drive_slope $driver_cell]}]
    set worst 1e9
    foreach sink $sinks {
        foreach pin {D Q} {
            foreach side {max min} {
                set slack [pin_slack "[$sink getName]/$pin" $side]
                if {$slack < $worst} {
                    set worst $slack
                }
            }
        }
    }
    puts $leaf_report [format "%s: %d sinks, driven by %s, %.1f ps later with the new pins, worst sink slack %.3f ns" \
        [$net getName] [llength $sinks] $driver_cell [expr {1000.0 * $delay}] $worst]
    if {$chosen_leaf eq "" && $worst > $delay} {
        set chosen_leaf $leaf
        set leaf_delay $delay
    }
}
close $leaf_report
puts [read [open $reports/eco_leaf.txt]]
if {$chosen_leaf eq ""} {
    fail "no leaf of the bank clock qualifies (see $reports/eco_leaf.txt)"
}
lassign $chosen_leaf leaf_net leaf_sinks
note "clock leaf: [$leaf_net getName], [llength $leaf_sinks] sinks"

# Cell and net helpers
set new_cells {}
set moved_pins {}
set left_nets {}
set static_nets {}
set anchors {}
proc new_cell {name master_name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        fail "no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst eq "NULL"} {
        fail "could not create $name"
    }
    lappend ::new_cells $inst
    return $inst
}

# A net of its own is named after its driving cell, with a suffix, since a
# Verilog netlist cannot hold a cell and a net of one name.
proc new_net {name} {
    if {[string match eco_mask_* $name] && ![string match *_net* $name]} {
        append name _net
    }
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        fail "could not create net $name"
    }
    return $net
}

proc hook {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "[$inst getName] has no pin $pin"
    }
    $iterm connect $net
}

# Moves a load pin onto another net, as a patch gate's input takes its place
proc move_pin {iterm net} {
    lappend ::moved_pins [pin_name $iterm]
    lappend ::left_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
}

proc scan_pin {iterm} {
    return [expr {[[$iterm getMTerm] getName] in {SCD SCE}}]
}

# Function pins that a net feeds directly, and every pin behind its buffers
proc leaf_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend pins {*}[leaf_pins [output_net $inst X]]
        } else {
            lappend pins $iterm
        }
    }
    return $pins
}

# Pins that the patch takes over
# The address check's input on held_address[1] and every function pin
# behind a cathode valid register are found here, and their slack, with
# that of the leaf's sinks, is kept for the record.
set check_pins {}
foreach iterm [[output_net $held_address1 Q] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![is_flop $inst] && ![is_buffer $inst]
            && [string match u_ring/u_ring_node/* [plain [$inst getName]]]} {
        lappend check_pins $iterm
    }
}
if {[llength $check_pins] != 1} {
    fail "the address check has [llength $check_pins] pins on held_address\[1\]"
}
set check_pin [lindex $check_pins 0]
note "address check input: [plain [pin_name $check_pin]]"
foreach chamber {0 1 2 3} {
    foreach candidate {0 1} {
        set register $valid($chamber,$candidate)
        set q_net [output_net $register Q]
        set loads {}
        foreach iterm [$q_net getITerms] {
            if {![$iterm isInputSignal] || [scan_pin $iterm]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                foreach leaf [leaf_pins [output_net $inst X]] {
                    if {[scan_pin $leaf]} {
                        fail "buffer [$inst getName] behind [$register getName] feeds the scan pin [pin_name $leaf]"
                    }
                }
            }
            lappend loads $iterm
        }
        if {![llength $loads]} {
            fail "[$register getName] feeds no function pin"
        }
        set valid_loads($chamber,$candidate) $loads
    }
}

set watched {}
foreach sink $leaf_sinks {
    foreach pin {D Q} {
        lappend watched "[$sink getName]/$pin"
    }
}
foreach bit [array names result] {
    lappend watched "[$result($bit) getName]/D"
}
lappend watched "[$phase_error getName]/D" [pin_name $check_pin]
foreach key [array names valid_loads] {
    foreach iterm $valid_loads($key) {
        lappend watched [pin_name $iterm]
    }
}
foreach pin $watched {
    dict set slack_before $pin [list [pin_slack $pin max] [pin_slack $pin min]]
}
set leaf_clock_pins [lmap sink $leaf_sinks {pin_name [$sink findITerm CLK]}]
set leaf_arrival_before [tcl::mathfunc::max {*}[lmap pin $leaf_clock_pins {arrival $pin}]]

global_route -start_incremental

# MASK register and its write
# Each bit loads copy_data[k] when a register write to 0x0002 executes, keeps
# its value otherwise, and clears while rst_n is low, as the bank's other
# registers do behind the same gated clock:
#   write  = REGISTER_WAIT & phase_b & address[1] & !address[4] (and4b)
#   set    = write & copy_write & rst_n                          (and3)
#   hold   = !(write & copy_write) & rst_n                       (nand2, and2)
#   next_k = set & copy_data[k] | hold & mask_k                  (a22o)
lassign [centroid [lmap sink $leaf_sinks {pin_xy [$sink findITerm CLK]}]] bank_x bank_y
set register_cycle [new_net eco_mask_register_cycle]
set write_enable [new_net eco_mask_write_enable]
set set_enable [new_net eco_mask_set]
set hold_enable [new_net eco_mask_hold]
set read_select [new_net eco_mask_read_select]

set cell [new_cell eco_mask_register_cycle sky130_fd_sc_hd__and4b_2]
hook $cell A_N [nearest_copy [output_net $address4 Q] $bank_x $bank_y]
hook $cell B [nearest_copy [output_net $register_wait Q] $bank_x $bank_y]
hook $cell C [nearest_copy [output_net $phase_b Q] $bank_x $bank_y]
hook $cell D [nearest_copy [output_net $address1 Q] $bank_x $bank_y]
hook $cell X $register_cycle
set reset [nearest_copy $reset_net $bank_x $bank_y]
set write_bit [nearest_copy [output_net $copy_write Q] $bank_x $bank_y]

set cell [new_cell eco_mask_set sky130_fd_sc_hd__and3_2]
hook $cell A $register_cycle
hook $cell B $write_bit
hook $cell C $reset
hook $cell X $set_enable

set cell [new_cell eco_mask_write_n sky130_fd_sc_hd__nand2_1]
hook $cell A $register_cycle
hook $cell B $write_bit
hook $cell Y $write_enable

set cell [new_cell eco_mask_hold sky130_fd_sc_hd__and2_2]
hook $cell A $write_enable
hook $cell B $reset
hook $cell X $hold_enable

# Register reads of 0x0002 select the mask in place of the 1.0 read data.
set cell [new_cell eco_mask_read_select sky130_fd_sc_hd__and2b_2]
hook $cell A_N $write_bit
hook $cell B $register_cycle
hook $cell X $read_select

for {set bit 0} {$bit < 4} {incr bit} {
    set mask_net($bit) [new_net "u_ring/u_config_bank/chamber_mask\\\[$bit\\\]"]
    lappend static_nets $mask_net($bit)
    set next [new_net eco_mask_next_$bit]
    set flop [new_cell "u_ring/u_config_bank/chamber_mask\\\[$bit\\\]\$_SDFFE_PN0P_" $flop_cell]
    set mask_flop($bit) $flop
    hook $flop CLK $leaf_net
    hook $flop D $next
    hook $flop Q $mask_net($bit)
    set cell [new_cell eco_mask_next_$bit sky130_fd_sc_hd__a22o_1]
    hook $cell A1 $set_enable
    hook $cell A2 [nearest_copy [output_net $copy_data($bit) Q] $bank_x $bank_y]
    hook $cell B1 $hold_enable
    hook $cell B2 $mask_net($bit)
    hook $cell X $next
}

# Read path
# The 1.0 read data of bits 0 to 11 goes on to the result register unless a
# read of 0x0002 executes, which loads mask_k into bits 0 to 3 and zero into
# bits 4 to 11.
for {set bit 0} {$bit < 12} {incr bit} {
    set d_pin [$result($bit) findITerm D]
    set old_net [$d_pin getNet]
    set patched [new_net eco_mask_result_$bit]
    if {$bit < 4} {
        set cell [new_cell eco_mask_result_$bit sky130_fd_sc_hd__mux2_1]
        hook $cell A0 $old_net
        hook $cell A1 $mask_net($bit)
        hook $cell S $read_select
    } else {
        set cell [new_cell eco_mask_result_$bit sky130_fd_sc_hd__and2b_1]
        hook $cell A_N $read_select
        hook $cell B $old_net
    }
    hook $cell X $patched
    move_pin $d_pin $patched
}

# Phase error
# A write of 0x0002 must not clear phase_error, which the 1.0 decode of
# STATUS (address bits 4 and 0 low) would do. Where address bit 1 is set, the
# next state is therefore forced to keep the bit: next | address[1] & rst_n &
# phase_error (a31o). Elsewhere the 1.0 next state stands.
set d_pin [$phase_error findITerm D]
set old_net [$d_pin getNet]
lassign [pin_xy $d_pin] x y
set patched [new_net eco_mask_phase_error]
set cell [new_cell eco_mask_phase_error sky130_fd_sc_hd__a31o_1]
hook $cell A1 [nearest_copy [output_net $address1 Q] $x $y]
hook $cell A2 [nearest_copy $reset_net $x $y]
hook $cell A3 [output_net $phase_error Q]
hook $cell B1 $old_net
hook $cell X $patched
move_pin $d_pin $patched

# Ring node address check
# 0x0002 becomes a register address while 0x0003 stays refused: the check's
# own input from held_address[1] is replaced by held_address[1] &
# held_address[0]. Its loads in the ring node, apart from flops and scan
# pins, are the check; the copy into the bank goes through a buffer of the
# bank's own and keeps the plain bit.
set patched [new_net eco_mask_address_check]
set cell [new_cell eco_mask_address_check sky130_fd_sc_hd__and2_1]
hook $cell A [output_net $held_address1 Q]
hook $cell B [output_net $held_address0 Q]
hook $cell X $patched
move_pin $check_pin $patched

# Mask bits for the event assembly
# The cathode valid registers stand up to 500 um from the bank. A buf_8
# beside each MASK flop drives that wire, which took the flop's own output
# to 1.0 ns of slew in a first run, and the flop keeps its short local net.
foreach chamber {0 1 2 3} {
    set far_mask($chamber) [new_net eco_mask_far_$chamber]
    lappend static_nets $far_mask($chamber)
    set cell [new_cell eco_mask_far_$chamber sky130_fd_sc_hd__buf_8]
    hook $cell A $mask_net($chamber)
    hook $cell X $far_mask($chamber)
    dict set anchors [$cell getName] $mask_flop($chamber)
}

# Cathode valid gates
# Every function pin behind a cathode valid register, the event assembly's
# west hold register or east half mux, takes the bit through
# !mask_k & valid (and2b). Scan pins keep the plain bit, so the chain does
# not depend on the mask. A buffer that feeds both kinds stops the script.
foreach chamber {0 1 2 3} {
    foreach candidate {0 1} {
        set register $valid($chamber,$candidate)
        set q_net [output_net $register Q]
        set loads $valid_loads($chamber,$candidate)
        set patched [new_net eco_mask_valid_${chamber}_$candidate]
        set cell [new_cell eco_mask_valid_${chamber}_$candidate sky130_fd_sc_hd__and2b_1]
        hook $cell A_N $far_mask($chamber)
        hook $cell B $q_net
        hook $cell X $patched
        foreach iterm $loads {
            move_pin $iterm $patched
        }
        note "chamber $chamber cathode $candidate: [plain [$register getName]], [llength $loads] loads gated"
    }
}

# Scan stitching (design review E4)
# The top's chains 4 to 7 are traced back from their scan_out ports. The new
# flops go into the clk_bx chain that has a flop nearest to them, right
# after that flop, in the order of their bits. The chain's clock is found by
# tracing the flops' clock pins back to a port.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set input [$cell findITerm A]
        if {$input eq "NULL"} {
            set input [$cell findITerm CLK]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc chain_back {port_name} {
    set bterm [$::block findBTerm $port_name]
    if {$bterm eq "NULL"} {
        fail "no port $port_name"
    }
    set net [$bterm getNet]
    set flops {}
    set links {}
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[is_flop $inst]} {
            set scd [$inst findITerm SCD]
            if {$scd eq "NULL"} {
                fail "chain of $port_name reaches [$inst getName], which has no scan input"
            }
            lappend flops $inst
            lappend links $scd
            set net [$scd getNet]
        } elseif {[is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            fail "chain of $port_name meets [$inst getName]"
        }
    }
    return [list [lreverse $flops] [lreverse $links]]
}

set target_x $bank_x
set target_y $bank_y
set stitch ""
set stitch_distance 1e9
foreach chain {4 5 6 7} {
    lassign [chain_back "scan_out\[$chain\]"] flops links
    if {![llength $flops]} {
        fail "chain $chain holds no flop"
    }
    set clocks [lsort -unique [lmap flop $flops {clock_port $flop}]]
    note "chain $chain: [llength $flops] flops, clocked from $clocks"
    if {$clocks ne "clk_bx"} {
        continue
    }
    # A flop and the scan input that it feeds
    for {set index 0} {$index < [llength $flops] - 1} {incr index} {
        set flop [lindex $flops $index]
        lassign [pin_xy [$flop findITerm Q]] x y
        set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
        if {$distance < $stitch_distance} {
            set stitch_distance $distance
            set stitch [list $chain $flop [lindex $links [expr {$index + 1}]]]
        }
    }
}
if {$stitch eq ""} {
    fail "no clk_bx chain of the top"
}
lassign $stitch stitch_chain stitch_after stitch_next
set scan_net [$stitch_next getNet]
set next_flop [$stitch_next getInst]
set scan_enable [[$stitch_after findITerm SCE] getNet]
for {set bit 0} {$bit < 4} {incr bit} {
    hook $mask_flop($bit) SCD $scan_net
    hook $mask_flop($bit) SCE $scan_enable
    set scan_net $mask_net($bit)
}
move_pin $stitch_next $mask_net(3)
set insert [open $reports/scan_insert.txt w]
puts $insert "chain $stitch_chain after [plain [$stitch_after getName]] insert [join [lmap bit {0 1 2 3} {plain [$mask_flop($bit) getName]}] { }]"
close $insert
note "scan: chain $stitch_chain, after [plain [$stitch_after getName]] and before [plain [$next_flop getName]], [format %.0f $stitch_distance] um from the bank leaf"

# Placement in free sites (design review E3)
# The routed start is filled. Each new cell goes to the nearest stretch of a
# row that whole filler cells cover exactly, within 60 um of the pins that
# it connects, and only those fillers are taken out, so no filler is cut and
# none is added. Cells are placed one at a time, flops first, each at the
# centroid of the pins it connects to that are already placed.
proc is_filler {inst} {
    return [regexp {__(fill|decap)_[0-9]+$} [[$inst getMaster] getName]]
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set rows $y $row
}
set row_cells {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend row_cells $y [list [$box xMin] [$box xMax] $inst]
    }
}
set removed_fillers {}

proc place_cell {inst x y} {
    global rows row_cells
    set width [[$inst getMaster] getWidth]
    set target_x [ord::microns_to_dbu $x]
    set target_y [ord::microns_to_dbu $y]
    set best {}
    dict for {row_y row} $rows {
        set dy [expr {abs($row_y + $::row_height / 2 - $target_y)}]
        if {$dy > [ord::microns_to_dbu 60] || ![dict exists $row_cells $row_y]} {
            continue
        }
        # Each run of adjacent fillers, and each stretch of whole fillers in
        # it that is exactly as wide as the cell
        set cells [lsort -integer -index 0 [dict get $row_cells $row_y]]
        set run {}
        foreach entry [concat $cells [list {-1 -1 {}}]] {
            lassign $entry x1 x2 cell
            if {$cell ne "" && [is_filler $cell] && ([llength $run] == 0 || $x1 == [lindex $run end 1])} {
                lappend run $entry
                continue
            }
            for {set first 0} {$first < [llength $run]} {incr first} {
                set start [lindex $run $first 0]
                for {set last $first} {$last < [llength $run]} {incr last} {
                    set end [lindex $run $last 1]
                    if {$end - $start >= $width} {
                        break
                    }
                }
                if {$last < [llength $run] && $end - $start == $width} {
                    set cost [expr {abs($start + $width / 2 - $target_x) + $dy}]
                    if {$cost <= [ord::microns_to_dbu 60]} {
                        lappend best [list $cost $row_y $start]
                    }
                }
            }
            set run {}
            if {$cell ne "" && [is_filler $cell]} {
                lappend run $entry
            }
        }
    }
    if {![llength $best]} {
        fail "no stretch of whole fillers within 60 um of [$inst getName]"
    }
    lassign [lindex [lsort -integer -index 0 $best] 0] cost row_y x
    set row [dict get $rows $row_y]
    set kept {}
    foreach entry [dict get $row_cells $row_y] {
        lassign $entry c1 c2 cell
        if {$c2 > $x && $c1 < $x + $width} {
            if {![is_filler $cell] || $c1 < $x || $c2 > $x + $width} {
                fail "[$cell getName] does not fit under [$inst getName]"
            }
            lappend ::removed_fillers [plain [$cell getName]]
            odb::dbInst_destroy $cell
        } else {
            lappend kept $entry
        }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus PLACED
    lappend kept [list $x [expr {$x + $width}] $inst]
    dict set row_cells $row_y $kept
    return [list [microns $x] [microns $row_y]]
}

# The mask bits are static in operation, so a cathode valid gate is placed
# by its valid register and loads alone.
proc placed_neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}
                || ([string match eco_mask_valid_* [$inst getName]] && [lsearch -exact $::static_nets $net] >= 0)} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell ne $inst && [$cell isPlaced]} {
                lappend points [pin_xy $other]
            }
        }
    }
    return $points
}

set order [lsort -command {apply {{a b} {expr {[is_flop $b] - [is_flop $a]}}}} $new_cells]
foreach inst $order {
    set points [placed_neighbours $inst]
    if {[dict exists $anchors [$inst getName]]} {
        set points [list [pin_xy [[dict get $anchors [$inst getName]] findITerm Q]]]
    }
    if {[is_flop $inst]} {
        lappend points [list $bank_x $bank_y] [list $bank_x $bank_y]
    }
    if {![llength $points]} {
        fail "[$inst getName] connects to nothing placed"
    }
    lassign [centroid $points] x y
    lassign [place_cell $inst $x $y] px py
    note [format "%-48s %-28s at %8.2f %8.2f, %5.1f um from its pins" [plain [$inst getName]] \
        [[$inst getMaster] getName] $px $py [expr {abs($px - $x) + abs($py - $y)}]]
}
note "[llength $new_cells] cells added, [llength $removed_fillers] fillers taken out under them"

# Routing of the touched nets
# Every net of a new cell, and every net that lost a pin to one, loses its
# wires and is routed again, incrementally, with everything else in place.
proc touched_nets {} {
    set nets {}
    foreach inst $::new_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net $::left_nets {
        dict set nets [$net getName] $net
    }
    return $nets
}

proc route_touched {round} {
    global reports
    global_connect
    check_placement -verbose
    set nets [touched_nets]
    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO round $round: [dict size $nets] nets routed again"
    global_route -end_incremental -congestion_report_file $reports/eco_congestion_$round.rpt
    set ::drc_report $reports/eco_drc_$round.rpt
    detailed_route -output_drc $::drc_report -verbose 1
    return [dict size $nets]
}

set rerouted [route_touched 1]
write_db $eco_build/eco_routed_1.odb

# Antennas, timing and electrical rules on the routed change
# Each round extracts the database as sign-off does. Any net over the
# antenna ratio gets diodes at its gates: the router also moves neighbours
# of the touched nets, and a moved neighbour can break the ratio. A touched
# input over 90% of the slew limit gets a buffer halfway from its driver,
# and a touched flop input under 10 ps of hold gets a delay cell in front.
# Then the changed nets are routed again, for at most five rounds.
proc antenna_nets {round} {
    set file $::reports/eco_antennas_$round.rpt
    set count [check_antennas -report_file $file]
    set nets {}
    set net ""
    foreach line [split [read [open $file]] \n] {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            continue
        }
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
            continue
        }
        if {[string match *VIOLATED* $line]} {
            dict lappend nets $net $pin
        }
    }
    if {[dict size $nets] != $count} {
        fail "check_antennas counted $count nets, $file names [dict size $nets]"
    }
    return $nets
}

proc touched_pins {} {
    set pins {}
    foreach net [dict values [touched_nets]] {
        foreach iterm [$net getITerms] {
            lappend pins [pin_name $iterm]
        }
    }
    return $pins
}

proc slow_pins {limit} {
    set slow {}
    foreach pin [touched_pins] {
        set found [sta::find_pin $pin]
        if {$found eq "" || $found eq "NULL"} {
            continue
        }
        foreach property {slew_max_rise slew_max_fall} {
            if {[catch {get_property $found $property} value]} {
                fail "no $property at $pin: $value"
            }
            if {[string is double -strict $value] && $value > $limit} {
                dict set slow $pin $value
            }
        }
    }
    return $slow
}

proc measure {round} {
    global eco_build
    write_db $eco_build/eco_round.odb
    extract_corners $eco_build/eco_round.odb $eco_build/eco_round
    file delete $eco_build/eco_round.odb
    report_worst_slack -max
    report_worst_slack -min
}

set diode_count 0
for {set round 1} {$round <= 6} {incr round} {
    measure $round
    set antennas [antenna_nets $round]
    set hold [tcl::mathfunc::min {*}[lmap corner {ss ff} {sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]}]]
    set setup [tcl::mathfunc::min {*}[lmap corner {ss ff} {sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]}]]
    set slow [slow_pins 0.675]
    note [format "round %d: setup %.3f ns, hold %.3f ns, %d nets over the antenna ratio, %d touched pins over 0.675 ns of slew" \
        $round $setup $hold [dict size $antennas] [dict size $slow]]
    if {![dict size $antennas] && $hold >= 0.01 && ![dict size $slow]} {
        break
    }
    if {$round == 6} {
        fail "the ECO's repairs did not converge in five rounds"
    }
    global_route -start_incremental
    dict for {net pins} $antennas {
        foreach pin [lsort -unique $pins] {
            set iterm [sta::sta_to_db_pin [sta::find_pin $pin]]
            lassign [pin_xy $iterm] x y
            incr diode_count
            set diode [new_cell eco_mask_diode_$diode_count sky130_fd_sc_hd__diode_2]
            hook $diode DIODE [$iterm getNet]
            place_cell $diode $x $y
            note "antenna: diode on [plain $net] at [plain $pin]"
        }
    }
    dict for {pin value} $slow {
        set iterm [sta::sta_to_db_pin [sta::find_pin $pin]]
        if {![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        lassign [centroid [list [pin_xy $iterm] [pin_xy [driver_of $net]]]] x y
        set buffer [new_cell eco_mask_slew_[llength $::new_cells] sky130_fd_sc_hd__buf_4]
        set buffered [new_net eco_mask_slew_net_[llength $::new_cells]]
        hook $buffer A $net
        hook $buffer X $buffered
        move_pin $iterm $buffered
        place_cell $buffer $x $y
        note [format "slew: %.3f ns at %s, buffer halfway from its driver" $value [plain $pin]]
    }
    # A touched endpoint under 10 ps of hold gets a delay cell in front of it.
    foreach pin [touched_pins] {
        set found [sta::find_pin $pin]
        if {$found eq "" || $found eq "NULL"} {
            continue
        }
        set iterm [sta::sta_to_db_pin $found]
        if {![$iterm isInputSignal] || [pin_slack $pin min] >= 0.01
                || ![is_flop [$iterm getInst]] || [[$iterm getMTerm] getName] eq "CLK"} {
            continue
        }
        lassign [pin_xy $iterm] x y
        set delay [new_cell eco_mask_hold_[llength $::new_cells] sky130_fd_sc_hd__dlygate4sd3_1]
        set delayed [new_net eco_mask_hold_net_[llength $::new_cells]]
        hook $delay A [$iterm getNet]
        hook $delay X $delayed
        note [format "hold: %.3f ns at %s, delay cell in front" [pin_slack $pin min] [plain $pin]]
        move_pin $iterm $delayed
        place_cell $delay $x $y
    }
    route_touched [expr {$round + 1}]
}

# Record
# Slack through the watched pins before and after, worst over ss and ff,
# and the new flops' own.
set timing [open $reports/eco_timing.txt w]
puts $timing [format "%-64s %9s %9s %9s %9s" pin "setup 1.0" "setup 1.1" "hold 1.0" "hold 1.1"]
foreach pin $watched {
    set found [sta::find_pin $pin]
    lassign [dict get $slack_before $pin] setup_before hold_before
    puts $timing [format "%-64s %9.3f %9.3f %9.3f %9.3f" [plain $pin] $setup_before [pin_slack $pin max] \
        $hold_before [pin_slack $pin min]]
}
for {set bit 0} {$bit < 4} {incr bit} {
    foreach pin {D SCD Q} {
        set name "[$mask_flop($bit) getName]/$pin"
        puts $timing [format "%-64s %9s %9.3f %9s %9.3f" [plain $name] - [pin_slack $name max] - [pin_slack $name min]]
    }
}
set leaf_arrival_after [tcl::mathfunc::max {*}[lmap pin $leaf_clock_pins {arrival $pin}]]
puts $timing [format "latest clock arrival at the leaf's 1.0 sinks, ss: %.3f ns before, %.3f ns after (%+.1f ps, %.1f ps allowed for)" \
    $leaf_arrival_before $leaf_arrival_after [expr {1000.0 * ($leaf_arrival_after - $leaf_arrival_before)}] [expr {1000.0 * $leaf_delay}]]
close $timing
puts [read [open $reports/eco_timing.txt]]

set summary [open $reports/eco_summary.txt w]
puts $summary "[llength $new_cells] cells added, [llength $removed_fillers] fillers taken out under them"
puts $summary "[dict size [touched_nets]] nets routed again"
puts $summary "[llength [regexp -all -inline -line {^violation type} [read [open $drc_report]]]] router markers"
puts $summary "[dict size [antenna_nets final]] nets over the antenna ratio"
close $summary
puts [read [open $reports/eco_summary.txt]]
close $record
set filler_list [open $reports/eco_fillers.txt w]
puts $filler_list [join [lsort $removed_fillers] \n]
close $filler_list

# Final views, as final.tcl writes them for release 1.0
global_connect
check_placement -verbose
write_db $eco_build/6_final.odb
write_def $eco_build/6_final.def
write_verilog $eco_build/6_final.v
write_verilog -include_pwr_gnd $eco_build/6_final_pg.v
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_spef $eco_build/6_final.spef
