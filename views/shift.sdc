# ==============================================================================
# shift.sdc : grant_scheduler scan shift mode constraints
# ==============================================================================
# Times in ps, capacitance in fF. Run from the repository root after
# `make grade`, which writes the grade file sourced below.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
set shift_period 10000.0

create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_reg  -period $shift_period [get_ports clk_reg]

set_clock_uncertainty -setup 30.0 [all_clocks]
set_clock_uncertainty -hold   8.0 [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Shift holds scan enable and test mode high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Drivers, loads and grade
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

source build/flow/grade.sdc

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set reg_clock  [at_mean_arrival clk_reg]
set port_share [expr {0.4 * $shift_period}]

# ------------------------------------------------------------------------------
# clk_core: request, grant and feedback ports
# ------------------------------------------------------------------------------
set core_inputs [get_ports {req_valid req_data[*] gnt*_ready gnt_frame_start gnt_frame_index[*] burst*_valid burst*_data[*]}]
set core_outputs [get_ports {req_ready gnt*_valid gnt*_data[*]}]

set_input_delay  {*}$core_clock -max $port_share $core_inputs
set_input_delay  {*}$core_clock -min 0.0         $core_inputs
set_output_delay {*}$core_clock -max $port_share $core_outputs
set_output_delay {*}$core_clock -min 0.0         $core_outputs

# ------------------------------------------------------------------------------
# clk_reg: register port
# ------------------------------------------------------------------------------
set register_inputs  [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]

set_input_delay  {*}$reg_clock -max $port_share $register_inputs
set_input_delay  {*}$reg_clock -min 0.0         $register_inputs
set_output_delay {*}$reg_clock -max $port_share $register_outputs
set_output_delay {*}$reg_clock -min 0.0         $register_outputs

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Chains 0 to 7 shift on clk_core and chain 8 on clk_reg.
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$core_clock -max $port_share $core_test_inputs
set_input_delay  {*}$core_clock -min 0.0         $core_test_inputs
set_output_delay {*}$core_clock -max $port_share $core_test_outputs
set_output_delay {*}$core_clock -min 0.0         $core_test_outputs
set_input_delay  {*}$reg_clock  -max $port_share [get_ports {scan_in[8]}]
set_input_delay  {*}$reg_clock  -min 0.0         [get_ports {scan_in[8]}]
set_output_delay {*}$reg_clock  -max $port_share [get_ports {scan_out[8]}]
set_output_delay {*}$reg_clock  -min 0.0         [get_ports {scan_out[8]}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
set_input_delay {*}$core_clock -max $port_share [get_ports rst_core_n]
set_input_delay {*}$core_clock -min 0.0         [get_ports rst_core_n]
set_input_delay {*}$reg_clock  -max $port_share [get_ports rst_reg_n]
set_input_delay {*}$reg_clock  -min 0.0         [get_ports rst_reg_n]

# Each reset is asserted asynchronously and reaches only the clears of its
# two-flop synchronizer. Its release is bounded to one shift period, and its
# removal check is dropped because the synchronizer absorbs it.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# ------------------------------------------------------------------------------
# Crossings between clk_core and clk_reg
# ------------------------------------------------------------------------------
# The shift clocks stay asynchronous, and chain 8 is kept apart from the others.
# Functional crossings keep their synchronizers, so setup is bounded to one
# shift period and hold is not checked.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
