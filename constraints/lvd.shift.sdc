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

# Reset flight in test mode
# With test_mode at 1, rst_n reaches every register and clock-gate enable,
# the partitions' included, without the synchronizer, so the 10 ns bound of
# the functional mode would cover a path across the die and a partition's
# reset tree. The tester changes rst_n only between shift bursts, so its
# flight is bounded by a shift cycle instead.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
# ring_rst_n reaches the ring node's registers the same way in test mode, and
# the tester changes it under the same rule. Under the functional mode's
# 10 ns bound, run 18 read -1.519 ns of recovery slack on its 82 endpoints.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports ring_rst_n]
