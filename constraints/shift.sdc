# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 300 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_reg}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift mode selects the scan inputs of every scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Both resets stay released while chains shift, so the synchronizers hold their flops out of reset.
set_case_analysis 1 [get_ports {rst_core_n rst_reg_n}]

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
set budget 3000                          ;# 30% of the shift period

# scan ports
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max $budget $scan_core_inputs
set_input_delay {*}$core_outside -min 0 $scan_core_inputs
set_output_delay {*}$core_outside -max $budget $scan_core_outputs
set_output_delay {*}$core_outside -min 0 $scan_core_outputs

# Chain 15 holds the clk_reg flops, so its ends are timed on clk_reg.
set_input_delay {*}$reg_outside -max $budget [get_ports {scan_in[15]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_outside -max $budget [get_ports {scan_out[15]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[15]}]

# functional ports
set core_inputs [get_ports {rec0_valid rec0_slot* rec0_size* rec0_data* rec1_valid rec1_slot* rec1_size* rec1_data* idx_valid idx_warp* idx_active* idx_slot* idx_size* drain_ready}]
set core_outputs [get_ports {rec0_ready rec1_ready idx_ready drain_valid drain_warp* drain_offset* drain_mask* drain_last drain_data*}]
set_input_delay {*}$core_outside -max $budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_outside -max $budget $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max $budget $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# REGISTER BRIDGE CROSSINGS
# The request level enters a two-flop synchronizer, and address and write data stay stable while it is high.
# The bound is kept at the functional clk_core period so that shift timing never loosens it.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The acknowledge level is synchronized the same way, and read data stays stable while it is high.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks clk_reg]
# The clocks are unrelated, so the handshake replaces hold on both crossings.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Same handshake rule for the acknowledge direction.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
