# Detailed routing of an ECO on a layout read from its DEF
#
# A layout read from a DEF carries its wires and no routing guides. The global
# router gives guides only to nets that have no wire, and the detailed router
# routes only nets that have guides: it takes up every other net's wires as
# they stand. A net whose wires are destroyed after the last global route
# therefore stays open, and the router counts no marker for it (run 34d: 48
# such nets). eco_detail_route gives guides by a global route after every
# destruction, routes, clears the router's last markers in up to two rounds
# (the wires of the marked nets and of every net on the cells within 3 um of a
# marker are destroyed and routed again), and stops with an error if a net
# with two or more pins is left without a wire.
#
# marker_nets comes from flow/common/route_clean.tcl.

# Signal nets with two or more pins and no wire
proc unwired_nets {} {
    set open {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            lappend open $net
        }
    }
    return $open
}

# Guides for every net without a wire
proc guide_open_nets {} {
    set open [unwired_nets]
    puts "eco_detail_route: [llength $open] nets without a wire get guides"
    if {[llength $open] > 0} {
        global_route -allow_congestion
    }
    return [llength $open]
}

# The router can stop with DRT-1231 (a pin without an access point) on a
# net that the ECO did not touch, when a new or moved cell stands beside one
# of its pins (u_bank6/write_data[19]'s RESET_B in an early try of run 36).
# The wires of that net are then destroyed as well, and the route starts
# again, up to ten times.
proc eco_route_once {report iterations} {
    set block [ord::get_db_block]
    for {set try 1} {$try <= 10} {incr try} {
        guide_open_nets
        set command [list detailed_route -output_drc $report -verbose 1 -droute_end_iter $iterations]
        if {![catch {tee -variable route_log $command} message]} {
            return
        }
        if {![regexp {Pin (\S+) does not have access point} $route_log - pin]} {
            error $message
        }
        set iterm [$block findITerm [string map {\\ {}} $pin]]
        if {$iterm eq "NULL"} {
            set iterm [$block findITerm $pin]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco_detail_route: no net found for $pin after: $message"
        }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "eco_detail_route: try $try stopped at $pin without an access point; [$net getName] routed again"
    }
    error "eco_detail_route: the router stopped ten times on pins without an access point"
}

proc eco_detail_route {report iterations} {
    eco_route_once $report $iterations
    for {set round 1} {$round <= 2} {incr round} {
        set nets [marker_nets $report]
        set open [unwired_nets]
        foreach net $open {
            dict set nets [$net getName] $net
        }
        if {[dict size $nets] == 0} {
            break
        }
        if {[dict size $nets] > 200} {
            puts "eco_detail_route: [dict size $nets] nets at markers or open, no marker round"
            break
        }
        set destroyed 0
        foreach net [dict values $nets] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr destroyed
            }
        }
        puts "eco_detail_route: round $round, $destroyed wires destroyed on [dict size $nets] nets ([llength $open] open)"
        eco_route_once $report $iterations
    }
    set open [unwired_nets]
    if {[llength $open] > 0} {
        error "eco_detail_route: [llength $open] nets left without a wire: [lrange [lmap net $open {$net getName}] 0 19]"
    }
}
