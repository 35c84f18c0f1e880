# lvd_acs global placement and scan stitching

source flow/common/open.tcl
source flow/common/scan_chain.tcl
source flow/lvd_acs/settings.tcl
set build $::env(BUILD_DIR)

open_design -db $build/pdn.odb -sdc constraints/lvd_acs.func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock gates stay as the RTL instantiates them
set_dont_touch [lmap inst [instances_of sky130_fd_sc_hd__sdlclkp_*] {get_cells [$inst getName]}]

# Global placement
# The routability mode inflated the cells by a quarter and raised the target
# density, and global routing then overflowed seven times as much, so we place
# for timing and wire length alone.
global_placement -timing_driven -density $place_density

# Scan chains
# Chains are cut from one serpentine over the core, the second ending near
# the scan pins at the south-east corner.
set flops [order_by_location [scan_flops] $scan_stripe_height]
set length [expr {int(ceil([llength $flops] / double($scan_chains)))}]
if {$length > $scan_max_length} {
    error "scan chains of $length flops exceed $scan_max_length"
}
set chain_report [open $build/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    stitch_chain $members "scan_in\[$chain\]" "scan_out\[$chain\]"
    puts $chain_report "chain $chain: [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
close $chain_report

# Supplies of the cells that placement added
global_connect

# Reports
estimate_parasitics -placement
report_to $build/global_place_timing.rpt {
    {report_worst_slack -max}
    {report_tns -max}
    {report_worst_paths ss 5}
}
write_db $build/global_place.odb
