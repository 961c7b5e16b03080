set core_period 40.0
set reg_period 40.0
source constraints/clocks.tcl

# Flops take their functional data and the clock gates their functional
# enables. Reset synchronizers, the code tables' reset mux and the register
# port's copy of the core reset pass their pins through, as in shift.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester pulses one clock per capture, so the paths between the clocks
# keep the functional bound and their hold is not timed. The resets change
# only with both clocks stopped, at least one tester period from a pulse,
# so rst_n and reg_rst_n keep the functional bound and false hold and take
# no port delay.
source constraints/test_ports.tcl
