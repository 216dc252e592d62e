# ============================================================================
# unmatched.sdc  Functional constraints naming a port that does not exist
# ============================================================================

source constraints/func.sdc

set_output_delay -clock clk -max 3.9 [get_ports soft_strobe]
