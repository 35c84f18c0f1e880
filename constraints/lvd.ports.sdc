# lvd budgets and exceptions, shared by both modes

# Uncertainty
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The survivor SRAM's slow and fast views are its typical view scaled by the
# kit's own cells, so the macro takes no derate of its own here.

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Transition limit
# The SRAM view's own 0.04 ns input limit is beyond any driver at the slow
# corner, so its pins are held to this design-wide limit instead.
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Symbol input and decoded output
set core_inputs [get_ports {sym_valid sym_data[*] sym_first m_axis_tready}]
set_input_delay {*}$core -max 5.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set core_outputs [get_ports {sym_ready m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser}]
set_output_delay {*}$core -max 6.2 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -max 25.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 25.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# Test ports
# Scan shifts at 20 MHz, so the chain pins and the test controls take small
# budgets that hold in functional mode too.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core -max 2.0 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 2.0 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$ring -max 2.0 [get_ports {scan_in[11]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[11]}]
set_output_delay {*}$ring -max 2.0 [get_ports {scan_out[11]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[11]}]
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 2.0 $test_controls
set_input_delay {*}$core -min 0.0 $test_controls
set_input_delay {*}$ring -max 2.0 -add_delay $test_controls
set_input_delay {*}$ring -min 0.0 -add_delay $test_controls

# Resets
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$ring 0.0 [get_ports ring_rst_n]

# rst_n is asynchronous to clk and released through the core's reset
# synchronizer, so its flight is only kept short.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
# Its release has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asynchronous to ring_clk and released through the ring node's
# reset synchronizer in the same way.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports ring_rst_n]
# Its release has no hold relation to ring_clk.
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between clk and ring_clk
# Requests, acknowledges and the ready level enter the ring node on the first
# stage of a two-flop synchronizer, with a flight bounded below one clk period.
set ring_sync_inputs [get_pins {u_ring_node/u_*_sync/stage*/D}]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to $ring_sync_inputs
# The clocks are asynchronous, so these have no hold relation.
set_false_path -hold -from [get_clocks clk] -to $ring_sync_inputs

# The same into the synchronizers on the core side.
set core_sync_inputs [get_pins {u_core_config/u_*_sync/stage*/D}]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_sync_inputs
# No hold relation across the asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to $core_sync_inputs

# The ring's configuration register is held while its request is high, and
# the core takes it only after the request has passed two core flops, so it
# must settle within one clk period.
set ring_held [get_cells {u_ring_node/cfg_data*}]
set_max_delay 10.0 -ignore_clock_latency -from $ring_held -to [get_clocks clk]
# Held data has no hold relation to the capturing clock.
set_false_path -hold -from $ring_held -to [get_clocks clk]

# The core's snapshot register is held for the ring node in the same way.
set core_held [get_cells {u_core_config/snap_data*}]
set_max_delay 10.0 -ignore_clock_latency -from $core_held -to [get_clocks ring_clk]
# Held data has no hold relation to the capturing clock.
set_false_path -hold -from $core_held -to [get_clocks ring_clk]
