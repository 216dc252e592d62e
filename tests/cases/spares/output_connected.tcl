# ============================================================================
# output_connected.tcl  A spare inverter output on a register's D net
# ============================================================================

# expect: output/spare_c00_inv_0/Y

foreach register [$block getInsts] {
    if {[[$register getMaster] getName] eq $scan_flop && ![string match $spare_prefix* [$register getName]]} break
}
set inst [$block findInst spare_c00_inv_0]
$inst setDoNotTouch 0
[$inst findITerm Y] connect [[$register findITerm D] getNet]
$inst setDoNotTouch 1
