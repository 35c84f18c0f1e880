# lvd, scan shift

# Clocks
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# Test controls
# Shift holds scan_en at 1, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# test_mode is 1 as well, so the resets come straight from the ports and the
# banks' chip selects stay inactive.
set_case_analysis 1 [get_ports test_mode]

source constraints/lvd.ports.sdc
