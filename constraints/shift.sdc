set core_period 40.0
set reg_period 40.0
source constraints/clocks.tcl

# chains shift, and reset synchronizers pass their pins through
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/test_ports.tcl
