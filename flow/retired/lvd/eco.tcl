# Decoder top ECO on the routed layout, read from its DEF: a trial stage
# (make lvd-eco), outside the sign-off chain, since its route does not yet
# converge (run 36, see the marker rounds below)
#
# The route stage's DEF is read, as in the partition's ECO, so that the
# detailed router takes up every wire that the ECO leaves alone and routes
# only the nets that it changes (flow/common/eco_detail_route.tcl). The ECO
# reads the partition's final views, which may differ from those that the
# earlier stages were built on by the partition's own ECO.
#
# Edits, each from run 33's sign-off:
# - a buffer beside every SRAM output near its capacitance limit (u_bank6's
#   dout1[1] at 30.11 fF for 27.56);
# - a tie cell beside each partition's part_index pin, in place of the two
#   tie nets that ran from one tie cell each to pins of several partitions
#   (antenna ratio 7,235 against 2,774 on met3);
# - a repeater halfway down the clock net that runs 440 um from its driver to
#   two leaf buffers (221.93 ps of clock slew at tt against 150 ps);
# - hold repair on the extracted wires.
# Run 36's first try, on parasitics that missed most of the top's nets (see
# read_spef_flat below), also put a buf_8 beside each of 61 partition
# outputs whose list net was over 0.9 ns at ss, resized 31 cells by design
# repair, and inserted 61 hold buffers: 162 new or resized cells, 1,354 cells free
# to move, 371 nets routed again, and the router stood at 8,269 markers
# after its first iteration and 8,247 after its fifteenth (2,525 met1 and
# 3,162 met2 shorts among them). Those edits, and the antenna rounds after
# them, are left out until the router's read-back of a changed top is
# understood; the slew and antenna misses stay open.

source flow/lvd/setup.tcl
source flow/common/open.tcl
source flow/common/eco_route.tcl
source flow/common/route_clean.tcl
source flow/common/eco_detail_route.tcl
source flow/common/rename_cells.tcl

