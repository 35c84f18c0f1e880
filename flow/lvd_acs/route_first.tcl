# lvd_acs detailed routing, first part: the router up to a fixed iteration

source flow/common/open.tcl
source flow/lvd_acs/settings.tcl
set build $::env(BUILD_DIR)

set ::clock_tree_built 1
open_design -db $build/grt.odb -sdc constraints/lvd_acs.func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The router stops at iteration route_iterations (-droute_end_iter), so
# that the stage ends in bounded time. Left to run, the route of the flow
# before the nand3_1 and nand4_1 padding took 4 to 8 minutes an iteration up
# to iteration 16, and from iteration 17 1 to 31 minutes on one to three of
# twelve threads; it fell to 378 markers by iteration 20 and was stopped at
# 236 after iteration 33, where the count had stood for three iterations
# (run 49). The markers that are left go to the route stage's placement ECO
# rounds. The database keeps the global route's guides, from which those
# rounds route again.
set route_iterations 16
set drc $build/route_first_drc.rpt
file delete $drc
tee -variable route_log [list detailed_route -output_drc $drc -output_maze $build/route_maze.log \
    -drc_report_iter_step 10 -droute_end_iter $route_iterations -verbose 1]

# The route stage reads the markers from the report; an absent report
# stands for none only where the router's last count was 0.
if {![regexp {Number of violations = (\d+)\.\s*$} [lindex [regexp -all -inline {Number of violations = \d+\.} $route_log] end] - markers]} {
    error "route_first: no marker count in the router's log"
}
if {![file exists $drc]} {
    if {$markers > 0} {
        error "route_first: the router left $markers markers and wrote no report"
    }
    close [open $drc w]
}
puts "route_first: $markers markers after iteration $route_iterations"
write_db $build/route_first.odb
