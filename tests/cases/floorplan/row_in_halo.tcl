# ============================================================================
# row_in_halo.tcl  Row inside a macro halo
# ============================================================================

# expect: halo/rows

set inst [macro u_fft_bank0]
set row [lindex [$block getRows] 0]
set box [$inst getBBox]
odb::dbRow_create $block case_row [$row getSite] [$box xMin] [expr {[$box yMax] + 3780}] R0 HORIZONTAL 100 [[$row getSite] getWidth]
