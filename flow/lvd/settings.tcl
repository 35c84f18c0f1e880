# lvd implementation settings, by stage

# Cells
# Probe cells carry shapes on every layer and the low-power cells need
# supplies of their own, as in the platform's list.
set dont_use_cells {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
set port_buffer sky130_fd_sc_hd__buf_4

# Scan
set scan_max_length 1100

# Floorplan
# The spine arms carry about 1,000 list wires across each cut (three
# partitions' buses and the decision wires). At 430 x 340 um global routing
# overflowed by up to 13 tracks a cell along both arms' cuts at the centre
# (run 10), and at 500 x 400 um still by about 200 at the partitions' corner
# pins (run 12), so the arms are 520 x 420 um. The crossbar channel's fence
# overflowed by about 300 at its west edge, the side nearest the spine's foot,
# and the output and ring logic in
# the south strip and the front end in the north strip by about 100 each
# (run 12): the channel is 40 um taller and both strips 10 um taller, the
# south arm by 60 um in all.
# Run 18's detailed route left 2,969 markers at the west arm's east end, where
# the arm's wires turn into the spine's centre: 1,175 nets crossed there, on
# 81% of the met1 tracks between the rails and 81% of met3. The arm is 100 um
# taller. The crossbar fence's west end held 2,018 markers, with 518 nets
# across the channel on 84% of its met3 tracks, so the channel and the south
# arm are 50 um taller.
set die_width 3050.0
set south_arm_height 1370.0
set spine_width 520.0
set spine_height 520.0
set core_margin_x 5.52
set core_margin_y 5.44
set bank_gap 68.0
set south_strip 100.0
set channel_height 260.0
set north_strip_min 70.0
set sram_top_pitch 6.9
set sram_top_offset 0.8
set macro_halo 5.0
set pin_edge_clearance 21.76
set region_utilization 0.46
set region_gap 2.72
set tap_distance 14
set pin_length 1.0
set pin_spacing 5.06

# Power grid
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 54.28
set strap5_width 3.2
set strap5_pitch 27.2
set strap5_macro_pitch 108.8

# Placement
set place_density 0.60
# Repeaters at most max_wire_length um apart on the placement's estimates.
# At 300 um (run 39a) the placement's repair put 8,887 repeaters on 5,602
# nets, against 420 at 1,500 um, and the global route overflowed by 4,862
# tracks in the spine's west arm; the list nets' slew is repaired at the
# partition outputs instead (flow/lvd/place.tcl).
set max_wire_length 1500
set spine_buffer sky130_fd_sc_hd__buf_4
set spine_margin 12.0
set signal_layers met1-met5
set clock_layers met3-met5

# Clock tree
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1}
set partition_latency_max 4.0
set balance_tolerance 0.05
set max_delay_cells 16
set hold_margin 0.05

# Global route
# The arms have few cells, so the rails and pin access take little of met1 to
# met4 there; the spine's cuts came out at about a tenth over their capacity
# at met1 0.25, met2 0.2 and 0.1 above.
set layer_adjustments {met1 0.15 met2 0.15 met3 0.05 met4 0.05 met5 0.0}
set congestion_iterations 10
set diode_cell sky130_fd_sc_hd__diode_2