# The routed layout, with the partition's final views
set_thread_count $::env(NUM_CORES)
define_corners ss ff
read_liberty -corner ss $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner ff $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner ss $::env(LVD_SRAM_LIB)
read_liberty -corner ff $::env(LVD_SRAM_LIB)
read_liberty -corner ss $::env(LVD_ECO_ACS_LIB_SLOW)
read_liberty -corner ff $::env(LVD_ECO_ACS_LIB_FAST)
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(LVD_SRAM_LEF)
read_lef $::env(LVD_ECO_ACS_LEF)
read_def $build/6_final.def
foreach pattern $::dont_use_cells {
    set_dont_use [get_lib_cells */$pattern]
}
source $platform_dir/setRC.tcl
set_wire_rc -signal -layers {met3 met4}
routing_setup
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Supplies, as the power grid stage connects them; a DEF carries no rules
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VDD -pin_pattern {^VDD$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
add_global_connection -net VSS -pin_pattern {^VSS$}
global_connect

# The route stage's wires, extracted in a session of their own
# (flow/common/eco_extract.tcl, which renames the same cells first), and the
# constraints read after them, as sign-off reads them: the port budgets'
# reference register is chosen on the clock arrivals when the SDC is read.
#
# A layout read from a DEF is flat, and the top's cell and net names carry
# the hierarchy's slashes, as u_front_end/u_symbol_fifo/_0816_ does. The
# SPEF reader splits such names at the SPEF's divider, finds no cell or net
# of that path, and leaves the net without its wires (STA-1650 on most of
# the top's nets in an early try of run 36, among them u_bank6's dout1[1]
# net). The SPEF is therefore read from a copy that declares another
# divider, with the timer's own divider set to it while it reads, so that
# every name is read whole (the timer's divider alone still split them).
proc read_spef_flat {corner spef} {
    set channel [open $spef]
    set text [read $channel]
    close $channel
    if {![regsub -line {^\*DIVIDER /$} $text {*DIVIDER |} text]} {
        error "eco: $spef declares no / divider"
    }
    set channel [open $spef.flat w]
    puts -nonewline $channel $text
    close $channel
    sta::set_path_divider |
    tee -quiet -variable spef_log [list read_spef -corner $corner $spef.flat]
    sta::set_path_divider /
    set missing [regexp -all {STA-1650} $spef_log]
    if {$missing > 0} {
        error "eco: $missing names of $spef not found"
    }
    file delete $spef.flat
}
puts "eco: [rename_clashing_cells] cells renamed"
read_spef_flat ss $build/eco_in_ss.spef
read_spef_flat ff $build/eco_in_ff.spef
set ::clock_tree_built 1
read_sdc constraints/lvd.func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
report_to $build/reports/eco_before.rpt {
    {report_wns -max}
    {report_wns -min}
    {report_checks -path_delay min -scenes ff -group_path_count 5 -format end}
    {report_check_types -max_slew -max_capacitance -violators}
}

# The edits; the global route that gives the changed nets their guides
# follows them (eco_detail_route)
remove_fillers
set snapshot [eco_snapshot]

# SRAM outputs near their capacitance limit
# u_bank6's dout1[1] net read 30.11 fF at ss against the SRAM view's
# 27.56 fF (run 33). An SRAM output whose net carries more than 90% of the
# pin's limit gets a buf_2 beside it, which drives the net instead.
proc buffer_at_driver {driver cell name} {
    set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    lassign [$driver getAvgXY] - x y
    insert_buffer -load_pins $loads -buffer_cell $cell \
        -location [list [um $x] [um $y]] -buffer_name $name -net_name ${name}_net
}
set channel [open $::env(LVD_SRAM_LIB)]
set sram_lib [read $channel]
close $channel
set sram_cap_limits [lsort -real -unique [lmap {- value} [regexp -all -inline {max_capacitance\s*:\s*([0-9.eE+-]+)} $sram_lib] {set value}]]
if {[llength $sram_cap_limits] != 1} {
    error "eco: the SRAM view gives capacitance limits {$sram_cap_limits}, one expected"
}
set sram_cap_limit [lindex $sram_cap_limits 0]
# The timer takes the tighter of the design's and the pin's limit, so a
# design limit at 90% of the SRAM's lists the SRAM outputs near theirs; the
# design limit is then put back above every pin's.
set_max_capacitance [expr {0.9 * $sram_cap_limit}] [current_design]
tee -quiet -variable cap_report {report_check_types -max_capacitance -violators -scenes ss}
set_max_capacitance 10.0 [current_design]
set sram_buffers 0
foreach {- pin} [regexp -all -line -inline {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $cap_report] {
    set term [$block findITerm $pin]
    if {$term eq "NULL" || [[[$term getInst] getMaster] getName] ne $::env(LVD_SRAM) || ![$term isOutputSignal]} {
        continue
    }
    buffer_at_driver $term sky130_fd_sc_hd__buf_2 eco_cap_$sram_buffers
    incr sram_buffers
}
puts "eco: $sram_buffers SRAM outputs buffered for capacitance (limit $sram_cap_limit pF)"

# Tie cells
# Each part_index pin gets a tie cell of its own, placed at the pin and
# legalized beside it; the two shared tie cells and their diodes go.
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
            error "eco: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a tie cell"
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
        if {[[$inst getMaster] getName] in {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__diode_2}} {
            odb::dbInst_destroy $inst
        } else {
            error "eco: shared tie net [$net getName] still reaches [$inst getName]"
        }
    }
    odb::dbNet_destroy $net
}
puts "eco: $ties tie cells at the partition pins, [dict size $shared] shared tie cells removed"

