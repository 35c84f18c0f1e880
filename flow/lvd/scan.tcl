# Scan insertion of the decoder top

source flow/lvd/setup.tcl

open_top -db $build/pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Scan flops
# swapMaster refuses a master with more pins, so each scan flop is a new
# instance that takes over the old one's nets, name and fence.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__e?df} $master]} {
        continue
    }
    set scan_master [$db findMaster [regsub {__(e?)df} $master {__s\1df}]]
    if {$scan_master eq "NULL"} {
        error "no scan flop for $master ($name)"
    }

    set scan_flop [odb::dbInst_create $block $scan_master "${name}_scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}
global_connect

# Trial placement
# The chains follow the flops' places. The placement stage starts again from
# this one.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
place_in_fences -density $place_density
detailed_placement

# Clock domains
set core_flops {}
set ring_flops {}
foreach flop [$block getInsts] {
    if {[[$flop getMaster] findMTerm SCD] eq "NULL"} {
        continue
    }
    set clock [[[$flop findITerm CLK] getNet] getName]
    if {$clock eq "ring_clk"} {
        lappend ring_flops $flop
    } elseif {$clock eq "clk"} {
        lappend core_flops $flop
    } else {
        error "[$flop getName] is clocked by $clock"
    }
}

# Nearest-neighbour order from a start point
proc nearest_order {flops start} {
    set points {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        lappend points [list $x $y $flop]
    }
    set order {}
    lassign $start x y
    while {[llength $points]} {
        set best 0
        set best_distance inf
        set index 0
        foreach point $points {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $points $best] x y flop
        lappend order $flop
        set points [lreplace $points $best $best]
    }
    return $order
}

proc port_location {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain must not end on a synchronizer's first stage, so such a last flop
# trades places with the one before it.
proc safe_end {chain} {
    set last [lindex $chain end]
    if {[regexp {(_sync|_reset)/stage} [$last getName]]} {
        set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
    }
    return $chain
}

# Stitching
# The scan output leaves the constant that the RTL gave it, and the cells
# that drove the constant go once nothing else uses them.
proc remove_unused {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set used 0
        set inputs {}
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other isSpecial]} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set used 1
            } elseif {[$iterm isInputSignal]} {
                lappend inputs $other
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
            foreach input $inputs {
                remove_unused $input
            }
        }
    }
}

proc stitch_chain {flops scan_in scan_out} {
    set block [ord::get_db_block]
    set port [$block findBTerm $scan_in]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $scan_in]
        $port connect $net
    }
    foreach flop $flops {
        [$flop findITerm SCD] connect $net
        set q [$flop findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            $q connect $net
        }
    }
    set port [$block findBTerm $scan_out]
    set constant [$port getNet]
    $port disconnect
    $port connect $net
    if {$constant ne "NULL"} {
        remove_unused $constant
    }
}

# Core chains
# Three chains of equal length cut from one walk
set core_ports {8 9 10}
set walk [nearest_order $core_flops [port_location "scan_in\[8\]"]]
set length [expr {int(ceil([llength $walk] / double([llength $core_ports])))}]
set chains {}
foreach port $core_ports {
    set chain [safe_end [lrange $walk 0 [expr {$length - 1}]]]
    set walk [lrange $walk $length end]
    if {[llength $chain] > $scan_max_length} {
        error "chain $port has [llength $chain] flops"
    }
    stitch_chain $chain "scan_in\[$port\]" "scan_out\[$port\]"
    lappend chains [list $port clk $chain]
}

# Ring chain
set chain [safe_end [nearest_order $ring_flops [port_location "scan_in\[11\]"]]]
stitch_chain $chain "scan_in\[11\]" "scan_out\[11\]"
lappend chains [list 11 ring_clk $chain]

# Chain trace
proc trace_chain {scan_in scan_out} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $scan_in] getNet]
    set count 0
    while {1} {
        if {[$block findBTerm $scan_out] in [$net getBTerms]} {
            return $count
        }
        set next {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend next [$iterm getInst]
            }
        }
        if {[llength $next] != 1} {
            error "$scan_in: [llength $next] scan loads on [$net getName]"
        }
        set net [[[lindex $next 0] findITerm Q] getNet]
        incr count
    }
}

# Report
set report [open $build/reports/scan.rpt w]
puts $report "scan flops: $swapped"
puts $report "\nchain  clock     flops  traced  first -> last"
foreach entry $chains {
    lassign $entry port clock chain
    set traced [trace_chain "scan_in\[$port\]" "scan_out\[$port\]"]
    if {$traced != [llength $chain]} {
        error "chain $port traces $traced flops of [llength $chain]"
    }
    puts $report [format "%5s  %-8s %6d  %6d  %s -> %s" $port $clock [llength $chain] $traced \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
set counts {}
foreach inst [$block getInsts] {
    dict incr counts [[$inst getMaster] getName]
}
puts $report ""
foreach master [lsort [dict keys $counts]] {
    if {[regexp {__(s?e?df|sdl|dl)} $master]} {
        puts $report [format "%-32s %6d" $master [dict get $counts $master]]
    }
}
close $report

write_db $build/scan.odb
