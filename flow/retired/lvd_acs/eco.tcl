# lvd_acs sizing ECO on the routed layout, read from its DEF

source flow/common/open.tcl
source flow/common/eco_route.tcl
source flow/common/rename_cells.tcl
source flow/common/route_clean.tcl
source flow/common/eco_detail_route.tcl
source flow/lvd_acs/settings.tcl
source flow/lvd_acs/eco_cells.tcl
set build $::env(BUILD_DIR)

# The routed layout
# The router cannot take up a route read back from the saved database: its
# first iteration stops with DRT-1010 (an unsupported non-orthogonal wire) on
# nets that the ECO has not touched (runs 21 and 29), and the earlier ECO
# stage, which destroyed every wire and routed again, took five to six hours
# (runs 20 to 28). The route stage's DEF carries the same wires in a form
# that the router takes up. It carries no routing guides: the global router
# gives guides only to nets without a wire, and the detailed router routes
# only nets with guides, so flow/common/eco_detail_route.tcl gives guides
# after every destruction of wires.
set_thread_count $::env(NUM_CORES)
define_corners ss ff
foreach corner {ss ff} {
    read_liberty -corner $corner $corner_lib($corner)
}
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_def $build/6_final.def
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Supplies
# A DEF carries no global connection rules, so without these the cells that
# the ECO adds or resizes, and the fill, stay off VDD and VSS in the database
# (run 34d: 69,948 supply pins on no net).
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
global_connect

# Cells that share a net's name, renamed so that the SPEF below and the
# sign-off's read every net's wires; the list names cells after this.
puts "eco: [rename_clashing_cells] cells renamed"

# The route stage's wires, extracted in a session of their own
# (flow/common/eco_extract.tcl), for the repairs below in place of
# placement estimates.
read_spef -corner ss $build/eco_in_ss.spef
read_spef -corner ff $build/eco_in_ff.spef

# Constraints, read after the parasitics as sign-off reads them: the port
# budgets take as their reference the register whose clock arrives nearest
# the mean when the SDC is read.
set ::clock_tree_built 1
read_constraints constraints/lvd_acs.func.sdc
report_to $build/eco_before.rpt {
    {report_wns -max}
    {report_wns -min}
    {report_checks -path_delay min -scenes ff -group_path_count 5 -format end}
}

# The global router's model of the routed layout, with the global route
# stage's adjustments, for the incremental route of the changed nets below.
# It gives no guides here, since every net has its wires. The antenna diodes
# of the route stage fill the pin edges further, so some overflow may stand.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.1
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.1
remove_fillers
global_route -allow_congestion

# Clock nets' spacing rule
# The clock tree's nets carry the tree builder's non-default rule, twice the
# minimum spacing. Read from the DEF, the route of run 17 met 26 spacing
# markers under it on the clock nets' met1 and met2 pin wires, which the
# router could not clear in 20 iterations and two marker rounds (run 34a);
# the route stage had ended with none. The rule is a margin against
# crosstalk, not a layout rule of the process: the clock nets keep their
# routed wires and lose the rule here, so that the router holds them to the
# layer rules as it does every other net.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "eco: $ndr_nets nets without the non-default rule"

# Sizing
# The route stage's wires, extracted with every net read, put the rst_n
# paths to the clock gates' enables at -0.136 and -0.149 ns at ss,
# step_metric[14] -> list_out[295] at -0.079 ns, and six nets over the slew
# or capacitance limit (run 17). flow/lvd_acs/eco_list.tcl sized nine cells
# on that extraction, which took setup to +0.274 ns and left no slew or
# capacitance violator, and a tenth on this stage's own result, whose
# reroute had lengthened place249's net (run 34b); flow/lvd_acs/eco_cells.tcl
# is its list. The changed cells and their neighbours within 10 um are
# legalized, and the wires of their nets destroyed and routed again.
set block [ord::get_db_block]
set snapshot [eco_snapshot]
global_route -start_incremental
foreach change $eco_cells {
    lassign $change name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: listed cell $name is not in the design"
    }
    if {[[$inst getMaster] getName] ne $from} {
        error "eco: listed cell $name is [[$inst getMaster] getName], the list expects $from"
    }
    replace_cell $name $to
}
puts "eco: [llength $eco_cells] listed cells sized"

# Slew and capacitance
# After the listed sizing, run 34d's sign-off still read 19 pins over the slew
# limit at ss (worst 1.514 ns at list_out[358]'s D pin and its antenna
# diode) and one output over its capacitance limit (place353/X, 199.4 fF for
# 198.7). Design repair on the extracted wires at 5% margins (runs 35 and
# 35b) resized _22919_ and input962 and buffered net1238; _22919_'s output
# net (_00215_, to list_out[295]), routed again, went from 88 to 190 fF of
# wire, and setup fell to -0.140 ns through it in the stage's own
# extraction (34d: +0.279 ns). A net that changes is routed again in the
# crowded band at the pin edges, where it may grow, so the stage takes no
# design repair, and the two slew and capacitance misses stay open.

# A resized cell's nets lose their extracted parasitics to wire load models
# (EST-0027); their wires are still those of the extraction, so it is read
# again.
read_spef -corner ss $build/eco_in_ss.spef
read_spef -corner ff $build/eco_in_ff.spef
report_to $build/eco_sized.rpt {
    {report_wns -max}
    {report_wns -min}
    {report_checks -path_delay min -scenes ff -group_path_count 5 -format end}
}

# Hold
# Run 34d's sign-off read list_hi[71] -> candidate[503] at -0.079 ns at tt:
# the net from input975 to the register was one of the 48 that the ECO left
# without a wire, so the timer saw no wire on it. Routed, the path has
# +0.129 ns at ff on this stage's extraction after the sizing. At the global
# route stage's margin of 0.1 ns the repair put 56 buffers among the list
# input buffers at the pin edges, and the route of the 771 nets it touched
# stood at 330 markers after eight iterations (run 34c); the margin here is
# 0.05 ns.
repair_timing -hold -hold_margin 0.05
eco_legalize $snapshot 10.0
set destroyed 0
foreach net [dict values [eco_changed_nets $snapshot]] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: $destroyed wires destroyed"
global_route -end_incremental -allow_congestion

# Detailed route of the changed nets
eco_detail_route $build/eco_drc.rpt 20

# Antennas, reported without a repair round
# Run 35's two antenna rounds, each after one net over the ratio, put in 15
# diodes each, left 62 and 26 nets without wires to be routed again, and
# their routes and marker rounds lengthened other nets: _18239_'s net
# (_00259_, to list_out[339] and 13 diodes) went from 93 to 317 fF of wire,
# and the sign-off read setup at -0.224 ns through it, 45 pins over the slew
# limit, two met1 shorts, and one net still over the ratio (net375 on met4).
# The route's antenna misses are left to the sign-off check.
check_antennas -report_file $build/eco_antennas.rpt

# Fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement
global_connect

# ECO database, DEF and netlist
# They are written ahead of extraction, which drops the router's patches.
write_db $build/7_eco.odb
write_def $build/7_eco.def
set fill_masters [lmap master {fill_8 fill_4 fill_2 fill_1 tapvpwrvgnd_1} {string cat sky130_fd_sc_hd__ $master}]
write_verilog -remove_cells $fill_masters $build/7_eco.v

# Reports with extracted wires
read_extracted max ss $build/7_eco_ss.spef
read_extracted min ff $build/7_eco_ff.spef
report_to $build/eco_area.rpt {report_design_area}
report_to $build/eco_timing.rpt {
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
