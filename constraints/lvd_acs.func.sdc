# lvd_acs, functional mode

# Clock
create_clock -name clk -period 12.5 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test controls
# Both are 0 in functional use, so the scan multiplexers pass functional data
# and the clock gates follow their functional enables.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source constraints/lvd_acs.ports.sdc
