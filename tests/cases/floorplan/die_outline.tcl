# ============================================================================
# die_outline.tcl  Die stretched to a square
# ============================================================================

# expect: die/outline

set die [$block getDieArea]
$block setDieArea [odb::Rect case_die [$die xMin] [$die yMin] [$die xMax] [$die xMax]]
