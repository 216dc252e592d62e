# ============================================================================
# scan_unbalanced.tcl  Two flops moved from chain 0 to chain 1
# ============================================================================

# expect: scan/balance

# scan_in[0] -> A -> B -> C ... becomes scan_in[0] -> C, and
# scan_in[1] -> A -> B -> D ... where D was the first flop of chain 1.
set input0 [[$block findBTerm "scan_in\[0\]"] getNet]
set input1 [[$block findBTerm "scan_in\[1\]"] getNet]
set a [scan_successor $input0]
set b [scan_successor [[$a findITerm Q] getNet]]
set c [scan_successor [[$b findITerm Q] getNet]]
set d [scan_successor $input1]
set a_input [[$a findITerm SCD] getNet]
set d_input [[$d findITerm SCD] getNet]
[$c findITerm SCD] disconnect
[$c findITerm SCD] connect $a_input
[$a findITerm SCD] disconnect
[$a findITerm SCD] connect $d_input
[$d findITerm SCD] disconnect
[$d findITerm SCD] connect [[$b findITerm Q] getNet]
