# Buffer trees by location for nets with thousands of loads, such as a reset

# Buffers that a net drives, directly or through other buffers
proc buffers_below {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]} {
                lappend found $inst
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}

# Give every tile of a tiles x tiles grid over the core a buffer at the centre
# of the net's loads in it. Called once more on the same net, it groups the
# buffers of the first call the same way. Loads on cells that must not be
# touched, such as clock gates, stay on the net.
proc buffer_by_tiles {net_name cell tiles} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set groups [dict create]
    foreach pin [get_pins -of_objects [get_nets $net_name]] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[get_property $pin direction] ne "input" || [$inst isDoNotTouch]} {
            continue
        }
        lassign [$inst getLocation] x y
        set column [expr {min($tiles - 1, ($x - [$core xMin]) * $tiles / [$core dx])}]
        set row [expr {min($tiles - 1, ($y - [$core yMin]) * $tiles / [$core dy])}]
        dict lappend groups "$column $row" [list $pin $x $y]
    }

    dict for {tile members} $groups {
        set pins [lmap member $members {lindex $member 0}]
        set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members] * $dbu)}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / double([llength $members] * $dbu)}]
        insert_buffer -buffer_cell $cell -net $net_name -load_pins $pins -location [list $x $y] \
            -buffer_name ${net_name}_tree -net_name ${net_name}_tree
    }
}
