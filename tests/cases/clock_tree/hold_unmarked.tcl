# ============================================================================
# hold_unmarked.tcl  Hold buffers without the mark of their step
# ============================================================================

# expect: hold_mark

source flow/load.tcl
set cleared 0
foreach inst [$block getInsts] {
    if {[hold_buffer $inst]} {
        odb::dbProperty_destroy [odb::dbStringProperty_find $inst inserted_for]
        incr cleared
    }
}
if {!$cleared} {
    error "the tree database holds no marked hold buffer"
}
puts "case: marks taken from $cleared hold buffers"
