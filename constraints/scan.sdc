# SCAN CHAIN PORTS
# The mode sets scan_budget (ps), core_outside and reg_outside before it sources this file.
set core_chain_inputs {}
set core_chain_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_chain_inputs "scan_in\[$chain\]"
    lappend core_chain_outputs "scan_out\[$chain\]"
}

# clk_core chains
set_input_delay {*}$core_outside -max $scan_budget [get_ports $core_chain_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_chain_inputs]
set_output_delay {*}$core_outside -max $scan_budget [get_ports $core_chain_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_chain_outputs]

# clk_reg chain
set_input_delay {*}$reg_outside -max $scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_outside -max $scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[15]}]
