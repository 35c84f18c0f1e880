# Sizing ECO procedures on a routed database with extracted parasitics
#
# The resizer's repair_timing leaves clock-gating checks alone: on run 20's
# partition it found the two rst_n paths to the clock gates' enables at
# -0.125 ns and changed nothing (RSZ-0062), while a larger drive on two of
# their gates gained 0.77 ns. These procedures size cells in place, one at a
# time, keep a change only where it gains, and report each change, so that
# the ECO touches as few cells as it can.

# Drive strengths of a cell: the library cells that share its name up to the
# last _N, ordered by that number
proc eco_size_ladder {master} {
    if {![regexp {^(.*)_([0-9]+)$} $master -> base]} {
        return {}
    }
    set sizes {}
    foreach cell [get_lib_cells */${base}_*] {
        set name [get_name $cell]
        if {[regexp {_([0-9]+)$} $name -> drive] && [string equal "${base}_$drive" $name]} {
            dict set sizes $drive $name
        }
    }
    set ladder {}
    foreach drive [lsort -integer [dict keys $sizes]] {
        lappend ladder [dict get $sizes $drive]
    }
    return $ladder
}

# The masters above a cell's own on its ladder
proc eco_larger {inst} {
    set master [[$inst getMaster] getName]
    set ladder [eco_size_ladder $master]
    set at [lsearch -exact $ladder $master]
    if {$at < 0} {
        return {}
    }
    return [lrange $ladder [expr {$at + 1}] end]
}

# Worst setup slack at one endpoint pin, at the slow corner
proc eco_endpoint_slack {pin} {
    set path [lindex [find_timing_paths -path_delay max -scenes ss -to $pin] 0]
    if {$path eq ""} {
        return 1e9
    }
    return [get_property $path slack]
}

# Worst hold slack of the design at the fast corner
proc eco_hold_slack {} {
    set path [lindex [find_timing_paths -path_delay min -scenes ff -sort_by_slack] 0]
    if {$path eq ""} {
        return 1e9
    }
    return [get_property $path slack]
}

# Cells that sizing leaves alone: registers, clock gates and buffers, delay
# cells for hold, diodes and anything marked dont_touch
proc eco_sizable {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {__(s?df|s?dl|clk|dlygate|dlymetal|diode|conb|tap|fill|decap)} $master]} {
        return 0
    }
    return [expr {![$inst isDoNotTouch]}]
}

# Setup: while an endpoint at the slow corner is under margin, size up one
# cell on its worst path: the narrowest change that reaches the margin, or
# else the one that gains most for each site it adds, as long as hold at the
# fast corner stays at least hold_floor. The endpoints are collected first,
# since a path found before a change is stale after it. Returns the changes.
proc eco_width {master} {
    return [[[ord::get_db] findMaster $master] getWidth]
}

proc eco_size_setup {margin hold_floor {passes 8}} {
    set block [ord::get_db_block]
    set changes {}
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set endpoints [lmap path [find_timing_paths -path_delay max -scenes ss -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {get_full_name [get_property $path endpoint]}]
        if {[llength $endpoints] == 0} {
            break
        }
        set gained 0
        foreach endpoint $endpoints {
            set path [lindex [find_timing_paths -path_delay max -scenes ss -to $endpoint] 0]
            set slack [get_property $path slack]
            if {$slack >= $margin} {
                continue
            }
            set cells {}
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
                    continue
                }
                set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
                if {$inst ne "NULL" && [eco_sizable $inst]} {
                    lappend cells $inst
                }
            }
            set best {}
            set best_score 0
            foreach inst $cells {
                set master [[$inst getMaster] getName]
                foreach larger [eco_larger $inst] {
                    replace_cell [$inst getName] $larger
                    set trial [eco_endpoint_slack $endpoint]
                    set hold [eco_hold_slack]
                    replace_cell [$inst getName] $master
                    if {$trial <= $slack + 0.005 || $hold < $hold_floor} {
                        continue
                    }
                    set sites [expr {max(1, [eco_width $larger] - [eco_width $master])}]
                    # Reaching the margin outranks any gain below it, and
                    # among such changes the narrowest wins.
                    set score [expr {$trial >= $margin ? 1e6 / $sites : ($trial - $slack) / $sites}]
                    if {$score > $best_score} {
                        set best [list $inst $master $larger $trial]
                        set best_score $score
                    }
                }
            }
            if {[llength $best]} {
                lassign $best inst master larger trial
                replace_cell [$inst getName] $larger
                puts [format "eco_size: setup %s %s -> %s, %s %.3f -> %.3f ns" [$inst getName] $master $larger \
                    $endpoint $slack $trial]
                lappend changes [list [$inst getName] $master $larger]
                incr gained
            }
        }
        if {$gained == 0} {
            break
        }
    }
    return $changes
}

# Pins over the slew or capacitance limit at the slow corner
proc eco_electrical_violators {} {
    tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators -scenes ss}
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            dict set pins $pin 1
        }
    }
    return [dict keys $pins]
}

# Slew and capacitance: size up each violating net's driver one step at a
# time until the net is clean or the ladder ends. Returns the changes.
proc eco_size_electrical {} {
    set block [ord::get_db_block]
    set changes {}
    set drivers {}
    foreach name [eco_electrical_violators] {
        set pin [get_pins $name]
        set net [get_nets -of_objects $pin]
        foreach driver [get_pins -of_objects $net -filter "direction==output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    foreach name [dict keys $drivers] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![eco_sizable $inst]} {
            puts "eco_size: electrical driver $name is not sized here"
            continue
        }
        set master [[$inst getMaster] getName]
        foreach larger [eco_larger $inst] {
            replace_cell $name $larger
            set left 0
            foreach violator [eco_electrical_violators] {
                if {[get_full_name [get_nets -of_objects [get_pins $violator]]] in \
                    [lmap pin [get_pins -of_objects [get_cells $name]] {get_full_name [get_nets -quiet -of_objects $pin]}]} {
                    incr left
                }
            }
            if {$left == 0} {
                break
            }
        }
        set now [[$inst getMaster] getName]
        puts "eco_size: electrical $name $master -> $now, [expr {$left ? "$left pins still over" : "clean"}]"
        lappend changes [list $name $master $now]
    }
    return $changes
}
