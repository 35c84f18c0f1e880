# Link one level's final netlist in OpenROAD on the hand-off views below it

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(HANDOFF_MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_LEVEL)

set block [ord::get_db_block]
puts "$::env(HANDOFF_LEVEL): [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { dict incr counts [$master getName] }
}
dict for {name count} $counts {
    puts "  $count instances of $name"
}

puts "handoff: done"
