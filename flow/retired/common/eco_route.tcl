# Placement and routing of a small ECO on a routed database
#
# eco_snapshot records every cell's place, master and orientation before the
# edits; eco_legalize then moves only the cells that changed and their close
# neighbours; eco_changed_nets gives the nets whose pins moved or changed,
# whose wires the caller destroys before the incremental global route ends.

proc eco_snapshot {} {
    set snapshot {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    }
    return $snapshot
}

# Legalize new cells and resized cells that overlap a neighbour. Cells within
# window um in the same row and the rows next to it are free as well, so that
# a wider cell pushes a few neighbours by a few sites; all other cells are
# locked while the legalizer runs.
proc eco_legalize {snapshot window} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set margin [ord::microns_to_dbu $window]
    set moving {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $snapshot $name]} {
            lappend moving $inst
        } elseif {[lindex [dict get $snapshot $name] 1] ne [[$inst getMaster] getName]} {
            lappend moving $inst
        }
    }
    set free {}
    foreach inst $moving {
        set box [$inst getBBox]
        set lx [expr {[$box xMin] - $margin}]
        set ux [expr {[$box xMax] + $margin}]
        set ly [expr {[$box yMin] - $row_height}]
        set uy [expr {[$box yMax] + $row_height}]
        foreach other [$block getInsts] {
            set obox [$other getBBox]
            if {[$obox xMax] > $lx && [$obox xMin] < $ux && [$obox yMax] > $ly && [$obox yMin] < $uy} {
                dict set free $other 1
            }
        }
        dict set free $inst 1
    }
    puts "eco_legalize: [llength $moving] new or resized cells, [dict size $free] cells free"
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $free $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Signal nets on every cell that is new or differs from the snapshot
proc eco_changed_nets {snapshot} {
    set nets {}
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
        if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq $now} {
            continue
        }
        incr cells
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    puts "eco_changed_nets: $cells new or changed cells on [dict size $nets] nets"
    return $nets
}
