# Port names and directions of a Liberty cell, bus members one by one

proc liberty_ports {cell} {
    set found {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                set member [$members next]
                dict set found [get_name $member] [sta::liberty_port_direction $member]
            }
            $members finish
        } else {
            dict set found [get_name $port] [sta::liberty_port_direction $port]
        }
    }
    $ports finish
    return $found
}

# Names in one list and not in the other, for a message
proc differences {ours theirs} {
    set missing [lmap name $theirs { if {$name in $ours} continue; set name }]
    set extra [lmap name $ours { if {$name in $theirs} continue; set name }]
    return "missing [lrange $missing 0 4] ([llength $missing]), extra [lrange $extra 0 4] ([llength $extra])"
}
