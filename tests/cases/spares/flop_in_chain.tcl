# ============================================================================
# flop_in_chain.tcl  The spare flop stitched behind a chain flop
# ============================================================================

# expect: scan/spare_c00_flop_0

foreach register [$block getInsts] {
    if {[[$register getMaster] getName] eq $scan_flop && ![string match $spare_prefix* [$register getName]]} break
}
set inst [$block findInst spare_c00_flop_0]
foreach {pin net} [list SCD [[$register findITerm Q] getNet] SCE [[$block findBTerm scan_en] getNet]] {
    [$inst findITerm $pin] disconnect
    [$inst findITerm $pin] connect $net
}