# Clock repeater
# net14015 runs from wire14019 (buf_12, beside u_bank4 at 1,115 x 537 um) to
# clkbuf_leaf_3 and one register beside it and 440 um south to
# clkbuf_leaf_193 and clkbuf_leaf_194 (at y 94 um): 0.197 pF, of which
# 0.171 pF wire, and 221.93 ps at its pins at tt (run 33). A clkbuf_16
# halfway down the run drives the two far leaf buffers, so that each half
# carries about half the wire.
set clock_net [$block findNet net14015]
if {$clock_net eq "NULL"} {
    error "eco: clock net net14015 is not in the design"
}
set far_pins {}
set far_x 0.0
foreach name {clkbuf_leaf_193_clk clkbuf_leaf_194_clk} {
    set iterm [[$block findInst $name] findITerm A]
    if {[$iterm getNet] ne $clock_net} {
        error "eco: $name/A is not on net14015"
    }
    lappend far_pins "$name/A"
    lassign [$iterm getAvgXY] - x y
    set far_x [expr {$far_x + [um $x] / 2.0}]
    set far_y [um $y]
}
lassign [[[$block findInst wire14019] findITerm X] getAvgXY] - x y
set mid_y [expr {($far_y + [um $y]) / 2.0}]
insert_buffer -net net14015 -load_pins $far_pins -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
    -location [list $far_x $mid_y] -buffer_name eco_clock_split -net_name eco_clock_split_net
puts "eco: clock repeater at [format %.1f $far_x] x [format %.1f $mid_y] um"

# Hold
repair_timing -hold -hold_margin $hold_margin

# Placement of the new cells, and the nets to route again
eco_legalize $snapshot 10.0
set destroyed 0
foreach net [dict values [eco_changed_nets $snapshot]] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: $destroyed wires destroyed"
set route_iterations 20
eco_detail_route $build/reports/eco.drc.rpt $route_iterations

# Marker rounds on the marked nets alone
# The router keeps the wires of every net without guides, so a new net that
# meets an old one can only go round it. Run 36's second try ended its
# route at 113 markers (82 shorts), between the new nets (the tie nets, the
# clock net that the repeater splits, the SRAM output's buffer) and old
# ones beside them; with every net on the cells within 3 um of a marker,
# the marker round would have taken 1,400 nets, and eco_detail_route takes
# none past 200. Here the nets named in the markers lose their wires and
# are routed again with the rest, in up to three rounds. In run 36's third
# try the first two rounds took 38 nets each and came back to the same 113
# markers, and the third was stopped: among them the split clock net on a
# VSS strap on met5, and shorts on met2 along wires that the router kept.
proc marker_source_nets {report} {
    set block [ord::get_db_block]
    set nets {}
    set channel [open $report]
    set text [read $channel]
    close $channel
    foreach {- names} [regexp -all -inline {srcs: ([^\n]*)} $text] {
        foreach source $names {
            if {[regsub {^net:} $source {} name]} {
                set net [$block findNet $name]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                    dict set nets $name $net
                }
            }
        }
    }
    return $nets
}
for {set round 1} {$round <= 3} {incr round} {
    set nets [marker_source_nets $build/reports/eco.drc.rpt]
    if {[dict size $nets] == 0} {
        break
    }
    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: marker round $round on [dict size $nets] nets"
    eco_route_once $build/reports/eco.drc.rpt $route_iterations
}
set open [unwired_nets]
if {[llength $open] > 0} {
    error "eco: [llength $open] nets left without a wire"
}

# Antennas, reported; no repair round (see the head of this file)
check_antennas -report_file $build/reports/eco.antenna.rpt

# Fill
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement

write_db $build/7_eco.odb
write_def $build/7_eco.def
write_verilog $build/7_eco.v

# Reports with extracted wires
foreach {rc corner} {max ss min ff} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
    write_spef $build/7_eco_$corner.spef
    read_spef_flat $corner $build/7_eco_$corner.spef
}
report_to $build/reports/eco.timing.rpt {
    {report_wns -max}
    {report_tns -max}
    {report_wns -min}
    {report_tns -min}
    {report_checks -path_delay max -scenes ss -group_path_count 10 -format end}
    {report_checks -path_delay min -scenes ff -group_path_count 10 -format end}
    {report_check_types -max_slew -max_capacitance -violators}
}
