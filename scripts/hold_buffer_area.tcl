# Share of the cell area taken by hold buffers, against the 8% limit

read_db $::env(DB)
set limit_pct 8.0

# The resizer names every buffer that hold repair inserts holdN. Taps, fill
# and decap cells are no logic and count on neither side, and at the top
# neither do the SRAMs and partitions.
set hold_area 0.0
set hold_count 0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match *decap* [$master getName]]} {
        continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}

set share [expr {100 * $hold_area / $cell_area}]
puts [format "hold buffers: %d cells, %.0f um2 of %.0f um2 cell area, %.2f%% (limit %.1f%%)" \
    $hold_count $hold_area $cell_area $share $limit_pct]
if {$share >= $limit_pct} {
    puts [format "FAIL: hold buffers take %.2f%% of the cell area" $share]
    exit 1
}
puts "PASS: hold buffer area"
