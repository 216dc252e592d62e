# ============================================================================
# chip_layer.tcl  Supply strap drawn on TopMetal2
# ============================================================================

# expect: layers/chip_layers

set net [$block findNet VDD]
set wire [lindex [$net getSWires] 0]
set layer [[[ord::get_db] getTech] findLayer TopMetal2]
odb::dbSBox_create $wire $layer 100000 100000 200000 105000 STRIPE
