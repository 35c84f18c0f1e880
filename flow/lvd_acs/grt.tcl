# lvd_acs global routing: global route, repair on global routes and antennas

source flow/common/open.tcl
source flow/lvd_acs/settings.tcl
set build $::env(BUILD_DIR)

set ::clock_tree_built 1
open_design -db $build/cts.odb -sdc constraints/lvd_acs.func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters [lmap m $padded_masters {string cat sky130_fd_sc_hd__ $m}] -left 1 -right 1

# Design repair with the long-net limit
# A buffer can go ahead of a clock gate's enable only while the gate is free.
set clock_gates [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *]
proc repair_long_nets {args} {
    unset_dont_touch $::clock_gates
    repair_design -max_wire_length $::max_wire_length {*}$args
    set_dont_touch $::clock_gates
}

# Global route
# Vertical tracks bind here: the pins' wires leave the south edge on met2 and
# met4, while met3 stays under half used. The platform's 0.2 on every layer
# overflowed by about 30 near the pin edges, so met2 and met4 keep a tenth of
# their tracks back and the horizontal layers more. global_route stops on any
# overflow.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.1
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.1
pin_access
tee -variable route_log [list global_route -verbose -congestion_report_file $build/route_congestion_regions.rpt]
regexp {Final congestion report:.*?\n\n} $route_log table
set congestion [open $build/route_congestion.rpt w]
puts -nonewline $congestion $table
close $congestion

# Repair on global routes
estimate_parasitics -global_routing
repair_long_nets
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Sign-off read the clock-gate enable path from rst_n 0.18 ns worse than the
# flow's extraction (runs 08 and 15), so setup is repaired to a margin of
# 0.3 ns here, where cells can still move.
estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin 0.3 -hold_margin 0.1
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Antennas
# The repair mends with diodes only. A jumper is a hop to the layer above in
# the global route, and the detailed router, free to stay on one layer within
# its guides, need not keep it. This stage left no net over a ratio on the
# global routes (run 47), and the routed partition of run 50 had 73. A diode
# is a cell beside the gate, and its protection holds whatever layers the
# router takes.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -diode_only

# Repair after the antennas
# The antenna repair's diodes and jumpers lengthen the list input nets, and
# run 06's database read 1,364 pins over the slew limit here, against 4 before
# the repair, so slew and capacitance are repaired again on the new routes.
# A second antenna round then added diodes to the same nets and left 116 pins
# over (run 17a), so this repair keeps a margin of 30% for the diodes that
# later rounds add, and a last repair follows the last round.
estimate_parasitics -global_routing
repair_long_nets -slew_margin 30 -cap_margin 30
global_route -start_incremental
detailed_placement
global_route -end_incremental
if {[check_antennas]} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 2 -ratio_margin 30 -diode_only
}
estimate_parasitics -global_routing
repair_long_nets
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_to $build/route_global_timing.rpt {
    {report_corner_slack {ss ff}}
    {report_tns -max}
    {report_tns -min}
    {report_worst_paths ss 10}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}

# Global-routed database
# It keeps the routing guides, from which the detailed route stage starts.
write_db $build/grt.odb
