# Clock tree of the decoder top

source flow/lvd/setup.tcl
source flow/lvd/balance.tcl
set balance_parasitics placement

open_top -db $build/place.odb
set block [ord::get_db_block]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Partition insertion delay
# The partition's view gives its own tree as the clock pin's
# max_clock_tree_path. A view written before the partition's tree was built
# gives the delay of one unbuffered net of more than a thousand pins instead,
# several ns, and arcs without any tree. We then count the partitions as
# ideal, as their arcs do.
set view_latency [view_latency $::env(LVD_ACS_LIB_SLOW)]
set partition_latency $view_latency
if {$view_latency > $partition_latency_max} {
    puts "WARNING: the partition view's clock tree path of $view_latency ns is no built tree; the partitions count as ideal"
    set partition_latency 0.0
}

# Macro clock pins
# The tree builder puts banks and partitions on a macro tree of their own,
# which clocks the banks well before the registers next to them. Their pins
# leave the clock net for the build and join the finished tree afterwards.
set clock_net [[$block findBTerm clk] getNet]
set bank_clocks {}
set partition_clocks {}
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[$master getName] eq "lvd_acs"} {
        lappend partition_clocks $iterm
    } else {
        lappend bank_clocks $iterm
    }
}
foreach iterm [concat $bank_clocks $partition_clocks] {
    $iterm disconnect
}

# Register tree
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -obstruction_aware -apply_ndr none
set_propagated_clock [all_clocks]

# Long clock wires
# The builder's upper levels can span an arm: in run 31 clkbuf_4_10__f_clk
# drove 13 leaf buffers over a 990 x 479 um net in the south arm, whose
# inputs read 1.03 to 1.06 ns of slew at ss, and four registers behind one of
# them 170.67 ps at tt against the 150 ps clock slew limit. repair_clock_nets
# puts repeaters on the register tree's wires longer than clock_wire_length;
# the banks and the partition branch join afterwards and are balanced below.
# Left to itself it takes the resizer's limit for the clock buffer, 7,631 um,
# and repairs nothing. At 300 um in place of 600 (run 39) it put 53
# repeaters on 17 nets in place of 19 on 10, the output logic's leaf in the
# south arm came out 0.53 ns after the mean of the top's port registers at
# ss, against 0.5 ns, and the clock slew miss of runs 33 and 37 stayed, since
# it was a register left on an upper level (see below).
set clock_wire_length 600
estimate_parasitics -placement
repair_clock_nets -max_wire_length $clock_wire_length

# Banks on the register tree
# Each SRAM clock pin joins the leaf net of the bank register nearest to it,
# so that the bank is clocked with its own registers.

