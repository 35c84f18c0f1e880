# lvd_acs port budgets, shared by all modes

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
# Timing views leave the drivers out, since the top drives the pins itself and
# a driver here would be counted into every arc of the view.
if {![info exists ::lvd_views] || !$::lvd_views} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Inputs
# rst_n comes from the top's reset synchronizer on clk, so its release is timed
# like any other input, by recovery and removal at the registers. part_index is
# tied at the top and never switches, but it meets the same budget, so it needs
# no exception.
set inputs [get_ports {rst_n part_index[*] bm_data[*] step_start step_last list_lo[*] list_hi[*] scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 6.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs

# Outputs
set outputs [get_ports {list_out[*] dec_data[*] dec_valid scan_out[*]}]
set_output_delay {*}$outside -max 10.1 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
