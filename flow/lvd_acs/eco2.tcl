# lvd_acs second ECO: sizing on the routed ECO database
#
# Run 20's sign-off read two misses left by the first ECO's full reroute:
# the rst_n paths to the merge and add clock gates' enables (-0.101 ns at ss,
# through a nand2_2 that drives a 390 um wire to each gate) and one list input
# net whose buffer drives 21 antenna diodes 370 um away (slew 1.63 ns against
# 1.5, 214.6 fF against 198.7). Both want a larger cell, not new wires, so
# this stage sizes cells in place, legalizes the few that grow, and routes
# again only the nets on cells that changed or moved.

source flow/common/open.tcl
source flow/common/eco_size.tcl
source flow/common/eco_route.tcl
source flow/common/route_clean.tcl
source flow/lvd_acs/settings.tcl
set build $::env(BUILD_DIR)

set ::clock_tree_built 1
open_design -db $build/7_eco.odb -sdc constraints/lvd_acs.func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
read_extracted max ss $build/eco2_in_ss.spef
read_extracted min ff $build/eco2_in_ff.spef

report_to $build/eco2_before.rpt {
    {report_corner_slack {ss ff}}
    {report_worst_paths ss 10}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}

# Sizing
# Setup to a margin of 0.15 ns at ss: the first ECO's own extraction read the
# enable paths 0.02 ns worse than sign-off. Hold at ff may not fall below
# 0.05 ns for any change.
set snapshot [eco_snapshot]
remove_fillers
global_route -start_incremental
set electrical [eco_size_electrical]
set setup [eco_size_setup 0.15 0.05]
puts "eco2: [llength $electrical] cells sized for slew and capacitance, [llength $setup] for setup"

# Placement and wires of the changed cells
set eco_window 10.0
eco_legalize $snapshot $eco_window
# Nets whose wires the router cannot read back (see the route below) are
# routed afresh as well.
set nets [eco_changed_nets $snapshot]
set channel [open $build/eco2_ext_nets.txt]
foreach name [split [string trim [read $channel]] "\n"] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco2: no net $name"
    }
    dict set nets $name $net
}
close $channel
set destroyed 0
foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco2: $destroyed wires destroyed"
global_route -end_incremental

# Detailed route of the changed nets among the kept wires, then antenna
# rounds as in the first ECO. On run 20's database the router's first
# iteration stopped on 23 untouched reset-tree and scan-enable nets with
# DRT-1010 (a non-orthogonal wire): it reads a met1 path that starts where a
# path with an end extension starts as one segment from that extension's end.
# Those nets lose their wires and the route starts again. Each try costs
# about four minutes, and on run 20's database the tries stopped on 22, 13, 8,
# 6 and 5 nets in turn, every one of them a net that
# flow/common/ext_junctions.py lists, so those nets' wires are destroyed
# before the first try, and the tries remain for any that it misses.
proc eco_route {report tries} {
    set block [ord::get_db_block]
    for {set try 1} {$try <= $tries} {incr try} {
        set failed [catch {tee -variable log [list route_clean $report]} message]
        if {!$failed} {
            return
        }
        set nets {}
        foreach {- name} [regexp -all -inline {DRT-1010\][^\n]* on net (\S+)} $log] {
            dict set nets $name 1
        }
        if {[dict size $nets] == 0} {
            error "eco2: detailed route failed: $message"
        }
        foreach name [dict keys $nets] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "eco2: route try $try stopped on [dict size $nets] nets with DRT-1010, their wires destroyed"
    }
    error "eco2: detailed route still failing after $tries tries"
}
eco_route $build/eco2_drc.rpt 12
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    route_clean $build/eco2_drc.rpt 20
    incr rounds
}
check_antennas -report_file $build/eco2_antennas.rpt

# Fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement
global_connect

# A cell named like a net breaks the netlist (see the first ECO)
foreach inst [[ord::get_db_block] getInsts] {
    if {[[ord::get_db_block] findNet [$inst getName]] ne "NULL"} {
        error "eco2: cell [$inst getName] has the name of a net"
    }
}

# Database, DEF and netlist
write_db $build/8_eco2.odb
write_def $build/8_eco2.def
set fill_masters [lmap master {fill_8 fill_4 fill_2 fill_1 tapvpwrvgnd_1} {string cat sky130_fd_sc_hd__ $master}]
write_verilog -remove_cells $fill_masters $build/8_eco2.v

# Reports with extracted wires
read_extracted max ss $build/8_eco2_ss.spef
read_extracted min ff $build/8_eco2_ff.spef
report_to $build/eco2_timing.rpt {
    {report_corner_slack {ss ff}}
    {report_tns -max}
    {report_tns -min}
    {report_worst_paths ss 10}
    {report_checks -path_delay max -scenes ss -through u_gate_merge.u_cell/GATE -fields {fanout cap slew}}
    {report_checks -path_delay max -scenes ss -through u_gate_add.u_cell/GATE -fields {fanout cap slew}}
    {report_checks -path_delay min -scenes ff}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}
