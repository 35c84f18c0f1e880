# Scan chains stitched by location, after global placement

# Scan flops are the instances whose master has a scan data pin
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

# Serpentine order over horizontal stripes from the north, so that the order
# ends at the east end of the southern stripe
proc order_by_location {flops stripe_height} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set height [expr {round($stripe_height * $dbu)}]
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set stripe [expr {$y / $height}]
        set along [expr {$stripe % 2 ? -$x : $x}]
        lappend keyed [list $stripe $along $flop]
    }
    return [lmap entry [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Chain the flops in order from one scan input port to one scan output port.
# The output port leaves the tie cell that held it at 0 in the RTL.
proc stitch_chain {flops scan_in scan_out} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $scan_in] getNet]
    foreach flop $flops {
        [$flop findITerm SCD] connect $net
        set q [$flop findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
            $q connect $net
        }
    }

    set port [$block findBTerm $scan_out]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $net
    if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
        set used 0
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $tie
        }
    }
}
