# Detailed routing that clears the router's last markers
#
# The router can settle on a few markers between two nets at one pin (the
# partition's ECO in run 11: met1 and mcon spacing, two markers from the
# eighth to the fourteenth iteration, and in run 14 the same two up to the
# 64th). route_clean routes, up to the router's iteration first_iterations
# (-droute_end_iter) when given, and then in up to two rounds destroys the
# wires of the marked nets and of every net on the cells within 3 um of a
# marker, and routes them again up to iteration 20. The global route's guides
# stay in the database, so the router joins those nets afresh.

proc marker_nets {report} {
    set block [ord::get_db_block]
    set nets {}
    if {![file exists $report]} {
        return $nets
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    foreach {- names} [regexp -all -inline {srcs: ([^\n]*)} $text] {
        foreach source $names {
            if {[regsub {^net:} $source {} name]} {
                set net [$block findNet $name]
                if {$net ne "NULL"} {
                    dict set nets $name $net
                }
            }
        }
    }
    set margin [ord::microns_to_dbu 3.0]
    foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        set lx [expr {[ord::microns_to_dbu $x0] - $margin}]
        set ly [expr {[ord::microns_to_dbu $y0] - $margin}]
        set ux [expr {[ord::microns_to_dbu $x1] + $margin}]
        set uy [expr {[ord::microns_to_dbu $y1] + $margin}]
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[$box xMax] < $lx || [$box xMin] > $ux || [$box yMax] < $ly || [$box yMin] > $uy} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set nets [$net getName] $net
                }
            }
        }
    }
    return $nets
}

proc route_clean {report {first_iterations 0}} {
    if {$first_iterations > 0} {
        detailed_route -output_drc $report -verbose 1 -droute_end_iter $first_iterations
    } else {
        detailed_route -output_drc $report -verbose 1
    }
    for {set round 1} {$round <= 2} {incr round} {
        set nets [marker_nets $report]
        if {[dict size $nets] == 0} {
            return
        }
        # Rounds serve a few stuck markers, not a route that has not
        # converged.
        if {[dict size $nets] > 200} {
            puts "route_clean: [dict size $nets] nets at markers, no marker round"
            return
        }
        set destroyed 0
        foreach net [dict values $nets] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr destroyed
            }
        }
        puts "route_clean: marker round $round, $destroyed wires destroyed on [dict size $nets] nets"
        detailed_route -output_drc $report -verbose 1 -droute_end_iter 20
    }
}
