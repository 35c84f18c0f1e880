# Placement ECO at the detailed router's last markers
#
# Where the router settles on markers between abutted small gates, routing
# the same placement again finds the same conflict. marker_eco takes the
# cells whose outline a marker touches, gives each one free site on either
# side, and legalizes them with every other cell locked, so that only those
# cells move, to the nearest gap. The wires of every net on a moved cell and
# of every net that the report names at a marker are destroyed inside an
# incremental global route, which gives the moved nets new guides, and the
# caller routes again. It needs marker_nets from flow/common/route_clean.tcl.

# Movable cells whose outline a marker's box touches
proc marker_cells {report} {
    set block [ord::get_db_block]
    set cells {}
    if {![file exists $report]} {
        return $cells
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
    if {[llength $boxes] == 0} {
        return $cells
    }
    # Cells by 10 um bins
    set bin [ord::microns_to_dbu 10.0]
    array set bins {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[string match "*tapvpwrvgnd*" $master] || [string match "*__fill_*" $master]} {
            continue
        }
        set box [$inst getBBox]
        for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
            for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
                lappend bins($bx,$by) $inst
            }
        }
    }
    foreach {- x0 y0 x1 y1} $boxes {
        set lx [ord::microns_to_dbu $x0]
        set ly [ord::microns_to_dbu $y0]
        set ux [ord::microns_to_dbu $x1]
        set uy [ord::microns_to_dbu $y1]
        for {set bx [expr {$lx / $bin}]} {$bx <= $ux / $bin} {incr bx} {
            for {set by [expr {$ly / $bin}]} {$by <= $uy / $bin} {incr by} {
                if {![info exists bins($bx,$by)]} {
                    continue
                }
                foreach inst $bins($bx,$by) {
                    set box [$inst getBBox]
                    if {[$box xMax] < $lx || [$box xMin] > $ux || [$box yMax] < $ly || [$box yMin] > $uy} {
                        continue
                    }
                    dict set cells [$inst getName] $inst
                }
            }
        }
    }
    return [dict values $cells]
}

# One round: pad and legalize the marked cells, destroy the wires of the
# nets that they and the markers touch, and renew the guides. Returns the
# number of cells that moved.
proc marker_eco {report} {
    set block [ord::get_db_block]
    set cells [marker_cells $report]
    set nets [marker_nets $report]
    if {[llength $cells] == 0 && [dict size $nets] == 0} {
        return 0
    }
    set where {}
    foreach inst $cells {
        dict set where [$inst getName] [$inst getLocation]
    }
    global_route -start_incremental
    # sta::find_instance takes the database's name as it stands; get_cells
    # on a list of them lost four escaped bus names (run 50).
    set padded {}
    foreach inst $cells {
        set found [sta::find_instance [$inst getName]]
        if {$found eq "NULL" || $found eq ""} {
            error "marker_eco: no timing instance for [$inst getName]"
        }
        lappend padded $found
    }
    set_placement_padding -instances $padded -left 1 -right 1
    set locked {}
    set free [dict create {*}[concat {*}[lmap inst $cells {list $inst 1}]]]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set_placement_padding -instances $padded -left 0 -right 0
    set moved 0
    foreach inst $cells {
        if {[$inst getLocation] eq [dict get $where [$inst getName]]} {
            continue
        }
        incr moved
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    set destroyed 0
    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    # On a routed database the global router counts the detailed wires as
    # used capacity, which leaves it little room: with no net changed it
    # reports under a fifth of the partition's met1 and met2 tracks free
    # (run 50). The new guides therefore overflow where the moved nets cross
    # routed areas, and the detailed router, which rips up and routes again
    # inside and beside its guides, resolves them; without
    # -allow_congestion the global router stops with GRT-0232 (run 50).
    global_route -end_incremental -allow_congestion
    puts "marker_eco: [llength $cells] cells at markers, $moved moved, $destroyed wires destroyed on [dict size $nets] nets"
    return $moved
}

# Detailed route after an ECO round. The router can stop with DRT-1231 (a
# pin without an access point) on a net beside a moved cell; that net then
# loses its wires too and the route starts again, up to five times.
proc marker_eco_route {args} {
    set block [ord::get_db_block]
    for {set try 1} {$try <= 5} {incr try} {
        if {![catch {tee -variable route_log [list detailed_route {*}$args]} message]} {
            return
        }
        if {![regexp {Pin (\S+) does not have access point} $route_log - pin]} {
            error $message
        }
        set iterm [$block findITerm [string map {\\ {}} $pin]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "marker_eco_route: no net found for $pin after: $message"
        }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "marker_eco_route: try $try stopped at $pin without an access point; [$net getName] routed again"
    }
    error "marker_eco_route: the router stopped five times on pins without an access point"
}
