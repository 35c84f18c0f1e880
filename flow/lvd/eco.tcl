# ECO of the decoder top on the routed database
#
# The route stage stops at the router's iteration route_iterations with its
# last markers where the global route stage's late slew repair packed its
# repeaters: on run 27, 122 of 165 markers lay in the west arm at x 380 to
# 455 um, y 2,132 to 2,332 um, where 35 buf_6 repeaters (load_slew*) filled
# the rows of a 30 x 18 um patch below P0's south-edge list pins. Sign-off
# then read 126 pins over the slew limit at ss on the routed wires, on the
# partitions' list nets and their repeaters.
#
# The stage extracts the routed database, spreads the free cells near the
# markers, repairs slew and capacitance and then hold on the extracted wires,
# legalizes only the cells that moved or changed and their close neighbours,
# and routes every signal net again from the global route's guides.

source flow/lvd/setup.tcl
source flow/common/open.tcl
source flow/common/eco_route.tcl
source flow/common/route_clean.tcl

set ::clock_tree_built 1
open_top -db $build/6_final.odb
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
routing_setup

set report $build/reports/eco
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
remove_fillers

# Extracted wires
# The SPEF files are written under reports/ for the reports below; the ECO's
# own repairs read them in place of the placement estimates.
read_extracted max ss $report.in_ss.spef
read_extracted min ff $report.in_ff.spef

proc report_into {file title commands} {
    set channel [open $file a]
    puts $channel "== $title"
    close $channel
    foreach command $commands {
        tee -quiet -append -file $file $command
    }
}
close [open $report.timing.rpt w]
report_into $report.timing.rpt "before the ECO, extracted wires" {
    {report_corner_slack {ss ff}}
    {report_check_types -max_slew -max_capacitance -violators}
}

# The incremental global route starts ahead of every edit, so that it
# reroutes the nets of the cells that are spread, added or resized below.
set snapshot [eco_snapshot]
global_route -start_incremental -allow_congestion

# Cells near the markers
# A standard cell of no fence, no tap, diode or clock cell, within
# eco_marker_reach um of a route marker, is spread as the placement stage
# spreads free cells: to the nearest 20 um bin whose rows have room for it
# at the placement stage's spreading density (spread_free_cells in
# flow/lvd/setup.tcl). Cells of a fence stay, since the fence holds them.
set eco_marker_reach 10.0

proc marker_boxes {file} {
    set boxes {}
    if {![file exists $file]} {
        return $boxes
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        lappend boxes [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    }
    return $boxes
}

proc cells_near {boxes reach} {
    set block [ord::get_db_block]
    set margin [dbu $reach]
    set found {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set name [$master getName]
        if {[string match *tapvpwrvgnd* $name] || [string match *diode* $name] || [string match *clkbuf* $name] \
            || [string match *clkinv* $name] || [string match *conb* $name]} {
            continue
        }
        set box [$inst getBBox]
        foreach marker $boxes {
            lassign $marker lx ly ux uy
            if {[$box xMax] >= $lx - $margin && [$box xMin] <= $ux + $margin \
                && [$box yMax] >= $ly - $margin && [$box yMin] <= $uy + $margin} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

set markers [marker_boxes $build/reports/route.drc.rpt]
set crowded [cells_near $markers $eco_marker_reach]
puts "eco: [llength $markers] route markers, [llength $crowded] free cells within $eco_marker_reach um of them"
spread_free_cells $crowded

# Repair on the extracted wires
# Slew and capacitance keep a tenth of their limits in hand for the diodes
# and detours of the reroute; hold at ff keeps the flow's margin.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $hold_margin

# Placement of spread, new and resized cells
# Every other cell stays locked, so only these cells and their neighbours
# within eco_window um in their rows move.
set eco_window 10.0
proc eco_place {snapshot spread window} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set margin [dbu $window]
    set moving $spread
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $snapshot $name] \
            || [lindex [dict get $snapshot $name] 1] ne [[$inst getMaster] getName]} {
            lappend moving $inst
        }
    }
    set free {}
    foreach inst $moving {
        dict set free $inst 1
        if {[lsearch -exact $spread $inst] >= 0} {
            continue
        }
        set box [$inst getBBox]
        set lx [expr {[$box xMin] - $margin}]
        set ux [expr {[$box xMax] + $margin}]
        set ly [expr {[$box yMin] - $row_height}]
        set uy [expr {[$box yMax] + $row_height}]
        foreach other [$block getInsts] {
            set obox [$other getBBox]
            if {[$obox xMax] > $lx && [$obox xMin] < $ux && [$obox yMax] > $ly && [$obox yMin] < $uy} {
                dict set free $other 1
            }
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $free $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "eco_place: [llength $moving] spread, new or resized cells, [dict size $free] cells free"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
eco_place $snapshot $crowded $eco_window

# Full reroute
# Read back from the route stage's database, the router stopped in its first
# iteration with DRT-1010 (unsupported non-orthogonal wire) on 123 nets whose
# stored wires hold no such segment, mostly at partition and SRAM pins. Every
# signal wire is therefore destroyed and the nets are routed again from the
# guides, which the incremental global route has renewed for the nets of the
# changed cells, as the partition's ECO does.
global_route -end_incremental -allow_congestion
set rerouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: $rerouted signal wires destroyed for a full reroute"

# Detailed route
# The route stage's first route stood at 165 markers after its twelfth
# iteration (1 h 21 min at eight threads), so the ECO's route runs to the
# twentieth.
set eco_route_iterations 20
route_clean $report.drc.rpt $eco_route_iterations
check_antennas -report_file $report.antenna.rpt

# Fill
filler_placement $fill_cells
global_connect
check_placement

write_db $build/7_eco.odb
write_def $build/7_eco.def
write_verilog $build/7_eco.v

# Reports with the ECO's wires extracted
read_extracted max ss $report.out_ss.spef
read_extracted min ff $report.out_ff.spef
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_into $report.timing.rpt "after the ECO, functional mode, extracted wires" {
    {report_corner_slack {ss ff}}
    {report_tns -max}
    {report_tns -min}
    {report_check_types -max_slew -max_capacitance -violators}
    {report_checks -path_delay max -scenes ss -group_path_count 10 -format end}
    {report_checks -path_delay min -scenes ff -group_path_count 10 -format end}
}
report_into $report.area.rpt "after the ECO" {
    {report_design_area}
}
