# lvd_acs detailed routing, second part: ECO rounds, antennas and fill

source flow/common/open.tcl
source flow/common/rename_cells.tcl
source flow/lvd_acs/settings.tcl
set build $::env(BUILD_DIR)

set ::clock_tree_built 1
open_design -db $build/route_first.odb -sdc constraints/lvd_acs.func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters [lmap m $padded_masters {string cat sky130_fd_sc_hd__ $m}] -left 1 -right 1

# Placement ECO rounds at the router's last markers
# The first part's markers were met1 shorts and spacing between abutted
# small gates, which the router meets again on every pass over the same
# placement (run 49). An ECO round moves the cells under the markers to the
# nearest gap with a free site on each side, and the nets on them and at the
# markers lose their wires and are routed again, to the router's iteration
# eco_route_iterations. In run 51 one round on run 50's first route moved
# 133 of 170 marked cells and routed 1,402 nets again; the router then stood
# at 9,809, 6,009, 5,209, 4,763 and 4,136 markers after iterations 0 to 4,
# at four to five minutes an iteration, against 593 before the round, and
# was stopped. The rounds are therefore off (eco_rounds 0) and the stage
# goes on from the first route.
set eco_rounds 0
set eco_route_iterations 16
source flow/common/route_clean.tcl
source flow/common/marker_eco.tcl
proc marker_count {report} {
    set count 0
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $channel
    return $count
}
set drc $build/route_drc.rpt
file copy -force $build/route_first_drc.rpt $drc
for {set round 1} {$round <= $eco_rounds && [marker_count $drc] > 0} {incr round} {
    puts "route: ECO round $round on [marker_count $drc] markers"
    marker_eco $drc
    marker_eco_route -output_drc $drc -output_maze $build/route_maze.log -droute_end_iter $eco_route_iterations -verbose 1
}
puts "route: [marker_count $drc] markers after the ECO rounds"

# Antennas
# Each round routes again over the first route's markers, whose last
# iterations took 7 to 14 minutes each (run 50), so the rounds are off too
# (antenna_rounds 0): the first route (run 50) left 73 nets over an antenna
# ratio, which route_antennas.rpt lists.
set antenna_rounds 0
set rounds 0
while {$rounds < $antenna_rounds && [check_antennas]} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    marker_eco_route -output_drc $drc -output_maze $build/route_maze.log -droute_end_iter $eco_route_iterations -verbose 1
    incr rounds
}
check_antennas -report_file $build/route_antennas.rpt

# Fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement
global_connect

# Cells that share a net's name
puts "route: [rename_clashing_cells] cells renamed"

# Final database, DEF and netlist
# They are written ahead of extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
set fill_masters [lmap master {fill_8 fill_4 fill_2 fill_1 tapvpwrvgnd_1} {string cat sky130_fd_sc_hd__ $master}]
write_verilog -remove_cells $fill_masters $build/6_final.v

# Reports with extracted wires
# Setup is read at ss with the maximum RC rules, hold at ff with the minimum.
read_extracted max ss $build/6_final_ss.spef
read_extracted min ff $build/6_final_ff.spef
report_to $build/route_area.rpt {report_design_area}
report_to $build/route_timing.rpt {
    {report_corner_slack {ss ff}}
    {report_tns -max}
    {report_tns -min}
    {report_worst_paths ss 10}
    {report_clock_skew -setup -scenes ss}
    {report_clock_skew -hold -scenes ff}
    {report_checks -path_delay max -scenes ss -fields {fanout cap slew}}
    {report_checks -path_delay min -scenes ff}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}
