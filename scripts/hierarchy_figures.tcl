# Area and clock figures of one level's database, one corner a session, as
# tab-separated lines for scripts/measure_hierarchy.py. Run by openroad from
# the project's root with the HIER_* variables that the Python script sets.

proc setting {name {default ""}} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

proc emit {args} {
    puts [join [concat figure $args] \t]
}

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

set db_file [setting HIER_DB]
set spef [setting HIER_SPEF]
set sdc [setting HIER_SDC]
set corner [setting HIER_CORNER ss_100C_1v60]
set libs [setting HIER_LIBS]
set start_db [setting HIER_START_DB]
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set inputs [expr {$start_db ne "" ? [list $start_db] : [concat [list $db_file $spef $sdc $cell_lib] $libs]}]
foreach file $inputs {
    if {$file eq "" || ![file readable $file]} {
        fail "missing input '$file'"
    }
}

# Area of the logic cells
# Taps, fill, decap and antenna diodes are physical only and stay out.
proc physical {master} {
    return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} ||
        [string match ENDCAP* [$master getType]] ||
        [regexp {__(tap|fill|decap|diode)} [$master getName]]}]
}

proc area {master} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# The top's core is an L, so its area is that of its rows. A database from
# before the floorplan has none and gives its core's box.
proc core_area {block} {
    set units [$block getDbUnitsPerMicron]
    set total 0.0
    if {![llength [$block getRows]]} {
        set box [$block getCoreArea]
        set total [expr {double([$box dx]) * [$box dy]}]
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        set total [expr {$total + double([$box dx]) * [$box dy]}]
    }
    if {$total <= 0} {
        fail "[$block getName] has no core yet"
    }
    return [expr {$total / $units / $units}]
}

# Start database: logic area over the core, and each region's own members
# over its box. A session measures either the start or the final database.
if {$start_db ne ""} {
    if {![file readable $start_db]} {
        fail "missing input '$start_db'"
    }
    read_db $start_db
    set block [ord::get_db_block]
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![physical $master]} {
            set cells [expr {$cells + [area $master]}]
        }
    }
    emit start_core_um2 [core_area $block]
    emit start_cell_um2 $cells
    set units [$block getDbUnitsPerMicron]
    foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        set members 0.0
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                if {![physical [$inst getMaster]]} {
                    set members [expr {$members + [area [$inst getMaster]]}]
                }
            }
        }
        emit start_region [$region getName] [expr {double([$box getDX]) * [$box getDY] / $units / $units}] $members
    }
    exit 0
}

# Final database
read_liberty $cell_lib
foreach lib $libs {
    read_liberty $lib
}
read_db $db_file
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set top [$block getName]
emit level $top

set cells 0.0
set taps 0.0
set macros 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macros [expr {$macros + [area $master]}]
    } elseif {[physical $master]} {
        set taps [expr {$taps + [area $master]}]
    } else {
        set cells [expr {$cells + [area $master]}]
    }
}
emit core_um2 [core_area $block]
emit cell_um2 $cells
emit physical_um2 $taps
emit macro_um2 $macros

# Regions: logic cells whose centre lies in the box, whichever group they
# joined, so that repair buffers count where they stand
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set inside 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [physical $master]} {
            continue
        }
        set bounds [$inst getBBox]
        set x [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
        set y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            set inside [expr {$inside + [area $master]}]
        }
    }
    emit region [$region getName] [expr {double([$box getDX]) * [$box getDY] / $units / $units}] $inside
}

# Clock arrivals
set stream [open $spef r]
set estimate [string match "// estimated*" [gets $stream]]
close $stream
emit estimate $estimate
read_spef $spef

# A file of the other level leaves most drivers unannotated.
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "no parasitic annotation report for $spef"
}
emit unannotated_drivers $unannotated
if {$unannotated > 0.5 * [llength [$block getNets]]} {
    fail "$spef left $unannotated drivers of $top unannotated"
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Latency of a rising clock edge at a pin, midway between early and late
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

proc on_macro {pin} {
    return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

# Registers of the level's own logic, by instance
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
    if {[on_macro $pin]} {
        continue
    }
    set value [latency $pin]
    if {$value ne ""} {
        dict set register_pins [get_full_name [$pin instance]] $pin
        emit register [get_full_name $pin] $value
    }
}
if {![dict size $register_pins]} {
    fail "no register has a propagated clock arrival"
}

# Registers on port paths
proc registers_of {pins} {
    set found [dict create]
    foreach pin $pins {
        if {[$pin is_top_level_port]} {
            continue
        }
        set name [get_full_name [$pin instance]]
        if {[dict exists $::register_pins $name]} {
            dict set found $name [dict get $::register_pins $name]
        }
    }
    return [dict values $found]
}

# Path ends at functional data inputs, so that the reset and the scan chains
# bring in no register
proc data_ends {pins} {
    set found {}
    foreach pin $pins {
        if {![$pin is_top_level_port] && [get_property $pin lib_pin_name] eq "D"} {
            lappend found $pin
        }
    }
    return $found
}

set clocks [get_ports -quiet [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]]
set inputs {}
foreach port [all_inputs] {
    if {$port ni $clocks} {
        lappend inputs $port
    }
}
set ends [data_ends [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled]]
set starts [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled]
foreach pin [registers_of [concat $ends $starts]] {
    emit port_register [get_full_name $pin] [latency $pin]
}

# Clock pins of hardened partitions
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "lvd_acs"} {
        continue
    }
    set name [$inst getName]
    emit partition_clock $name [latency [get_pins $name/clk]]
}
