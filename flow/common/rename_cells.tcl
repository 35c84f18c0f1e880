# Cells that share a net's name
#
# The resizer's fan-out trees can name a buffer and a net alike, which Yosys
# and Icarus refuse in a netlist and which makes SPEF nodes ambiguous: reading
# the partition's route stage SPEF (run 17), the timer took the nodes of such
# nets for pins of the buffers (STA-1652) and left the nets without their
# wires. On the rst_n tree to the merge and add clock gates it read 40 and
# 100 fF where sign-off read 219 and 144 fF, and +0.59 ns on the gates'
# enables where sign-off read -0.101 ns (run 20). Such cells get a suffix.
proc rename_clashing_cells {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach inst [$block getInsts] {
        if {[$block findNet [$inst getName]] ne "NULL"} {
            $inst rename "[$inst getName]_cell"
            incr renamed
        }
    }
    return $renamed
}
