# lvd_acs placement: repair and detailed placement

source flow/common/open.tcl
source flow/common/fanout_tree.tcl
source flow/lvd_acs/settings.tcl
set build $::env(BUILD_DIR)

open_design -db $build/global_place.odb -sdc constraints/lvd_acs.func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_touch [lmap inst [instances_of sky130_fd_sc_hd__sdlclkp_*] {get_cells [$inst getName]}]

# Edge keep-outs
# The legalizer takes the partial blockages of the pin edges for full ones
# and would reject the taps under them, so they go once the cells are spread.
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# Reset and scan enable chains
# Global placement strings the 1,800 loads of each on one chain of buffers,
# which missed recovery by 0.7 ns. We take the chains out and build trees by
# location once the ports have their buffers.
foreach port {rst_n scan_en} {
    set chain [buffers_below [[$block findBTerm $port] getNet]]
    if {[llength $chain]} {
        remove_buffers {*}[lmap inst $chain {get_cells [$inst getName]}]
    }
}

# Port buffers
# buffer_ports leaves out inputs under case analysis and nets into cells that
# must not be touched, so scan_en and step_start get their buffers by hand, at
# the core edge above their pins.
buffer_ports -inputs -buffer_cell sky130_fd_sc_hd__buf_2
buffer_ports -outputs -buffer_cell sky130_fd_sc_hd__buf_4
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
foreach port {scan_en step_start} {
    set pin [[$block findBTerm $port] getBBox]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $port -buffer_name ${port}_buffer -net_name ${port}_buffered \
        -location [list [expr {[$pin xCenter] / double($dbu)}] [expr {$core_bottom + 2.0}]]
}

# List input buffers
# Each list input bit runs straight into its candidate register from a minimum
# input delay of 0, so about 650 of them missed hold at ff by up to 0.1 ns
# after the clock tree with buf_2 at the pins. The smallest buffer there is
# slower at ff, which leaves about 250 for hold repair, and takes the least of
# the edge rows. A delay cell at the pin filled those rows, and one inside the
# core left the long wire from the pin without a driver, which broke the
# antenna rule on 740 nets.
foreach port [get_ports {list_lo[*] list_hi[*]}] {
    set buffer [[lindex [[[$block findBTerm [get_name $port]] getNet] getITerms] 0] getInst]
    replace_cell [get_cells [$buffer getName]] $list_input_buffer
}

# Reset and scan enable trees
# Leaf buffers serve tiles of an 8 x 8 grid, and four buffers serve the leaves.
foreach port {rst_n scan_en} {
    set port_buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    set net [[[$port_buffer findITerm X] getNet] getName]
    buffer_by_tiles $net sky130_fd_sc_hd__buf_4 8
    buffer_by_tiles $net sky130_fd_sc_hd__buf_8 2
}

# Repair
# Long nets get repeaters here, before the router sees them. The list input
# nets run up to 500 um from their pins, and routed unbuffered they took the
# route's antenna diodes and detours and missed the slew limit (run 35c).
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup

# Supplies of the new buffers
global_connect

# Detailed placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters [lmap m $padded_masters {string cat sky130_fd_sc_hd__ $m}] -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
report_to $build/place_area.rpt {report_design_area}
report_to $build/place_timing.rpt {
    {report_worst_slack -max}
    {report_tns -max}
    {report_worst_slack -min}
    {report_tns -min}
    {report_worst_paths ss 10}
    {report_checks -path_delay max -scenes ss -fields {fanout cap slew}}
    {report_checks -path_delay min -scenes ff}
}
write_db $build/place.odb

# Congestion
# We route globally only to measure, after the database is written, with the
# platform's adjustment of 0.2 on every layer.
set_global_routing_layer_adjustment met1-met4 0.2
tee -variable route_log [list global_route -allow_congestion -verbose \
    -congestion_report_file $build/place_congestion_regions.rpt]
regexp {Final congestion report:.*?\n\n} $route_log table
set congestion [open $build/place_congestion.rpt w]
puts -nonewline $congestion $table
close $congestion
