# ============================================================================
# supply_open.tcl  Cell moved off the rails into the die margin
# ============================================================================

# expect: supply/VDD

foreach inst [$block getInsts] {
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        $inst setLocation 2000 2000
        break
    }
}
