# Antenna ECO on a routed database (retired)
#
# Fillers out, every cell locked, repair_antennas puts one diode beside each
# violating gate, detailed placement moves only the new diodes onto free
# sites, and only the nets that gained a diode lose their wires and are
# routed again inside an incremental global route.
#
# In:  ECO_IN (routed database), ECO_OUT (folder), ECO_ITERATIONS (router)
#
# Outside the build and CI. It ran once, at commit b257056, on the
# partition (run 54), in a copy whose first lines open the partition's
# database with open_design from flow/common/open.tcl and set the diode
# cell and the partition's layers (met1-met4, clock met3-met4). The
# partition's route stage now takes the same steps from
# flow/common/antenna_eco.tcl.

source flow/lvd/setup.tcl

set out $::env(ECO_OUT)
file mkdir $out
set ::clock_tree_built 1
open_top -db $::env(ECO_IN)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set before [check_antennas -report_file $out/before.antenna.rpt]
puts "eco: $before nets over an antenna ratio before"

remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set pin_count {}
foreach net [$block getNets] {
    dict set pin_count [$net getName] [llength [$net getITerms]]
}
set cells_before [llength [$block getInsts]]

global_route -start_incremental -allow_congestion
repair_antennas $diode_cell -iterations 1 -ratio_margin 10
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set changed {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pin_count $name] || [dict get $pin_count $name] != [llength [$net getITerms]]} {
        lappend changed $net
    }
}
set destroyed 0
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added, $destroyed wires destroyed on [llength $changed] nets"
global_route -end_incremental -allow_congestion

detailed_route -output_drc $out/route.drc.rpt -verbose 1 -droute_end_iter $::env(ECO_ITERATIONS)

set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
filler_placement $fill_cells
global_connect
check_placement

set after [check_antennas -report_file $out/after.antenna.rpt]
puts "eco: $after nets over an antenna ratio after, $before before"
write_db $out/6_final.odb
write_def $out/6_final.def