foreach iterm $bank_clocks {
    set bank [lindex [split [[$iterm getInst] getName] /] 0]
    lassign [pin_point $iterm] x y
    set best_net NULL
    set best_distance inf
    foreach flop [$block getInsts] {
        if {![string match $bank/* [$flop getName]] || ![[$flop getMaster] isSequential]} {
            continue
        }
        set clock_pin [$flop findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        lassign [pin_point $clock_pin] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best_net [$clock_pin getNet]
        }
    }
    $iterm connect $best_net
}

# Registers on upper tree levels
# The tree builder can leave a register among the inputs of an upper level's
# leaf buffers: one clock pin in run 22 and five in run 24, about 700 um from
# their driver, read 558.9 and 354.64 ps of slew at tt against 150 ps. Such a
# register joins the leaf net whose driver is nearest to it. The builder
# names clk's leaf nets clknet_leaf_N_clk and its upper levels clknet_..._clk.
# The ring's shallow tree has no level of its own for the leaves (its nets
# are clknet_..._ring_clk) and is left alone.
#
# The repeaters of repair_clock_nets split upper-level nets and give the
# pieces names of their own: in runs 33 to 39 a register stayed on such a
# piece, net14015 in run 33 and net15989 in run 39, which also fed leaf
# buffers and ran 440 um south to a repeater, and its clock pin read 221.93
# and 280.93 ps at tt, the only clock slew misses of those runs. A net
# that feeds one of clk's tree buffers is therefore an upper level too,
# whatever its name.
proc clk_tree_net {net} {
    if {[string match *_ring_clk [$net getName]]} {
        return 0
    }
    if {[string match clknet_*_clk [$net getName]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && [string match clkbuf_*_clk $name] && ![string match *_ring_clk $name]} {
            return 1
        }
    }
    return 0
}

set leaves {}
foreach net [$block getNets] {
    if {[clk_tree_net $net] && [string match clknet_leaf_* [$net getName]]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend leaves [list $net {*}[pin_point $iterm]]
            }
        }
    }
}
set strays 0
foreach net [$block getNets] {
    if {![clk_tree_net $net] || [string match clknet_leaf_* [$net getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isSequential]} {
            continue
        }
        lassign [pin_point $iterm] x y
        set best NULL
        set best_distance inf
        foreach leaf $leaves {
            lassign $leaf leaf_net lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$distance < $best_distance} {
                set best $leaf_net
                set best_distance $distance
            }
        }
        $iterm disconnect
        $iterm connect $best
        puts [format "stray register: %s from %s to %s, %.0f um from its driver" [[$iterm getInst] getName] \
            [$net getName] [$best getName] [um $best_distance]]
        incr strays
    }
}
puts "stray registers: $strays moved to leaf nets"

# Partition branch
# The partitions' clock pins meet at the spine centre. One buffer there
# drives all four, and one at the spine's mouth brings the clock up the arm
# from the port.
proc centre_of {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [pin_point $iterm] px py
        set x [expr {$x + [um $px] / [llength $iterms]}]
        set y [expr {$y + [um $py] / [llength $iterms]}]
    }
    return [list $x $y]
}

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lvd_acs"} {
        set box [$inst getBBox]
        lappend partitions [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]]]
    }
}
set southern [lsort -real -index 0 [lrange [lsort -real -index 1 $partitions] 0 1]]
set mouth [list [expr {([lindex $southern 0 2] + [lindex $southern 1 0]) / 2}] [expr {[lindex $southern 0 1] + 10}]]

foreach iterm $partition_clocks {
    $iterm connect $clock_net
}
estimate_parasitics -placement
set partition_pins [lmap iterm $partition_clocks {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
set centre_buffer [insert_buffer -buffer_cell $clock_root_buffer -load_pins $partition_pins \
    -location [centre_of $partition_clocks] -buffer_name clk_partitions_buffer -net_name clk_partitions]
# Each partition pin then gets a leg of its own: a buffer beside the centre
# buffer drives one pin over a two-pin net, so that the four legs have the
# same length and none shares a trunk. In run 24 the centre buffer drove the
# four pins over one net, whose tree brought u_acs2's pin 142 to 188 ps
# before the other three at ss (sign-off), against a limit of 100 ps.
set leg 0
foreach iterm $partition_clocks {
    lassign [centre_of $partition_clocks] cx cy
    lassign [pin_point $iterm] px py
    set lx [expr {$cx + ([um $px] > $cx ? 8.0 : -8.0)}]
    set ly [expr {$cy + ([um $py] > $cy ? 8.0 : -8.0)}]
    insert_buffer -buffer_cell $clock_root_buffer \
        -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
        -location [list $lx $ly] -buffer_name clk_partition_leg$leg -net_name clk_partition_leg$leg
    incr leg
}
set branch_input [get_pins [get_full_name $centre_buffer]/A]
set spine_clock_buffer [get_full_name [insert_buffer -buffer_cell $clock_root_buffer -load_pins $branch_input \
    -location $mouth -buffer_name clk_spine_buffer -net_name clk_spine]]
set centre [centre_of $partition_clocks]

# Balance
# The partitions' registers sit the view's insertion delay behind their pins,
# so we add delay to whichever side is early: ahead of the partition branch's
# centre buffer, or ahead of the register tree's root. A delay cell stays
# where it brings the two closer without passing over, and smaller cells
# follow.
set partners [partition_partners]
puts "balance: [llength $partners] registers on partition paths"
set register_roots [root_pins $clock_net $spine_clock_buffer]
foreach iterm [$clock_net getITerms] {
    if {[[$iterm getInst] getName] ne $spine_clock_buffer} {
        set root_location [lmap value [pin_point $iterm] {um $value}]
    }
}
set gap [partition_gap]
puts [format "balance: registers %.3f ns, on partition paths %.3f ns, partition pins %.3f ns, gap %.3f ns" \
    [mean_clock_arrival clk ss] [partners_arrival ss] [partition_arrival ss] $gap]
if {$gap > 0} {
    lassign [add_delay $branch_input $centre partition_gap] delay_cells gap
} else {
    lassign [add_delay $register_roots $root_location {expr -[partition_gap]}] delay_cells gap
    set gap [expr {-$gap}]
}
puts [format "balance: partition view %.3f ns, taken as %.3f ns, %d delay cells, gap %.3f ns" \
    $view_latency $partition_latency $delay_cells $gap]

# Ring clock
# The test controls take budgets against both clocks, and the register tree
# of clk is much the deeper. The ring's tree is delayed to clk's mean arrival,
# so that the controls' two references agree and their hold into either
# domain needs no repair.
proc ring_gap {} {
    estimate_parasitics -placement
    return [expr {[mean_clock_arrival clk ss] - [mean_clock_arrival ring_clk ss]}]
}

set ring_net [[$block findBTerm ring_clk] getNet]
set ring_location [lmap value [pin_point [lindex [$ring_net getITerms] 0]] {um $value}]
lassign [add_delay [root_pins $ring_net ""] $ring_location ring_gap] ring_delay_cells ring_gap
puts [format "balance: ring_clk, %d delay cells, gap %.3f ns" $ring_delay_cells $ring_gap]

# Clock ports
# The clk port sits at the notch, 600 to 800 um from the register tree's
# delay cells and the spine's buffer. In run 22 its net carried 36 antenna
# diodes, 518 fF at the port against its 353 fF limit and 2.2 ns of slew at
# ss. A root buffer beside each clock port takes over all of the port's
# loads, so that the port's own net is a few um long; both sides of the
# balance gain the same delay.
foreach port {clk ring_clk} {
    set bterm [$block findBTerm $port]
    lassign [pin_centre [lindex [$bterm getBPins] 0]] x y
    insert_buffer -buffer_cell $clock_root_buffer -load_pins [root_pins [$bterm getNet] ""] \
        -location [list [um $x] [um $y]] -buffer_name ${port}_port_buffer -net_name ${port}_port
}
legalize

# Timing repair
# The budgets count from the mean clock arrival, so the constraints are read
# again on the built tree before repair.
set ::clock_tree_built 1
read_sdc constraints/lvd.func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
legalize
check_placement
global_connect

write_db $build/cts.odb

# Reports
proc report_into {file title commands} {
    set channel [open $file a]
    puts $channel "== $title"
    close $channel
    foreach command $commands {
        tee -quiet -append -file $file $command
    }
}

estimate_parasitics -placement
set report $build/reports/cts
set clock_report [open $report.clock.rpt w]
puts $clock_report [format "partition view clock tree path %.3f ns, balanced to %.3f ns, %d delay cells, gap %.3f ns at ss" \
    $view_latency $partition_latency $delay_cells $gap]
puts $clock_report [format "ring_clk delayed by %d delay cells to clk's mean arrival, gap %.3f ns at ss" \
    $ring_delay_cells $ring_gap]
foreach corner {ss ff} {
    puts $clock_report [format "\n%s: mean register arrival clk %.3f ns, ring_clk %.3f ns" $corner \
        [mean_clock_arrival clk $corner] [mean_clock_arrival ring_clk $corner]]
    puts $clock_report [format "  %d registers on partition paths, mean %.3f ns" [llength $partners] [partners_arrival $corner]]
    foreach iterm [concat $partition_clocks $bank_clocks] {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        puts $clock_report [format "  %-32s %.3f ns" $name [arrival $name $corner]]
    }
}
close $clock_report
report_into $report.clock.rpt "skew" {
    {report_clock_skew -setup}
    {report_clock_skew -hold}
}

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
