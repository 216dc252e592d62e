# ============================================================================
# hold_area_eco.tcl  ECO hold buffers alone over the area limit
# ============================================================================

# expect: hold_area

# The repair's hold buffers are taken out. The ECO's hold buffer then goes
# in front of register data pins, named and marked as the ECO does it,
# until these buffers alone pass the area limit.
source flow/load.tcl
read_timing_views

set repair_buffers {}
foreach inst [$block getInsts] {
    if {[hold_buffer $inst] || [regexp {^hold\d+$} [$inst getName]]} {
        lappend repair_buffers [$inst getName]
    }
}
if {[llength $repair_buffers]} {
    remove_buffers [get_cells $repair_buffers]
}

set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set buffer [[ord::get_db] findMaster $eco_hold_buffer]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
set needed [expr {int(ceil(1.02 * $hold_area_limit * $cell_area / ($buffer_area * (1 - $hold_area_limit))))}]

set data_pins {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_*dfrbp* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm D]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend data_pins "[$inst getName]/D"
    }
}

set before [instance_names]
set inserted 0
while {$inserted < $needed} {
    foreach pin $data_pins {
        if {$inserted >= $needed} break
        insert_buffer -buffer_cell $eco_hold_buffer -net [get_nets -of_objects [get_pins $pin]] \
            -load_pins [get_pins $pin] -buffer_name eco_hold_7_1_eco_$inserted
        incr inserted
    }
}
mark_hold_buffers $before 7_1_eco_endpoints
puts "case: [llength $repair_buffers] repair hold buffers removed, $inserted ECO hold buffers inserted"
