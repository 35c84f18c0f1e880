# The top's figures at its pins, for the integration notes: the worst setup
# and hold slack of the paths from each input and to each output in one mode
# and corner, the load and slew that the clock pins see, and the first cells
# and diodes behind each input with their gate areas.
# It times the top as the sign-off run does (the partition by its Liberty
# view), on the sign-off run's own database and parasitics, and changes
# nothing. Run by openroad from the project's root, one mode and corner a
# session:
#   env PORT_MODE=func PORT_CORNER=ss_100C_1v60 openroad -no_init -exit scripts/port_figures.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

set mode [setting PORT_MODE func]
set corner [setting PORT_CORNER ss_100C_1v60]
set top_dir [setting PORT_TOP build/signoff/lvd]
set db [setting PORT_DB $top_dir/layout/final.odb]
set spef [setting PORT_SPEF $top_dir/parasitics/$corner.spef]
set sdc [setting PORT_SDC constraints/lvd.$mode.sdc]
switch -glob $corner {
    ss_* { set view ss }
    tt_* { set view tt }
    ff_* { set view ff }
    default { fail "unknown corner $corner" }
}
set libs [list \
    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib \
    [setting PORT_SRAM_LIB build/lvd/views/sky130_sram_2kbyte_1rw1r_32x512_8_$corner.lib] \
    [setting PORT_ACS_LIB build/lvd_acs/lvd_acs_$view.lib]]
if {$view eq "tt"} {
    # The SRAM's typical view keeps the kit's name.
    set libs [lreplace $libs 1 1 [setting PORT_SRAM_LIB build/lvd/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]]
}
foreach file [concat $libs [list $db $spef $sdc]] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}

foreach lib $libs {
    read_liberty $lib
}
read_db $db
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc

puts "port figures of lvd, mode $mode, corner $corner"
puts "database $db"
puts "parasitics $spef"

# Worst slack of the paths through one port
proc worst {port side direction} {
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1]
    } else {
        set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1]
    }
    if {[llength $paths] == 0} {
        return "untimed"
    }
    set path [lindex $paths 0]
    return [format "%.3f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

puts "\nslack by port: port direction setup-slack setup-end | hold-slack hold-end"
set count 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    puts "port $name $direction [worst $port max $direction] | [worst $port min $direction]"
    incr count
}
if {$count == 0} {
    fail "no ports"
}

# Worst slacks at the survivor SRAMs' pins: into the macros (address,
# controls and write data) and from their read data to the read registers
puts "\nsram pins: bank inputs setup-slack setup-end | hold-slack hold-end; outputs setup-slack setup-end | hold-slack hold-end"
foreach cell [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"] {
    set macro [get_full_name $cell]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set line "sram $macro"
    foreach {side group} {max inputs min inputs} {
        set paths [find_timing_paths -to [set $group] -path_delay $side -group_path_count 1]
        append line [format " %s %.3f %s" $side [get_property [lindex $paths 0] slack] [get_full_name [get_property [lindex $paths 0] endpoint]]]
    }
    append line " |"
    foreach {side group} {max outputs min outputs} {
        set paths [find_timing_paths -through [set $group] -path_delay $side -group_path_count 1]
        append line [format " %s %.3f %s" $side [get_property [lindex $paths 0] slack] [get_full_name [get_property [lindex $paths 0] endpoint]]]
    }
    puts $line
}

# First cells and diodes behind each input, from the database
# Gate areas of the cells' input pins, from the kit's cell LEF
set gate_areas [dict create]
set lef_file [setting PORT_CELL_LEF $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef]
if {![file readable $lef_file]} {
    fail "missing input $lef_file"
}
set stream [open $lef_file r]
set macro ""
set pin ""
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line - macro]} {
        set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line - pin]} {
    } elseif {$pin ne "" && [regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line - area]} {
        dict set gate_areas $macro/$pin $area
    }
}
close $stream
if {[dict size $gate_areas] == 0} {
    fail "no ANTENNAGATEAREA in $lef_file"
}
proc gate_area {master pin} {
    if {[dict exists $::gate_areas $master/$pin]} {
        return [dict get $::gate_areas $master/$pin]
    }
    return "-"
}
puts "\nfirst cells behind each input: port master/pin gate-area ..."
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
        continue
    }
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        set master [[$iterm getInst] getMaster]
        lappend loads "[$master getName]/[$mterm getName] [gate_area [$master getName] [$mterm getName]]"
    }
    puts "input [$bterm getName] [join [lsort $loads] {, }]"
}
# Load and slew at each clock pin, with the SDC's driving cell
puts "\nclock pins"
foreach name {clk ring_clk} {
    set port [get_ports $name]
    sta::redirect_string_begin
    report_net -digits 4 $name
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $text - low high]} {
        fail "no capacitance for $name in report_net: $text"
    }
    if {$high eq ""} {
        set high $low
    }
    set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
    puts [format "clock %s capacitance %.2f fF slew %.3f ns" $name [expr {$high * 1000.0}] $slew]
}

puts "\nDONE port figures"
