# Clock balance between the top's registers and the partitions, shared by
# the clock tree and global route stages

# Partition insertion delay from the view's clock tree path
proc view_latency {file} {
    set channel [open $file]
    set state 0
    set value ""
    while {$value eq "" && [gets $channel line] >= 0} {
        switch $state {
            0 { if {[regexp {pin\("?clk"?\)} $line]} { set state 1 } }
            1 { if {[string match *max_clock_tree_path* $line]} { set state 2 } }
            2 { if {[string match *cell_rise* $line]} { set state 3 } }
            3 { regexp {values\("([-0-9.eE]+)"\)} $line -> value }
        }
    }
    close $channel
    if {$value eq ""} {
        return 0.0
    }
    return $value
}

proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc arrival {pin corner} {
    if {[llength [info commands $pin]] == 0} {
        set pin [get_pins $pin]
    }
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 1] eq $corner} {
            set time [sta::time_sta_ui [$path arrival]]
            set latest [expr {$latest eq "" ? $time : max($latest, $time)}]
        }
    }
    $paths finish
    return $latest
}

proc partition_arrival {corner} {
    set sum 0.0
    foreach iterm $::partition_clocks {
        set sum [expr {$sum + [arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $corner]}]
    }
    return [expr {$sum / [llength $::partition_clocks]}]
}

# The top's registers that send to or take from the partitions are the ones
# that the balance serves. Run 24 balanced the mean of every register of clk,
# and sign-off read the 219 on partition paths 392 ps after the partitions'
# registers at ss. Data ends count only at D pins, so that the reset and the
# scan chains bring in no register.
proc partition_partners {} {
    set clock_pins {}
    foreach pin [all_registers -clock_pins] {
        if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            dict set clock_pins [get_full_name [$pin instance]] $pin
        }
    }
    set partners {}
    foreach iterm $::partition_clocks {
        set cell [get_cells [[$iterm getInst] getName]]
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        set pins [get_fanin -to $inputs -startpoints_only -flat -trace_arcs enabled]
        foreach pin [get_fanout -from $outputs -endpoints_only -flat -trace_arcs enabled] {
            if {![$pin is_top_level_port] && [get_property $pin lib_pin_name] eq "D"} {
                lappend pins $pin
            }
        }
        foreach pin $pins {
            if {[$pin is_top_level_port]} {
                continue
            }
            set name [get_full_name [$pin instance]]
            if {[dict exists $clock_pins $name]} {
                dict set partners $name [dict get $clock_pins $name]
            }
        }
    }
    return [dict values $partners]
}

proc partners_arrival {corner} {
    set sum 0.0
    set count 0
    foreach pin $::partners {
        set time [arrival $pin $corner]
        if {$time ne ""} {
            set sum [expr {$sum + $time}]
            incr count
        }
    }
    if {$count == 0} {
        error "no register on a partition path has a clock arrival"
    }
    return [expr {$sum / $count}]
}

proc partition_gap {} {
    estimate_parasitics -$::balance_parasitics
    return [expr {[partners_arrival ss] - [partition_arrival ss] - $::partition_latency}]
}

proc remove_delay {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach load [$output getITerms] {
        if {[$load getInst] ne $inst} {
            $load disconnect
            $load connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    balance_reroute
    estimate_parasitics -$::balance_parasitics
}

proc root_pins {net skip} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getName] ne $skip} {
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}

# Delay cells ahead of the pins while the gap, positive where they are early,
# stays on its side of the tolerance
# Routes the nets that a delay cell changed, where the gap is read on the
# global routes; the caller holds an incremental global route open.
proc balance_reroute {} {
    if {$::balance_parasitics eq "global_routing"} {
        global_route -end_incremental -allow_congestion
        global_route -start_incremental -allow_congestion
    }
}

proc add_delay {pins location gap_command} {
    global clock_delay_cells balance_tolerance max_delay_cells
    set gap [{*}$gap_command]
    set count 0
    foreach cell $clock_delay_cells {
        while {$gap > $balance_tolerance && $count < $max_delay_cells} {
            # With the global route's parasitics loaded, insert_buffer stops
            # with EST-0104 (inconsistent parasitics state; run 51), so the
            # cell goes in on placement estimates and the incremental global
            # route is closed and opened again to route its nets before the
            # gap is read on the global routes.
            if {$::balance_parasitics eq "global_routing"} {
                estimate_parasitics -placement
            }
            set delay [insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
                -buffer_name clk_delay_buffer -net_name clk_delay]
            balance_reroute
            set next [{*}$gap_command]
            puts [format "balance: %s, gap %.3f ns" $cell $next]
            if {$next < -$balance_tolerance} {
                remove_delay [[ord::get_db_block] findInst [get_full_name $delay]]
                break
            }
            set pins [get_pins [get_full_name $delay]/A]
            set gap $next
            incr count
        }
    }
    return [list $count $gap]
}
