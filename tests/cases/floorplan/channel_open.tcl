# ============================================================================
# channel_open.tcl  Narrow channels without soft blockages
# ============================================================================

# expect: channel/soft

foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
    }
}
