# ============================================================================
# die_aspect.tcl  Die stretched to a square
# ============================================================================

# expect: die/aspect

set die [$block getDieArea]
$block setDieArea [odb::Rect case_die [$die xMin] [$die yMin] [$die xMax] [$die xMax]]
