# Register stages of the traceback read at every bank, with the slack of each
# stage at ss and ff. Run by openroad from the project's root on the top's
# database; flow/measure.mk sets the TRACE_* variables.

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

proc ns {value} {
    return [format %.3f $value]
}

# Inputs
set top_dir [setting TRACE_TOP build/signoff/lvd]
set db_file [setting TRACE_DB $top_dir/layout/final.odb]
set spef(ss) [setting TRACE_SPEF_SLOW $top_dir/parasitics/ss_100C_1v60.spef]
set spef(ff) [setting TRACE_SPEF_FAST $top_dir/parasitics/ff_n40C_1v95.spef]
set sram_lib(ss) [setting TRACE_SRAM_LIB_SLOW build/lvd/views/sky130_sram_2kbyte_1rw1r_32x512_8_ss_100C_1v60.lib]
set sram_lib(ff) [setting TRACE_SRAM_LIB_FAST build/lvd/views/sky130_sram_2kbyte_1rw1r_32x512_8_ff_n40C_1v95.lib]
set acs_lib(ss) [setting TRACE_ACS_LIB_SLOW build/lvd_acs/lvd_acs_ss.lib]
set acs_lib(ff) [setting TRACE_ACS_LIB_FAST build/lvd_acs/lvd_acs_ff.lib]
set sdc [setting TRACE_SDC constraints/lvd.func.sdc]
set end_patterns [setting TRACE_END "u_traceback/g_rank*u_tracer/* u_traceback/u_candidate_buffer/*"]
set max_cycles [setting TRACE_MAX_CYCLES 4]
set min_slack [setting TRACE_MIN_SLACK 0.0]
set cell_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set cell_lib(ss) $cell_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set cell_lib(ff) $cell_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib

foreach file [list $db_file $sram_lib(ss) $sram_lib(ff) $acs_lib(ss) $acs_lib(ff) $spef(ss) $spef(ff) $sdc] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}

# Design
define_corners ss ff
foreach corner {ss ff} {
    read_liberty -corner $corner $cell_lib($corner)
    read_liberty -corner $corner $sram_lib($corner)
    read_liberty -corner $corner $acs_lib($corner)
}
read_db $db_file
set block [ord::get_db_block]

set estimate 0
foreach corner {ss ff} {
    set stream [open $spef($corner) r]
    if {[string match "// estimated*" [gets $stream]]} {
        set estimate 1
    }
    close $stream
    read_spef -corner $corner $spef($corner)
}

# A file of the other level leaves most drivers unannotated.
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "no parasitic annotation report"
}
if {$unannotated > 0.5 * [llength [$block getNets]]} {
    fail "the parasitics left $unannotated drivers of the top unannotated"
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Registers by name, and the survivor banks
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        lappend banks [$inst getName]
    }
}
set banks [lsort -dictionary $banks]
if {![llength $banks]} {
    fail "no survivor SRAM in $db_file"
}

proc register_names {cells} {
    set names {}
    foreach cell $cells {
        set name [get_full_name $cell]
        if {[dict exists $::registers $name] && $name ni $names} {
            lappend names $name
        }
    }
    return $names
}

# Registers whose functional data input lies in the fan-out of some pins.
# Scan and reset inputs are left out, and so is every arc that the mode's
# case analysis disables.
proc next_registers {pins} {
    set names {}
    foreach pin [get_fanout -from $pins -endpoints_only -flat -trace_arcs enabled] {
        set cell [get_full_name [$pin instance]]
        if {[get_property $pin lib_pin_name] eq "D" && [dict exists $::registers $cell] && $cell ni $names} {
            lappend names $cell
        }
    }
    return $names
}

proc output_pins {names} {
    set pins {}
    foreach name $names {
        lappend pins {*}[get_pins -of_objects [get_cells $name] -filter "direction == output"]
    }
    return $pins
}

proc data_pins {names} {
    return [lmap name $names {get_pins $name/D}]
}

proc is_end {name} {
    foreach pattern $::end_patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Register groups by name, without bit indices
proc groups {names} {
    set counts [dict create]
    foreach name $names {
        regsub -all {\$.*$|\\} [regsub -all {\[[0-9]+\]} $name {[*]}] "" group
        dict incr counts $group
    }
    return [join [lmap {group count} $counts {expr {"$group ($count)"}}] ", "]
}

proc worst {scene side from to} {
    set ends [find_timing_paths -from $from -to $to -path_delay $side -scenes $scene \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return ""
    }
    return [get_property [lindex $ends 0] slack]
}

proc centre {names} {
    set x 0.0
    set y 0.0
    foreach name $names {
        set box [[sta::sta_to_db_inst [get_cells $name]] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $names]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $names]}]
    }
    return [list $x $y]
}

