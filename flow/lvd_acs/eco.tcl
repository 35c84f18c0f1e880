# lvd_acs timing ECO on the routed database

source flow/common/open.tcl
source flow/common/eco_size.tcl
source flow/common/eco_route.tcl
source flow/common/route_clean.tcl
source flow/lvd_acs/settings.tcl
set build $::env(BUILD_DIR)

set ::clock_tree_built 1
open_design -db $build/6_final.odb -sdc constraints/lvd_acs.func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Cell names
# The placement stage's fan-out trees can name a buffer and a net alike, which
# Yosys and Icarus refuse in a netlist and which makes SPEF nodes ambiguous:
# reading the route stage's SPEF, the timer took the nodes of such nets for
# pins of the buffers and left the nets without their wires. On run 20 it
# read the rst_n tree to the merge and add clock gates with 40 and 100 fF
# where sign-off read 219 and 144 fF, so the ECO saw +0.59 ns on the gates'
# enables where sign-off read -0.101 ns. Such buffers get a suffix first,
# and the ECO reads the route stage's wires through its own extraction.
proc rename_clashing_cells {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach inst [$block getInsts] {
        if {[$block findNet [$inst getName]] ne "NULL"} {
            $inst rename "[$inst getName]_cell"
            incr renamed
        }
    }
    return $renamed
}
puts "eco: [rename_clashing_cells] cells renamed"

# Every signal wire is routed again below, so the extraction's loss of the
# router's patches does not reach the ECO database.
read_extracted max ss $build/eco_in_ss.spef
read_extracted min ff $build/eco_in_ff.spef

report_to $build/eco_before.rpt {
    {report_corner_slack {ss ff}}
    {report_tns -max}
    {report_tns -min}
    {report_worst_paths ss 10}
    {report_checks -path_delay max -scenes ss -through u_gate_merge.u_cell/GATE -fields {fanout cap slew}}
    {report_checks -path_delay max -scenes ss -through u_gate_add.u_cell/GATE -fields {fanout cap slew}}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}

# Repair
# The list input buffers are the smallest, for hold, and the antenna diodes on
# their long nets to the candidate register took the slew to 3.6 ns at ss
# (run 08). The antenna rounds after the reroute add diodes on such nets
# again: on run 20 one list input net went from 1.5 ns to 1.63 ns and from
# 199 fF to 215 fF. Slew and capacitance are therefore repaired to 20% inside
# their limits, and hold after them. Setup is repaired to a margin of
# 0.25 ns, and the resizer leaves clock-gating checks alone (RSZ-0062 on
# run 20), so the ECO's own sizer (flow/common/eco_size.tcl) takes the
# endpoints still under that margin, the clock gates' enables among them,
# without taking hold at ff below 0.05 ns.
#
# The port buffers and the nets they drive stay as the route stage left them.
# On run 23 the margins resized 75 input buffers, 61 of them in the full band
# of list input buffers and diodes within 50 um of the south edge, and the
# reroute then stood at 792 markers after 14 iterations where run 20's, with
# 4 changed cells, stood at 74. The buffers are marked dont_touch for the
# repair only, so that the antenna rounds after the reroute can still add
# diodes on their nets.
# A port buffer whose own net is over a limit is repaired all the same: run
# 26 kept input811, input975, input767 and input725, whose nets read 1.60 to
# 1.69 ns against 1.5 at ss before the repair.
set snapshot [eco_snapshot]
set over_limit {}
foreach name [eco_electrical_violators] {
    set pin [get_pins -quiet [string map {\\ \\\\ [ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
        error "eco: violator $name is no single pin"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        dict set over_limit [get_full_name [get_cells -of_objects $driver]] 1
    }
}
set port_buffers {}
foreach cell [get_cells -quiet {input* output*}] {
    if {![dict exists $over_limit [get_full_name $cell]]} {
        lappend port_buffers $cell
    }
}
set port_nets [get_nets -quiet -of_objects [get_pins -quiet -of_objects $port_buffers -filter "direction==output"]]
set_dont_touch $port_buffers
set_dont_touch $port_nets
puts "eco: [llength $port_buffers] port buffers and [llength $port_nets] of their nets kept, [dict size $over_limit] drivers of nets over a limit repaired"
remove_fillers
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.25
repair_timing -hold -hold_margin 0.05
set sized [eco_size_setup 0.25 0.05]
puts "eco: [llength $sized] cells sized for setup after the resizer"
unset_dont_touch $port_buffers
unset_dont_touch $port_nets

# Placement of new and resized cells
# New cells and resized cells that now overlap a neighbour are legalized with
# their neighbours within eco_window um in the same row and the rows above
# and below; every other cell stays locked where it is. Run 14 padded and
# moved every new and resized cell instead (195 cells, up to 63 um), and the
# router then met 54,534 violations where they landed on other nets' wires.
# With every neighbour locked, run 17's ECO moved three list input buffers
# from the dense band at the south edge by 16 to 46 um, and their rerouted
# input nets crossed that band: the route then held 90 met2 markers from its
# sixth iteration on.
set eco_window 10.0
eco_legalize $snapshot $eco_window

# Nets of the changed cells
# A new, moved or resized cell gives its nets new pins. The incremental global
# route has already dropped the wires of the nets that repair touched, and
# any that are left are destroyed here, so the router joins them afresh.
set destroyed 0
foreach net [dict values [eco_changed_nets $snapshot]] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: $destroyed wires destroyed"
global_route -end_incremental

# Detailed route
# With only the changed nets rerouted among wires that the router keeps, run
# 17's ECO stopped at 90 markers and a second try, with the neighbours moved
# instead, at 99, both in the dense band of list input buffers and diodes at
# the south edge, and each later iteration took over 17 minutes. The route
# stage's own first route, from the same guides, reached no violation in 40
# minutes, so every signal wire is destroyed and routed again.
set block [ord::get_db_block]
set rerouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: $rerouted signal wires destroyed for a full reroute"
# The full route runs all the router's iterations, as the route stage does:
# run 17's route reached no violation only at its 21st, and a reroute stopped
# at the 20th left ten met1 shorts that two marker rounds did not clear.
# The antenna rounds reroute little, and stop at iteration 20, since run 11
# came down to two markers by the eighth and the remaining iterations took an
# hour without clearing them.
route_clean $build/eco_drc.rpt
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    route_clean $build/eco_drc.rpt 20
    incr rounds
}
check_antennas -report_file $build/eco_antennas.rpt

# Fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement
global_connect

# Cells that the repair added under a net's name
puts "eco: [rename_clashing_cells] cells renamed"

# ECO database, DEF and netlist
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
