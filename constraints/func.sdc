# CLOCKS
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_reg -period 5000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 150 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_reg}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds scan_en low. The flow leaves it free (flow_scan_free), so that repair
# also sees the shift paths through the scan flops and the clock gates' test enables.
if {![info exists ::flow_scan_free]} {
    set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram macros come with a typical view only, so their own delays carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# record lanes
set record_inputs [get_ports {rec0_valid rec0_slot* rec0_size* rec0_data* rec1_valid rec1_slot* rec1_size* rec1_data*}]
set_input_delay {*}$core_outside -max 400 $record_inputs
set_input_delay {*}$core_outside -min 0 $record_inputs
set_output_delay {*}$core_outside -max 400 [get_ports {rec0_ready rec1_ready}]
set_output_delay {*}$core_outside -min 0 [get_ports {rec0_ready rec1_ready}]

# index port
set index_inputs [get_ports {idx_valid idx_warp* idx_active* idx_slot* idx_size*}]
set_input_delay {*}$core_outside -max 450 $index_inputs
set_input_delay {*}$core_outside -min 0 $index_inputs
set_output_delay {*}$core_outside -max 450 [get_ports idx_ready]
set_output_delay {*}$core_outside -min 0 [get_ports idx_ready]

# drain port
set drain_outputs [get_ports {drain_valid drain_warp* drain_offset* drain_mask* drain_last drain_data*}]
set_input_delay {*}$core_outside -max 550 [get_ports drain_ready]
set_input_delay {*}$core_outside -min 0 [get_ports drain_ready]
set_output_delay {*}$core_outside -max 550 $drain_outputs
set_output_delay {*}$core_outside -min 0 $drain_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_outside -max 2000 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 2000 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# scan ports
set scan_core_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 500 $scan_core_inputs
set_input_delay {*}$core_outside -min 0 $scan_core_inputs
set_output_delay {*}$core_outside -max 500 $scan_core_outputs
set_output_delay {*}$core_outside -min 0 $scan_core_outputs

# Chain 15 holds the clk_reg flops, so its ends are timed on clk_reg.
set_input_delay {*}$reg_outside -max 500 [get_ports {scan_in[15]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_outside -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[15]}]

# RESETS
# Both resets assert asynchronously and release through synchronizers, so only their wire delay is bounded.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_core_n rst_reg_n}]
# The synchronizers resample the release, so a reset has no hold requirement.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# REGISTER BRIDGE CROSSINGS
# The request level enters a two-flop synchronizer, and address and write data stay stable while it is high.
# One clk_core period keeps their skew well inside the two synchronizer cycles.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The acknowledge level is synchronized the same way, and read data stays stable while it is high.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks clk_reg]
# The clocks are unrelated, so the handshake replaces hold on both crossings.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Same handshake rule for the acknowledge direction.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
