# lvd_acs, scan shift

# Clock
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test controls
# Shift holds both at 1: the flops take their scan inputs and every clock gate
# is open through its test enable.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source constraints/lvd_acs.ports.sdc
