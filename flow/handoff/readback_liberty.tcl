# Read back one level's timing models in OpenSTA against its final netlist

source flow/handoff/ports.tcl
set level $::env(HANDOFF_LEVEL)

sta::set_thread_count 2
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level

set netlist_ports {}
foreach port [get_ports *] {
    dict set netlist_ports [get_full_name $port] [get_property $port direction]
}

# The models state the supply pins as inputs, which the netlist without
# supplies leaves out.
set corners {ss tt ff}
foreach corner $corners {
    read_liberty [string map [list CORNER $corner] $::env(HANDOFF_LIB)]
}
foreach corner $corners {
    set lib_ports [liberty_ports [get_lib_cells ${level}_$corner/$level]]
    set names [lsort [lmap name [dict keys $lib_ports] { if {$name in {VDD VSS}} continue; set name }]]
    if {$names ne [lsort [dict keys $netlist_ports]]} {
        error "${level}_$corner: pins differ from the netlist's ports: [differences $names [dict keys $netlist_ports]]"
    }
    foreach name $names {
        if {[dict get $lib_ports $name] ne [dict get $netlist_ports $name]} {
            error "${level}_$corner: $name is [dict get $lib_ports $name], the netlist's [dict get $netlist_ports $name]"
        }
    }
    set arcs [llength [[get_lib_cells ${level}_$corner/$level] timing_arc_sets]]
    if {!$arcs} {
        error "${level}_$corner: no timing arc"
    }
    puts "${level}_$corner: [llength $names] signal pins, as the netlist's ports, and $arcs timing arc sets"
}

puts "handoff: done"
