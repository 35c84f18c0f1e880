# lvd_acs timing ECO on the routed database

source flow/common/open.tcl
source flow/lvd_acs/settings.tcl
set build $::env(BUILD_DIR)

set ::clock_tree_built 1
open_design -db $build/6_final.odb -sdc constraints/lvd_acs.func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
read_spef -corner ss $build/6_final_ss.spef
read_spef -corner ff $build/6_final_ff.spef

report_to $build/eco_before.rpt {
    {report_corner_slack {ss ff}}
    {report_tns -max}
    {report_tns -min}
    {report_worst_paths ss 10}
}

# Cells before the ECO
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# Repair
# The list input buffers are the smallest, for hold, and the antenna diodes on
# their long nets to the candidate register took the slew to 3.6 ns at ss, so
# slew and capacitance are repaired first and hold after them. Sign-off read
# the clock-gate enable path from rst_n 0.18 ns worse than this session, so
# setup is repaired to a margin of 0.25 ns. Unchanged cells stay locked, so
# that only new and resized cells move.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.25
repair_timing -hold -hold_margin 0.05
# Placement of new and resized cells
# New cells and resized cells that now overlap a neighbour are legalized;
# every other cell stays locked where it is. Run 14 padded and moved every
# new and resized cell instead (195 cells, up to 63 um), and the router then
# met 54,534 violations where they landed on other nets' wires.
set rows {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set free {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)]} {
        lappend free $inst
        continue
    }
    if {[lindex $before($name) 1] eq [[$inst getMaster] getName]} {
        continue
    }
    set box [$inst getBBox]
    foreach other [dict get $rows [$box yMin]] {
        lassign $other x0 x1 neighbour
        if {$neighbour ne $inst && $x0 < [$box xMax] && $x1 > [$box xMin]} {
            lappend free $inst
            break
        }
    }
}
puts "eco: [llength $free] new or overlapping resized cells to legalize"
# Their neighbours within eco_window um in the same row and the rows above and
# below are free too, so that legalizing shifts a few cells by a few sites.
# With every neighbour locked, run 17's ECO moved three list input buffers
# from the dense band at the south edge by 16 to 46 um, and their rerouted
# input nets crossed that band: the route then held 90 met2 markers from its
# sixth iteration on.
set eco_window 10.0
set window [ord::microns_to_dbu $eco_window]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set neighbours {}
foreach inst $free {
    set box [$inst getBBox]
    set lx [expr {[$box xMin] - $window}]
    set ux [expr {[$box xMax] + $window}]
    set ly [expr {[$box yMin] - $row_height}]
    set uy [expr {[$box yMax] + $row_height}]
    foreach other [$block getInsts] {
        set obox [$other getBBox]
        if {[$obox xMax] > $lx && [$obox xMin] < $ux && [$obox yMax] > $ly && [$obox yMin] < $uy} {
            dict set neighbours $other 1
        }
    }
}
foreach inst $free {
    dict set neighbours $inst 1
}
puts "eco: [dict size $neighbours] cells free for legalization"
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $neighbours $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets of the changed cells
# A new, moved or resized cell gives its nets new pins. The incremental global
# route has already dropped the wires of the nets that repair touched, and
# any that are left are destroyed here, so the router joins them afresh.
set changed_cells 0
set changed_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    if {[info exists before($name)] && $before($name) eq $now} {
        continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
        }
    }
}
set destroyed 0
foreach net [dict values $changed_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: $changed_cells new or changed cells on [dict size $changed_nets] nets, $destroyed wires destroyed"
global_route -end_incremental

# Detailed route
# With only the changed nets rerouted among wires that the router keeps, run
# 17's ECO stopped at 90 markers and a second try, with the neighbours moved
# instead, at 99, both in the dense band of list input buffers and diodes at
# the south edge, and each later iteration took over 17 minutes. The route
# stage's own first route, from the same guides, reached no violation in 40
# minutes, so every signal wire is destroyed and routed again.
set rerouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: $rerouted signal wires destroyed for a full reroute"
source flow/common/route_clean.tcl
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

# Cell names
# The placement stage's fan-out trees can name a buffer and a net alike, which
# Yosys and Icarus refuse in a netlist and which makes SPEF nodes ambiguous,
# so such buffers get a suffix.
set renamed 0
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        $inst rename "[$inst getName]_cell"
        incr renamed
    }
}
puts "eco: $renamed cells renamed"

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
