# Global route of the decoder top

source flow/lvd/setup.tcl
source flow/lvd/balance.tcl

set ::clock_tree_built 1
open_top -db $build/cts.odb
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Diodes at partition pins
# Where a partition's driver joins an output pin only above the pin's layer,
# the pin's wire inside the partition and the top's wire meet on that layer
# with no diffusion, and neither level's antenna check sees both. Each gate
# on such a net gets a diode beside it, in its fence where it has one. An
# input whose wire inside the partition leaves no room for the top's gets a
# diode beside the pin, which its stated gate area counts on.
set channel [open $::env(LVD_ACS_DIODES)]
set diode_lines [split [string trim [read $channel]] "\n"]
close $channel
set diode_master [[ord::get_db] findMaster $diode_cell]
set partition_diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lvd_acs"} {
        continue
    }
    foreach line $diode_lines {
        lassign $line pin where
        set pin_iterm [$inst findITerm $pin]
        set net [$pin_iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {$where eq "pin"} {
            set sinks [list $pin_iterm]
        } else {
            set sinks [lsearch -all -inline -not -exact [$net getITerms] $pin_iterm]
        }
        foreach iterm $sinks {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set diode [odb::dbInst_create $block $diode_master partition_diode_$partition_diodes]
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            [$diode findITerm DIODE] connect $net
            set group [[$iterm getInst] getGroup]
            if {$group ne "NULL"} {
                $group addInst $diode
            }
            incr partition_diodes
        }
    }
}
puts "grt: $partition_diodes diodes for [llength $diode_lines] partition pins"
if {$partition_diodes > 0} {
    global_connect
    legalize
}

# Layers
routing_setup

set report $build/reports/grt
file delete -force $report.congestion.rpt
global_route -verbose -allow_congestion -congestion_iterations $congestion_iterations \
    -congestion_report_file $report.congestion.rpt
save_image -width 2000 -display_option {"Heat Maps/Routing Congestion" true} \
    -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false} $build/reports/grt_congestion.png

# Antennas
# Without -allow_congestion the reroute after each repair keeps working at the
# overflow left by the global route: in run 13 it ran single-threaded for an
# hour of reroute passes over 3,660 nets after inserting 7,091 diodes.
#
# The repairs use jumpers as well as diodes. A trial with diodes only (run
# 55, on run 55's first-route partition views) put in 14,279, 7,323, 4,699
# and 3,334 diodes in the first repair's first four iterations and still
# stood at 492 violations, where run 53's first repair had put in 7,121
# diodes in its first iteration and stood at 156 after its fifth: one
# diode_2 lifts a net's limit to about 2,770, and the top's long nets need
# more than that.
repair_antennas $diode_cell -iterations 5 -ratio_margin 30 -allow_congestion

# Repair after the antennas
# Run 18 repaired nothing here, and sign-off read 12,239 pins over the slew
# limit at ss, most on long nets with the diodes above, among them 86 SRAM
# inputs, and -4.3 ns of setup on the output path through such nets. Slew
# keeps half its limit in hand for the route's own antenna diodes.
# The repairs estimate wires from placement. With the global route's
# parasitics every inserted repeater reroutes its nets at once, and each
# reroute counts the overflow over the whole die: repair_design had not ended
# after 50 minutes in run 19's first try, and in run 13 repair_timing had not
# ended its first pass over 288 endpoints after 20 minutes.
estimate_parasitics -placement
repair_design -slew_margin 50 -cap_margin 30
repair_timing -setup -hold -setup_margin 0.1 -hold_margin $hold_margin
legalize

# Global route again
# An incremental reroute of the repaired nets left 541 congested cells in run
# 19, against 71 from the full route before the repairs, so every net is
# routed again, and the antenna repair follows.
file delete -force $report.congestion.rpt
global_route -verbose -allow_congestion -congestion_iterations $congestion_iterations \
    -congestion_report_file $report.congestion.rpt

# The second antenna repair was still converging at its fifth iteration in
# run 40 (2,841, 1,469, 776, 468 and 359 diodes), and the route stage's
# antenna check then found 466 nets over a ratio, so it takes up to ten.
#
# Its incremental reroute can stop on an edge whose usage has wrapped below
# zero (run 46: GRT-0229, usage 65535 at u_acs2's pin edge, after 1,404
# diodes). The global route is then done again from the start, which keeps
# the diodes in, and the repair goes on from there.
if {[catch {repair_antennas $diode_cell -iterations 10 -ratio_margin 30 -allow_congestion} message]} {
    puts "grt: antenna repair stopped ($message), routing again"
    file delete -force $report.congestion.rpt
    global_route -verbose -allow_congestion -congestion_iterations $congestion_iterations \
        -congestion_report_file $report.congestion.rpt
    repair_antennas $diode_cell -iterations 10 -ratio_margin 30 -allow_congestion
}

# Clock balance on the global routes
# The clock tree stage balances the top's registers on partition paths
# against the partitions' registers on placement estimates. Routed, both
# sides came out faster, the register tree more so, and flat timing read the
# top's registers 245 ps early at ss (run 42), so the gap is measured again
# on the global routes and the early side gets delay cells.
set balance_parasitics global_routing
set partition_latency [view_latency $::env(LVD_ACS_LIB_SLOW)]
set partition_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lvd_acs"} {
        lappend partition_clocks [$inst findITerm clk]
    }
}
set partners [partition_partners]
proc tree_cell {pattern} {
    set found [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] $pattern]
    if {[llength $found] != 1} {
        error "balance: [llength $found] cells named $pattern"
    }
    return [[ord::get_db_block] findInst [lindex $found 0]]
}
set centre_buffer [tree_cell clk_partitions_buffer*]
set spine_buffer [tree_cell clk_spine_buffer*]
set port_net [[[tree_cell clk_port_buffer*] findITerm X] getNet]
global_route -start_incremental -allow_congestion
set gap [partition_gap]
puts [format "balance: on the global routes, partners %.3f ns, partition pins %.3f ns, view %.3f ns, gap %.3f ns" \
    [partners_arrival ss] [partition_arrival ss] $partition_latency $gap]
