# lvd_acs implementation settings, by stage

# Scan
set scan_chains 2
set scan_max_length 1100
set scan_stripe_height 20.0

# Floorplan
set core_utilization 0.50
set core_margin_x 5.52
set core_margin_y 5.44
set tap_distance 14
set pin_length 1.0
set pin_corner_keepout 10.0
set pin_east_layers {met3}
set east_list_share 0.40
set pin_south_layers {met2 met4}
set edge_keepout_east {20.0 30}
set edge_keepout_south {20.0 30}

# Power grid
set rail_width 0.48
set strap_layer met4
set strap_width 1.6
set strap_pitch 55.2
set strap_offset 27.6

# Placement
# nand3_1 and nand4_1 keep a free site on each side at every legalization:
# abutted, they carried the most detailed-route markers per cell, and the
# route stalled above 200 markers (run 49). With the padding, the
# density of 0.55 met setup at global route where 0.60 missed it (run 49).
set place_density 0.55
set padded_masters {nand3_1 nand4_1}
set signal_layers met1-met4
set clock_layers met3-met4
set list_input_buffer sky130_fd_sc_hd__buf_1
set max_wire_length 200
