set core_period 8.695
set reg_period 40.0
source constraints/clocks.tcl

# scan shift and reset bypass off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/ports.tcl

# residual inputs, west edge
set residual_inputs [get_ports {res0_valid res0_index* res0_band* res0_segment res0_end
                                res1_valid res1_index* res1_band* res1_segment res1_end}]
set_input_delay {*}$core_outside -max 5.65 $residual_inputs
set_input_delay {*}$core_outside -min 0.0 $residual_inputs
set_output_delay {*}$core_outside -max 5.65 [get_ports {res0_ready res1_ready}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {res0_ready res1_ready}]

# packet output, east edge
set_input_delay {*}$core_outside -max 3.9 [get_ports pkt_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports pkt_ready]
set_output_delay {*}$core_outside -max 3.9 [get_ports {pkt_valid pkt_data* pkt_last}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {pkt_valid pkt_data* pkt_last}]

# register port, south edge
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$reg_outside -max 20.0 $register_inputs
set_input_delay {*}$reg_outside -min 0.0 $register_inputs
set_output_delay {*}$reg_outside -max 20.0 [get_ports {reg_ack reg_rdata* reg_error}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {reg_ack reg_rdata* reg_error}]

# The chains shift only while scan_en is high, which this mode holds low, so
# their ports carry no data here. They are timed from their chain's clock with
# no outside delay and bounded by one period in place of a port budget.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside 0.0 $core_scan_in
set_output_delay {*}$core_outside 0.0 $core_scan_out
set_input_delay {*}$reg_outside 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_outside 0.0 [get_ports {scan_out[7]}]
set_max_delay $core_period -from [get_ports scan_in*]
set_max_delay $core_period -to [get_ports scan_out*]

source constraints/crossings.tcl
