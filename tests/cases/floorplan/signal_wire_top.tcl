# ============================================================================
# signal_wire_top.tcl  A signal net routed on TopMetal2
# ============================================================================

# expect: layers/chip_layers

set net [$block findNet scan_en]
set layer [[[ord::get_db] getTech] findLayer TopMetal2]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint 100000 100000
$encoder addPoint 300000 100000
$encoder end
