# ============================================================================
# clock_buffer_dangling.tcl  A buffer on the gated clock that feeds nothing
# ============================================================================

# expect: dangling_clock_buffer

set net [[[$block findInst $root_gate] findITerm GCLK] getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] dangling_clock_buffer]
[$buffer findITerm A] connect $net
[$buffer findITerm X] connect [odb::dbNet_create $block dangling_clock]
