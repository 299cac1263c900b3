# ==============================================================================
# ci_unmatched.sdc : layout constraints with a port that does not exist
# ==============================================================================
source constraints/flow.sdc
set_input_delay -clock clk_core 100.0 [get_ports req_valid_typo]
