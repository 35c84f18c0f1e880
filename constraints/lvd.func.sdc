# lvd, functional mode

# Clocks
create_clock -name clk -period 12.5 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# Test controls
# In functional use scan_en is 0, so the scan multiplexers pass functional data.
set_case_analysis 0 [get_ports scan_en]
# test_mode is 0 too, so the reset synchronizers drive the resets and the
# banks' chip selects follow their enables.
set_case_analysis 0 [get_ports test_mode]

source constraints/lvd.ports.sdc
