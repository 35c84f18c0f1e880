# lvd_acs global routing: global route, repair on global routes and antennas

source flow/common/open.tcl
source flow/common/eco_size.tcl
source flow/common/rename_cells.tcl
source flow/lvd_acs/settings.tcl
set build $::env(BUILD_DIR)

set ::clock_tree_built 1
open_design -db $build/cts.odb -sdc constraints/lvd_acs.func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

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
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Setup is repaired here, where cells can still move, to a margin that
# covers what the routed wires add. Run 17's route, extracted with every net
# read (see rename_cells.tcl), put step_metric[14] -> list_out[295] at
# -0.079 ns where this stage had read +0.748 ns: the route stage's antenna
# round gave the last net, from a nand2_1, a diode and a longer route, 49 fF
# to 91 fF and 0.79 ns to 1.46 ns of slew. A margin of 0.8 ns (run 32a)
# inserted 346 buffers and resized 647 cells, +3.4% of area, and the antenna
# repair's fifth global route then stopped on congestion (GRT-0232), so the
# margin is 0.6 ns.
estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin 0.6 -hold_margin 0.1

# Clock-gate enables
# The resizer leaves clock-gating checks alone (RSZ-0062 on run 20). The
# rst_n paths to the merge and add gates' enables read +0.419 ns here and
# -0.136 ns on run 17's route, since the routed rst_n tree carries more
# capacitance (input1440 drives 248 fF there against 200 fF here). The
# project's sizer (eco_size.tcl) takes these endpoints to a margin of 1.0 ns,
# without taking hold at ff below 0.05 ns.
set gate_enables [lmap inst [instances_of *dlclkp*] {get_full_name [get_pins [$inst getName]/GATE]}]
foreach pin $gate_enables {
    puts [format "grt: %s %.3f ns before sizing" $pin [eco_endpoint_slack $pin]]
}
set sized [eco_size_setup 1.0 0.05 8 $gate_enables]
puts "grt: [llength $sized] cells sized on [llength $gate_enables] clock-gate enables"
foreach pin $gate_enables {
    puts [format "grt: %s %.3f ns after sizing" $pin [eco_endpoint_slack $pin]]
}
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Antennas
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30

# Repair after the antennas
# The antenna repair's diodes and jumpers lengthen the list input nets, and
# run 06's database read 1,364 pins over the slew limit here, against 4 before
# the repair, so slew and capacitance are repaired again on the new routes.
# A second antenna round then added diodes to the same nets and left 116 pins
# over (run 17a), so this repair keeps a margin of 30% for the diodes that
# later rounds add, and a last repair follows the last round.
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 30
global_route -start_incremental
detailed_placement
global_route -end_incremental
if {[check_antennas]} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 2 -ratio_margin 30
}
# The last repair keeps the same margin: run 17's route read 1.70 ns at
# candidate[744] and 1.69 ns at input811/X, on nets with twelve diodes, where
# a repair to the plain limit had passed them here. Larger drivers on the
# list inputs shorten their hold paths, so hold is repaired after it.
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 30
repair_timing -hold -hold_margin 0.1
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
puts "grt: [rename_clashing_cells] cells renamed"
write_db $build/grt.odb
