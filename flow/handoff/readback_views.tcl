# Read back one level's abstract and timing models in OpenROAD

source flow/handoff/ports.tcl
set level $::env(HANDOFF_LEVEL)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $::env(HANDOFF_LEF)

set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    error "$::env(HANDOFF_LEF) holds no macro $level"
}
if {[$master getType] ne "BLOCK"} {
    error "$level is of class [$master getType], not BLOCK"
}
set lef_ports {}
foreach pin [$master getMTerms] {
    dict set lef_ports [$pin getName] [string tolower [$pin getIoType]]
}
puts "$level: [dict size $lef_ports] pins in the abstract, [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um"

# Every corner's model holds the abstract's pins, with their directions.
# The models state the supply pins as inputs.
set corners {ss tt ff}
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner [string map [list CORNER $corner] $::env(HANDOFF_LIB)]
}
foreach corner $corners {
    set cell [get_lib_cells ${level}_$corner/$level]
    set lib_ports [liberty_ports $cell]
    set names [lsort [dict keys $lib_ports]]
    if {$names ne [lsort [dict keys $lef_ports]]} {
        error "${level}_$corner: pins differ from the abstract's: [differences $names [dict keys $lef_ports]]"
    }
    dict for {name direction} $lef_ports {
        if {$direction in {input output} && [dict get $lib_ports $name] ne $direction} {
            error "${level}_$corner: $name is [dict get $lib_ports $name], the abstract's $direction"
        }
    }
    puts "${level}_$corner: [llength $names] pins, as in the abstract"
}

puts "handoff: done"
