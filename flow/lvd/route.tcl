# Detailed route of the decoder top

source flow/lvd/setup.tcl

set ::clock_tree_built 1
open_top -db $build/grt.odb
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Overflow left by global routing grows in detailed routing, so the stage
# refuses to start on more overflow than route_overflow_limit tracks, summed
# over the congested cells of the global route's report. Run 18 routed from
# 1,186 in 186 cells, mostly at the spine's corner pins and the bank gaps.
# Run 19's second global route left 457 in 326 cells, one or two tracks each,
# so the stage counts tracks rather than cells. The global router writes its
# congestion report only where it leaves overflow.
set route_overflow_limit 1200
set overflow 0
if {[file exists $build/reports/grt.congestion.rpt]} {
    set congestion [open $build/reports/grt.congestion.rpt]
    while {[gets $congestion line] >= 0} {
        if {[regexp {overflow:([0-9]+)} $line -> tracks]} {
            incr overflow $tracks
        }
    }
    close $congestion
}
puts "route: global route left $overflow tracks of overflow, $route_overflow_limit allowed"
if {$overflow > $route_overflow_limit} {
    error "global route left $overflow tracks of overflow, more than $route_overflow_limit"
}

# Detailed route
# The first full route of the top (run 16) fell from 48,721 violations to
# 34,549 in three iterations of six to eight minutes, and run 18 stopped at
# iteration 5 with 6,063. The route stops at the router's iteration
# route_iterations (-droute_end_iter, which also runs that iteration), so that
# the stage ends in bounded time with a complete database for the sign-off run
# to measure. Run 31 stopped at iteration 12 with 131 markers, still falling
# (395, 231, 131 over the last three), and its iterations 10 to 12 took about
# five minutes each at eight threads, so the route goes on to iteration 24,
# after which route_clean's marker rounds take what is left.
set route_iterations 24
set route_antenna_rounds 0
set_routing_layers -signal $signal_layers -clock $clock_layers
set report $build/reports/route
source flow/common/route_clean.tcl
route_clean $report.drc.rpt $route_iterations

# Antennas
# Each round repairs what the router's wires break and routes the diodes in.
# On a route that has not converged, a round reruns the router's iterations
# over every marker: in run 16 it ran for over an hour and was stopped. The
# global route stage's antenna repair has already put in its diodes (18,126
# in run 18), so a route that ends with more than route_marker_limit markers
# takes no round, and the sign-off antenna check gives what is left.
# Run 27's round on a route of 165 markers put in 2,772 diodes and 100
# jumpers, and the router then started again from 61,349 markers and stood at
# 13,658 after four iterations and 55 minutes, where the first route had
# reached 3,295. Runs 39 and 40 took no round; their routes converged to no
# marker in 13 and 14 iterations, and the sign-off antenna check then found
# 443 and 466 nets over a ratio. Run 42 tried one round on its route, which
# had converged to no marker with 451 nets over a ratio. With five
# iterations of repair (the tool warns that only one serves on detailed
# routes, GRT-0121) it put in 2,669 diodes and 99 jumpers, and the router
# started again from 60,704 markers and stood at 7,535 after seven
# iterations and an hour. With one iteration at a margin of 10% (1,451
# diodes, a legalization of 923 cells) it started from 43,204 and stood
# at 3,958 after seven iterations and 40 minutes, where the route before it
# had reached 232. Both were stopped. A round reroutes the whole top at more
# than the cost of the first route, so the stage takes none, and the
# sign-off antenna check gives what is left. When a round is set, the
# database before it is kept, so that the round can be judged against it.
set route_marker_limit 1000
set markers 0
if {[file exists $report.drc.rpt]} {
    set channel [open $report.drc.rpt]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $channel
}
set antenna_rounds [expr {$markers > $route_marker_limit ? 0 : $route_antenna_rounds}]
puts "route: $markers markers left, $antenna_rounds antenna rounds"
set round 1
while {[check_antennas -report_file $report.antenna.rpt] > 0 && $round <= $antenna_rounds} {
    if {$round == 1} {
        write_db $build/route_before_antennas.odb
    }
    repair_antennas $diode_cell -iterations 1 -ratio_margin 10 -allow_congestion
    route_clean $report.drc.rpt $route_iterations
    incr round
}
check_antennas -report_file $report.antenna.rpt

# Fill
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
filler_placement $fill_cells
global_connect
check_placement

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# Reports
proc report_into {file title commands} {
    set channel [open $file a]
    puts $channel "== $title"
    close $channel
    foreach command $commands {
        tee -quiet -append -file $file $command
    }
}

estimate_parasitics -global_routing
close [open $report.timing.rpt w]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_into $report.timing.rpt "functional mode, global-route parasitics" {
    {report_wns -max}
    {report_tns -max}
    {report_wns -min}
    {report_tns -min}
    {report_checks -path_delay max -scenes ss -group_path_count 20 -format end}
    {report_checks -path_delay min -scenes ff -group_path_count 10 -format end}
}
