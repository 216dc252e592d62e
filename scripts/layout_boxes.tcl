# ============================================================================
# layout_boxes.tcl  Dump die, instance and routing boxes for a picture
# ============================================================================

read_db $::env(PICTURE_DATABASE)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
    if {[[$inst getMaster] isFiller]} {
        set kind fill
    }
    puts $out "$kind [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
if {[info exists ::env(PICTURE_WIRES)]} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        foreach shape [$wire getShapes] {
            if {[$shape isVia]} continue
            set box [$shape getBox]
            puts $out "wire [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
close $out
