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

# Tie cells at the partition pins
# Synthesis ties each constant to one cell, so the four partitions'
# part_index pins shared two tie nets that ran between partitions: on run
# 33's route the one to u_acs2's part_index[0] stood at an antenna ratio of
# 7,235 on met3, against 2,774. Each part_index pin gets a tie cell of its
# own at the pin, which legalization puts beside it; the shared tie cells go.
proc tie_partition_pins {} {
    global block
    set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
    set ties 0
    set shared {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "lvd_acs"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![string match {part_index*} [[$iterm getMTerm] getName]]} {
                continue
            }
            set net [$iterm getNet]
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver $other
                }
            }
            if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
                error "place: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a tie cell"
            }
            dict set shared [[$driver getInst] getName] $net
            set port [[$driver getMTerm] getName]
            set name "tie_[$inst getName]_[regsub -all {[^A-Za-z0-9]} [[$iterm getMTerm] getName] _]"
            set tie [odb::dbInst_create $block $tie_master $name]
            set tie_net [odb::dbNet_create $block "${name}_net"]
            [$tie findITerm $port] connect $tie_net
            $iterm disconnect
            $iterm connect $tie_net
            lassign [$iterm getAvgXY] - x y
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            incr ties
        }
    }
    dict for {name net} $shared {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
                odb::dbInst_destroy $inst
            } else {
                error "place: shared tie net [$net getName] still reaches [$inst getName]"
            }
        }
        odb::dbNet_destroy $net
    }
    puts "place: $ties tie cells at the partition pins, [dict size $shared] shared tie cells removed"
}
tie_partition_pins
global_connect

# SRAM outputs with far loads
# The SRAM's view limits each output to 27.56 fF. Run 33's u_bank6 dout1[1]
# drove one load 146 um away, which repair had left alone on placement
# estimates, and its route carried 27.8 fF of wire: 30.11 fF at ss. An SRAM
# output with a load farther than sram_buffer_distance from the pin gets a
# buffer at the pin, which drives the net instead.
set sram_buffer_distance 60.0
set sram_buffer_cell sky130_fd_sc_hd__buf_4
proc buffer_sram_outputs {} {
    global block sram_buffer_distance sram_buffer_cell
    set buffered 0
    foreach inst [$block getInsts] {
        if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            lassign [$iterm getAvgXY] - x0 y0
            set far 0.0
            set loads {}
            foreach other [[$iterm getNet] getITerms] {
                if {$other eq $iterm} {
                    continue
                }
                lassign [$other getAvgXY] - x y
                set far [expr {max($far, [um [expr {abs($x - $x0) + abs($y - $y0)}]])}]
                lappend loads [get_pins "[[$other getInst] getName]/[[$other getMTerm] getName]"]
            }
            if {$far <= $sram_buffer_distance || [llength [[$iterm getNet] getBTerms]] > 0} {
                continue
            }
            insert_buffer -buffer_cell $sram_buffer_cell -load_pins $loads -location [list [um $x0] [um $y0]] \
                -buffer_name sram_out_buffer -net_name sram_out
            incr buffered
        }
    }
    puts "place: $buffered SRAM outputs buffered at the pin"
}
buffer_sram_outputs

# SRAM inputs with far drivers
# An SRAM input states a gate area of 0.06 um2, so a met3 wire of about
# 15 um into it breaks the antenna rule unless the driver's diffusion joins
# it on that layer. Run 42's route left 12 SRAM inputs over a ratio, worst
# u_bank3's addr1[6] at 7,785 against 400 on met3, from a repeater far from
# the pin. An input whose driver lies farther than sram_buffer_distance from
# the pin gets a buffer at the pin, which drives it over a short wire.
proc buffer_sram_inputs {} {
    global block sram_buffer_distance sram_buffer_cell
    set buffered 0
    foreach inst [$block getInsts] {
        if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
                continue
            }
            if {[string match clk* [[$iterm getMTerm] getName]]} {
                continue
            }
            set driver NULL
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set driver $other
                }
            }
            if {$driver eq "NULL"} {
                continue
            }
            lassign [$iterm getAvgXY] - x0 y0
            lassign [$driver getAvgXY] - x y
            if {[um [expr {abs($x - $x0) + abs($y - $y0)}]] <= $sram_buffer_distance} {
                continue
            }
            insert_buffer -buffer_cell $sram_buffer_cell \
                -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
                -location [list [um $x0] [um $y0]] -buffer_name sram_in_buffer -net_name sram_in
            incr buffered
        }
    }
    puts "place: $buffered SRAM inputs buffered at the pin"
}
buffer_sram_inputs

# Repeaters and sizing
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
buffer_at_mouth
legalize

# Partition outputs
# Run 37's sign-off read 112 pins over the 1.0 ns slew limit at ss, on nets
# that a partition's list output drives: u_acs0's list_out[256] ran to its
# own list_lo[256] pin and to a repeater 390 um south, and its route came to
# 1,207 um and 0.270 pF, 1.23 ns at the output and 1.29 ns at the far pins.
# Repair after the antenna rounds had left it at 0.496 ns on placement
# estimates, under its 50% margin, as it had 690 other partition outputs
# between 0.4 and 0.5 ns; routed wires on these nets came out about twice
# their estimates, and the partition's output cannot be sized. Every
# partition output whose estimated slew here is over partition_output_slew
# gets a buffer at the pin, which drives the net instead.
set partition_output_slew 0.3
set partition_output_buffer sky130_fd_sc_hd__buf_6
proc buffer_partition_outputs {} {
    global block partition_output_slew partition_output_buffer
    estimate_parasitics -placement
    set selected {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "lvd_acs"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getBTerms]] > 0} {
                continue
            }
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $partition_output_slew} {
                lappend selected $iterm
            }
        }
    }
    foreach iterm $selected {
        set loads {}
        foreach other [[$iterm getNet] getITerms] {
            if {$other ne $iterm} {
                lappend loads [get_pins "[[$other getInst] getName]/[[$other getMTerm] getName]"]
            }
        }
        lassign [$iterm getAvgXY] - x y
        insert_buffer -buffer_cell $partition_output_buffer -load_pins $loads -location [list [um $x] [um $y]] \
            -buffer_name partition_out_buffer -net_name partition_out
    }
    puts "place: [llength $selected] partition outputs over $partition_output_slew ns buffered at the pin"
}
buffer_partition_outputs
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

