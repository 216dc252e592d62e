# ============================================================================
# input_functional.tcl  A spare NOR input on a register's Q net
# ============================================================================

# expect: input/spare_c00_nor2_0/A

foreach register [$block getInsts] {
    if {[[$register getMaster] getName] eq $scan_flop && ![string match $spare_prefix* [$register getName]]} break
}
set inst [$block findInst spare_c00_nor2_0]
$inst setDoNotTouch 0
set pin [$inst findITerm A]
$pin disconnect
$pin connect [[$register findITerm Q] getNet]
$inst setDoNotTouch 1
