# lvd_acs clock tree, port budgets against it, and repair at both corners

source flow/common/open.tcl
source flow/lvd_acs/settings.tcl
set build $::env(BUILD_DIR)

open_design -db $build/place.odb -sdc constraints/lvd_acs.func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters [lmap m $padded_masters {string cat sky130_fd_sc_hd__ $m}] -left 1 -right 1

# Clock gates at the centre of their registers
# Placement leaves both gates by the clock pin in the south-east corner, from
# where each gated tree would span the whole core. From the centre of its
# registers a gated tree is shorter, and its root is later, which leaves the
# enables more time to the gate.
set clock_gates [instances_of sky130_fd_sc_hd__sdlclkp_*]
foreach gate $clock_gates {
    set sinks [lsearch -all -inline -not [[[$gate findITerm GCLK] getNet] getITerms] [$gate findITerm GCLK]]
    set x [tcl::mathop::+ {*}[lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]]
    set y [tcl::mathop::+ {*}[lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]]
    $gate setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
}
detailed_placement

# Clock tree
# The tree builder rewires the clock gates' inputs, so they are free while it
# runs and kept as they are from then on.
set clock_gates [lmap inst $clock_gates {get_cells [$inst getName]}]
unset_dont_touch $clock_gates
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 100 \
    -repair_clock_nets -dont_use_dummy_load
set_dont_touch $clock_gates
detailed_placement

# Port budgets against the built tree
# With the tree in place, at_mean_arrival gives every port delay a reference
# pin at the register nearest the mean arrival, as sign-off reads it.
set ::clock_tree_built 1
read_sdc constraints/lvd_acs.func.sdc
estimate_parasitics -placement
report_to $build/cts_before_repair.rpt {
    {report_corner_slack {ss ff}}
    {report_worst_paths ss 10}
}

# Repair
# The hold margin covers the change from placement estimates to extracted
# wires, which sign-off reads one corner at a time.
# The clock gates moved to their registers' centre, so their enables are long
# nets, and a buffer can go ahead of a gate only while the gate is free.
unset_dont_touch $clock_gates
repair_design -max_wire_length $max_wire_length
set_dont_touch $clock_gates
repair_timing -setup -hold -setup_margin 0.1 -hold_margin 0.1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
report_to $build/cts_clock.rpt {
    {report_clock_skew -setup -scenes ss}
    {report_clock_skew -hold -scenes ff}
    {report_clock_latency -scenes ss}
    {report_clock_latency -scenes ff}
    {report_cts}
}
report_to $build/cts_area.rpt {report_design_area}
report_to $build/cts_timing.rpt {
    {report_corner_slack {ss ff}}
    {report_tns -max}
    {report_tns -min}
    {report_worst_paths ss 10}
    {report_checks -path_delay max -scenes ss -fields {fanout cap slew}}
    {report_checks -path_delay min -scenes ff}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}
write_db $build/cts.odb
