# Antenna ECO on a detailed-routed database
#
# The detailed router's wires can break an antenna ratio that the global
# routes kept. antenna_eco leaves every placed cell where it is: every cell is
# locked, repair_antennas puts diodes beside the gates that the routed wires
# break (margin ratio_margin), detailed placement moves only the new diodes
# onto free sites, and only the nets that gained a diode lose their wires and
# get new guides inside an incremental global route. The caller then routes
# them (marker_eco_route from flow/common/marker_eco.tcl). It must run before
# the fillers are placed. Returns the number of diodes added.
proc antenna_eco {diode_cell ratio_margin} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set pin_count {}
    foreach net [$block getNets] {
        dict set pin_count [$net getName] [llength [$net getITerms]]
    }
    set cells_before [llength [$block getInsts]]

    global_route -start_incremental -allow_congestion
    repair_antennas $diode_cell -iterations 1 -ratio_margin $ratio_margin -diode_only
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set changed {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $pin_count $name] || [dict get $pin_count $name] != [llength [$net getITerms]]} {
            lappend changed $net
        }
    }
    set destroyed 0
    foreach net $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    global_route -end_incremental -allow_congestion
    set added [expr {[llength [$block getInsts]] - $cells_before}]
    puts "antenna_eco: $added diodes added, $destroyed wires destroyed on [llength $changed] nets"
    return $added
}
