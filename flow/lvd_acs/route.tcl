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
# The global route stage leaves no net over a ratio on its routes, but the
# detailed router's wires break some: 74 nets in run 55, 73 in run 50, nearly
# all one gate each (a register's D or a wire buffer's input) on met3. One
# antenna round puts a diode beside each such gate with every other cell
# locked, and routes only those nets again, to the router's iteration
# antenna_route_iterations.
source flow/common/antenna_eco.tcl
set antenna_rounds 1
set antenna_route_iterations 16
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set violations [check_antennas]
    puts "route: antenna round $round on $violations nets over a ratio"
    if {$violations == 0} {
        break
    }
    antenna_eco sky130_fd_sc_hd__diode_2 10
    marker_eco_route -output_drc $drc -output_maze $build/route_maze.log -droute_end_iter $antenna_route_iterations -verbose 1
    puts "route: [marker_count $drc] markers after antenna round $round"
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