# Stages of each bank's read
set failures {}
set results {}
set microns [[ord::get_db_block] getDbUnitsPerMicron]
puts "traceback read of lvd, [llength $banks] banks, [expr {$estimate ? "ESTIMATED parasitics from placement" : "extracted parasitics"}]"
puts "stage slack in ns: setup at ss / hold at ss / setup at ff / hold at ff\n"

foreach sram $banks {
    set address [get_pins "$sram/addr1\[*\] $sram/csb1"]
    set first [register_names [get_fanin -to $address -startpoints_only -only_cells -flat -trace_arcs enabled]]
    if {![llength $first]} {
        fail "no register drives the read address of $sram"
    }
    set stages [list $first [list $sram]]
    set seen [concat $first [list $sram]]
    set from_pins [get_pins "$sram/dout1\[*\]"]
    set reached 0
    while {[llength $stages] < 8} {
        set next {}
        foreach name [next_registers $from_pins] {
            if {$name ni $seen} {
                lappend next $name
            }
        }
        if {![llength $next]} {
            break
        }
        lappend stages $next
        lappend seen {*}$next
        if {[llength [lmap name $next {if {[is_end $name]} {set name} else continue}]]} {
            set reached 1
            break
        }
        set from_pins [output_pins $next]
    }
    set edges [llength $stages]
    set cycles [expr {$edges - 1}]

    # Address flight, from the centre of the row address register to that of
    # the read address pins, along x and y
    lassign [centre $first] row_x row_y
    set pin_x 0.0
    set pin_y 0.0
    set count 0
    foreach iterm [[$block findInst $sram] getITerms] {
        if {[string match addr1* [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    set pin_x [expr {$pin_x / $count}]
    set pin_y [expr {$pin_y / $count}]
    set distance [expr {(abs($pin_x - $row_x) + abs($pin_y - $row_y)) / $microns}]

    puts [format "%s: %d register edges, %d cycles, address flight %.0f um" $sram $edges $cycles $distance]
    set flight ""
    for {set stage 0} {$stage < $edges} {incr stage} {
        set names [lindex $stages $stage]
        set line [format "  edge %d  %s" [expr {$stage + 1}] [groups $names]]
        if {$stage > 0} {
            set from [get_cells [lindex $stages [expr {$stage - 1}]]]
            set to [expr {$stage == 1 ? $address : [data_pins $names]}]
            set slacks {}
            foreach scene {ss ff} {
                foreach side {max min} {
                    set slack [worst $scene $side $from $to]
                    if {$slack eq ""} {
                        fail "no timed path into edge [expr {$stage + 1}] of $sram at $scene"
                    }
                    lappend slacks [ns $slack]
                    if {$slack < $min_slack} {
                        lappend failures "$sram edge [expr {$stage + 1}] [expr {$side eq "max" ? "setup" : "hold"}] at $scene [ns $slack] ns"
                    }
                    if {$stage == 1 && $scene eq "ss" && $side eq "max"} {
                        set flight $slack
                    }
                }
            }
            append line "   [join $slacks { / }]"
        }
        puts $line
    }
    puts ""
    if {!$reached} {
        lappend failures "$sram reaches no tracer or candidate register"
    } elseif {$cycles > $max_cycles} {
        lappend failures "$sram takes $cycles cycles"
    }
    lappend results [list $sram $distance $flight $cycles]
}

# Farthest bank
set far [lindex [lsort -real -decreasing -index 1 $results] 0]
set slowest [lindex [lsort -real -increasing -index 2 $results] 0]
puts [format "farthest bank %s, %.0f um from the row address register, %d cycles" [lindex $far 0] [lindex $far 1] [lindex $far 3]]
puts [format "least address-flight slack at ss: %s, %s ns" [lindex $slowest 0] [ns [lindex $slowest 2]]]

set label "[expr {$estimate ? "estimate, " : ""}]limit $max_cycles cycles and $min_slack ns"
if {[llength $failures]} {
    puts "FAIL: [llength $failures] misses ($label): [join [lrange $failures 0 9] {; }][expr {[llength $failures] > 10 ? "; ..." : ""}]"
    exit 1
}
puts "PASS: every bank reads in at most $max_cycles cycles with every stage slack at least $min_slack ns ($label)"
