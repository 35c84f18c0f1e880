# Placement of the decoder top

source flow/lvd/setup.tcl

open_top -db $build/scan.odb
set block [ord::get_db_block]

# Tie cells keep a site free on each side, since conb_1 next to some cells
# breaks the kit's npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Port buffers
buffer_ports -buffer_cell $port_buffer

# Global placement
place_in_fences -density $place_density -timing_driven
detailed_placement

# Repeaters and sizing
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
detailed_placement

# Timing repair
# Legalizing can move a repaired cell far from where repair put it, so a
# second round works on the legal placement.
foreach round {1 2} {
    estimate_parasitics -placement
    repair_timing -setup -repair_tns 100
    detailed_placement
}
check_placement
global_connect

write_db $build/place.odb

# Reports
# Timing is reported twice: as the flow sees it, with the test controls
# free, and in functional mode, where they are held at 0.
proc report_into {file title commands} {
    set channel [open $file a]
    puts $channel "== $title"
    close $channel
    foreach command $commands {
        tee -quiet -append -file $file $command
    }
}

estimate_parasitics -placement
set report $build/reports/place
close [open $report.timing.rpt w]
report_into $report.timing.rpt "flow view, test controls free" {
    {report_wns -max}
    {report_tns -max}
    {report_wns -min}
    {report_checks -path_delay max -scenes ss -group_path_count 20 -format end}
}
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_into $report.timing.rpt "functional mode" {
    {report_wns -max}
    {report_tns -max}
    {report_wns -min}
    {report_tns -min}
    {report_checks -path_delay max -scenes ss -group_path_count 40 -format end}
    {report_checks -path_delay max -scenes ss -group_path_count 3 -fields {fanout cap slew}}
    {report_checks -path_delay min -scenes ff -group_path_count 10 -format end}
}
close [open $report.area.rpt w]
report_into $report.area.rpt "area" {{report_design_area}}

# Fence utilization, counting every cell whose origin lies in the fence
set fences [open $report.fences.rpt w]
puts $fences "fence            cells   cell um2   fence um2   util"
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set area 0.0
    set count 0
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            set master [$inst getMaster]
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
            incr count
        }
    }
    set fence [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
    puts $fences [format "%-15s %6d %10.0f %11.0f %5.1f%%" [$region getName] $count $area $fence [expr {100 * $area / $fence}]]
}
close $fences

# Congestion
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.2
global_route -verbose -allow_congestion -congestion_iterations 10 -congestion_report_file $report.congestion.rpt

