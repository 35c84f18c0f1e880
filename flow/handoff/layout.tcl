# Abstract and netlists of one level from its final database

read_db $::env(HANDOFF_DB)

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# Fill, tap and decap cells have no signal pin and are left out of both
# netlists, as in the netlists that the sign-off run judged.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $physical [$master getName]] >= 0} continue
    set signals 0
    foreach pin [$master getMTerms] {
        if {[$pin getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
}
puts "left out of the netlists: [lsort $physical]"

write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_PG_NETLIST)

puts "handoff: done"
