# ============================================================================
# pin_wrong_side.tcl  West pin moved to the east edge
# ============================================================================

# expect: pins/side

set pin [lindex [[$block findBTerm fe_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set die [$block getDieArea]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm fe_valid]]
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] [$box yMin] [$die xMax] [expr {[$box yMin] + $height}]
$pin setPlacementStatus FIRM