if {$gap > 0} {
    lassign [add_delay [get_pins [$centre_buffer getName]/A] [lmap value [pin_point [$centre_buffer findITerm A]] {um $value}] \
        partition_gap] delay_cells gap
} else {
    set roots [root_pins $port_net [$spine_buffer getName]]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $spine_buffer} {
            set root_location [lmap value [pin_point $iterm] {um $value}]
        }
    }
    lassign [add_delay $roots $root_location {expr -[partition_gap]}] delay_cells gap
    set gap [expr {-$gap}]
}
puts [format "balance: %d delay cells on the global routes, gap %.3f ns" $delay_cells $gap]
legalize
global_route -end_incremental -allow_congestion -congestion_report_file $report.congestion.rpt

# Slew after the last antenna round
# The diodes of that round come after repair_design. In run 24's global-route
# database a new repair_design with the same margins still found 336 slew
# violations on placement estimates, on nets with up to 22 diodes such as
# list[299] from u_acs0 (0.66 ns at its pin, 0.15 pF), which sign-off read
# at 1.6 ns and 0.25 pF on the routed top: 785 pins over the limit at ss.
# The repair runs once more, and only the nets that it changed are routed
# again.
#
# Run 27's repair put 35 buf_6 repeaters in a 30 x 18 um patch of the west
# arm below P0's south-edge list pins, and 122 of the route's 165 markers
# lay there. The cells that this repair adds outside the fences are spread
# like the placement stage's repeaters, to half of each bin's row area, so
# that they move only out of bins that they overfill.
estimate_parasitics -placement
global_route -start_incremental -allow_congestion
set existing {}
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}
repair_design -slew_margin 50 -cap_margin 30
set fence_boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend fence_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set added {}
foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set fenced 0
    foreach box $fence_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set fenced 1
            break
        }
    }
    if {!$fenced} {
        lappend added $inst
    }
}
set spread_density 0.5
spread_free_cells $added
legalize
global_route -end_incremental -allow_congestion -congestion_report_file $report.congestion.rpt

# Slew and hold on the global routes
# The repairs above estimate wires from placement. Run 39c's sign-off read
# 77 pins over the 1.0 ns slew limit at ss, on nets that the last repair had
# left at 0.34 to 0.49 ns on those estimates: routed, they came out 2.1 to
# 3.1 times that, and 1.1 to 1.6 times their slew on the global route's
# parasitics (place13048's net to u_acs2's list_lo[266]: 0.487, 1.129 and
# 1.265 ns). Its hold at ff came out at -0.0016 ns (u_bank0's rd_data[6]
# to u_traceback/crossbar[6]), where this stage had left every endpoint at
# 0.05 ns or more on the global routes. Slew and capacitance are therefore repaired once more
# on the global route's parasitics, with a slew margin of 40% for the
# further 1.6 times, and hold with a margin of 0.1 ns; only the nets that
# change are routed again.
#
# The repair's own reroute and legalization change the global routes of the
# nets around what it changed. On run 40's global-routed database, a repair
# at the same margins found 41 nets over its slew target, among them
# partition_out15047 (0.81 ns at spine_mouth_buffer13922, sign-off 1.16 ns)
# and partition_out15523 (0.72 ns, sign-off 1.02 ns), the two nets over the
# limit at sign-off. The repair therefore runs a second pass on the global
# routes that the first one leaves.
set grt_slew_margin 40
set grt_cap_margin 20
set grt_hold_margin 0.1
foreach pass {1 2} {
    estimate_parasitics -global_routing
    global_route -start_incremental -allow_congestion
    repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
    repair_timing -hold -hold_margin $grt_hold_margin
    legalize
    global_route -end_incremental -allow_congestion -congestion_report_file $report.congestion.rpt
}
# Antennas on the final global routes
# The clock balance and the slew passes add cells, legalize and reroute after
# the second antenna repair has judged the routes; the report gives what the
# stage hands to the detailed router.
check_antennas -report_file $report.antenna.rpt
check_placement
global_connect

write_db $build/grt.odb

# Congestion map
save_image -width 2000 -display_option {"Heat Maps/Routing Congestion" true} \
    -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false} $build/reports/grt_congestion.png

# Reports
proc report_into {file title commands} {
    set channel [open $file a]
    puts $channel "== $title"
    close $channel
    foreach command $commands {
        tee -quiet -append -file $file $command
    }
}

estimate_parasitics -global_routing
close [open $report.timing.rpt w]
report_into $report.timing.rpt "flow view, test controls free" {
    {report_worst_slack -max}
    {report_wns -max}
    {report_tns -max}
    {report_worst_slack -min}
    {report_wns -min}
    {report_tns -min}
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
    {report_checks -path_delay max -scenes ss -group_path_count 20 -format end}
    {report_checks -path_delay max -scenes ss -group_path_count 3 -fields {fanout cap slew}}
    {report_checks -path_delay min -scenes ff -group_path_count 10 -format end}
}
close [open $report.area.rpt w]
report_into $report.area.rpt "area" {{report_design_area}}
