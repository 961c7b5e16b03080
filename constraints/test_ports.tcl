source constraints/ports.tcl

# chain 7 runs on reg_clk with the register port, the others on core_clk
set core_inputs [get_ports {res0_valid res0_index* res0_band* res0_segment res0_end
                            res1_valid res1_index* res1_band* res1_segment res1_end
                            pkt_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                            scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {res0_ready res1_ready pkt_valid pkt_data* pkt_last
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                             scan_out[4] scan_out[5] scan_out[6]}]
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[7]}]
set reg_outputs [get_ports {reg_ack reg_rdata* reg_error scan_out[7]}]

# half the tester period each way
set_input_delay {*}$core_outside -max 20.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 20.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set_input_delay {*}$reg_outside -max 20.0 $reg_inputs
set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
set_output_delay {*}$reg_outside -max 20.0 $reg_outputs
set_output_delay {*}$reg_outside -min 0.0 $reg_outputs

source constraints/crossings.tcl
