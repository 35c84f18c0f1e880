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
legalize

# Spine mouth
# Between the partition cluster and the south arm a wire can only run down
# the spine's vertical arm. The router keeps to a net's bounding box, though,
# and repair puts repeaters on the straight line, so a net from a partition's
# far edge or from the front end under the notch has no path inside its box
# and crosses a partition or the notch. Such a net gets a buffer in the arm's
# mouth that takes over the pins on the far side, so that each half has a
# direct path down the arm.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lvd_acs"} {
        set box [$inst getBBox]
        lappend partitions [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]]]
    }
}
set southern [lsort -real -index 0 [lrange [lsort -real -index 1 $partitions] 0 1]]
set mouth_y [lindex $southern 0 1]
set mouth_x0 [lindex $southern 0 2]
set mouth_x1 [lindex $southern 1 0]
set clock_nets [lmap port [get_ports {clk ring_clk}] {[$block findBTerm [get_full_name $port]] getNet}]
set spine_count 0

proc pin_point {object} {
    set box [$object getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc buffer_at_mouth {} {
    global block mouth_y mouth_x0 mouth_x1 clock_nets spine_buffer spine_margin spine_count
    set crossing 0
    set buffered 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || $net in $clock_nets} {
            continue
        }
        set driver_side ""
        set sides {north {} south {}}
        set inside {north 1 south 1}
        foreach object [concat [$net getITerms] [$net getBTerms]] {
            lassign [pin_point $object] x y
            set side [expr {$y >= $mouth_y ? "north" : "south"}]
            if {[string match *dbITerm* $object] ? [$object isOutputSignal] : [$object getIoType] eq "INPUT"} {
                set driver_side $side
            } else {
                dict lappend sides $side [list $object $x]
            }
            if {$x < $mouth_x0 + $spine_margin || $x > $mouth_x1 - $spine_margin} {
                dict set inside $side 0
            }
        }
        if {$driver_side eq ""} {
            continue
        }
        set far [expr {$driver_side eq "north" ? "south" : "north"}]
        set loads [dict get $sides $far]
        if {![llength $loads]} {
            continue
        }
        incr crossing
        if {[dict get $inside north] || [dict get $inside south]} {
            continue
        }

        set pins {}
        set x 0.0
        foreach load $loads {
            lassign $load object load_x
            if {[string match *dbITerm* $object]} {
                lappend pins [get_pins [[$object getInst] getName]/[[$object getMTerm] getName]]
            } else {
                lappend pins [get_ports [$object getName]]
            }
            set x [expr {$x + $load_x / [llength $loads]}]
        }
        set x [expr {max($mouth_x0 + 2 * $spine_margin, min($mouth_x1 - 2 * $spine_margin, $x))}]
        insert_buffer -buffer_cell $spine_buffer -load_pins $pins -location [list $x [expr {$mouth_y + $spine_margin}]] \
            -buffer_name spine_mouth_buffer -net_name spine_mouth
        incr buffered
    }
    incr spine_count $buffered
    puts "spine mouth: $crossing nets cross, $buffered buffered"
}

# Repeaters and sizing
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
buffer_at_mouth
legalize

# Timing repair
# Legalizing can move a repaired cell far from where repair put it, so a
# second round works on the legal placement.
foreach round {1 2} {
    estimate_parasitics -placement
    repair_timing -setup -repair_tns 100
    buffer_at_mouth
    legalize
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
    {report_worst_slack -max}
    {report_wns -max}
    {report_tns -max}
    {report_worst_slack -min}
    {report_wns -min}
    {report_checks -path_delay max -scenes ss -group_path_count 20 -format end}
}
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_into $report.timing.rpt "functional mode" {
    {report_worst_slack -max}
    {report_wns -max}
    {report_tns -max}
    {report_worst_slack -min}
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
routing_setup
global_route -verbose -allow_congestion -congestion_iterations $congestion_iterations \
    -congestion_report_file $report.congestion.rpt
save_image -width 2000 -display_option {"Heat Maps/Routing Congestion" true} \
    -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false} $build/reports/place_congestion.png

