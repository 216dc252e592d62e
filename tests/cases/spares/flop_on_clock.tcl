# ============================================================================
# flop_on_clock.tcl  The spare flop clocked by a register's clock net
# ============================================================================

# expect: clock/spare_c00_flop_0/CLK

foreach register [$block getInsts] {
    if {[[$register getMaster] getName] eq $scan_flop && ![string match $spare_prefix* [$register getName]]} break
}
set pin [[$block findInst spare_c00_flop_0] findITerm CLK]
$pin disconnect
$pin connect [[$register findITerm CLK] getNet]
