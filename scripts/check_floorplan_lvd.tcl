# Floorplan check of the decoder top, on the database in LVD_CHECK_DB

read_db $::env(LVD_CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc check {name ok detail} {
    if {$ok} {
        puts [format "pass  %-12s %s" $name $detail]
    } else {
        puts [format "FAIL  %-12s %s" $name $detail]
        incr ::failures
    }
}

# Outline in um at list depth 3
# Every figure may be 1% off, for the snapping to rows, tracks and the SRAM's
# edge pitch. The bounding box may shrink by 1% but never grow, since its
# area is the locked die area goal.
set outline {
    width 3049.8 height 2842.4 south_arm 1368.2 notch_width 1570.4 notch_height 1474.2
    vertical_arm 520.7 horizontal_arm 522.2
    south_strip 108.7 channel 266.6 north_strip 159.9 bank_gap 68.0
}
set tolerance 0.01

proc near {value figure} {
    set target [dict get $::outline $figure]
    return [expr {abs($value - $target) <= $::tolerance * $target}]
}

proc at_most {value figure} {
    set target [dict get $::outline $figure]
    return [expr {round($value * 10) <= round($target * 10) && $value >= (1 - $::tolerance) * $target}]
}

proc wanted {args} {
    return [join [lmap figure $args {format %.1f [dict get $::outline $figure]}] " x "]
}

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Die outline
# An L of six corners, with the notch in the north-east.
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    set corner [list [$point getX] [$point getY]]
    if {$corner ni $corners} {
        lappend corners $corner
    }
}
set die [$block getDieArea]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set notch_x ""
set notch_y ""
foreach corner $corners {
    lassign $corner x y
    if {$x > [$die xMin] && $x < $die_x1 && $y > [$die yMin] && $y < $die_y1} {
        set notch_x $x
        set notch_y $y
    }
}
set shaped [expr {[llength $corners] == 6 && $notch_x ne "" && [list $die_x1 $die_y1] ni $corners}]
check outline $shaped [format "%d corners, inner corner at (%s, %s)" [llength $corners] \
    [expr {$notch_x eq "" ? "-" : [um $notch_x]}] [expr {$notch_y eq "" ? "-" : [um $notch_y]}]]
if {!$shaped} {
    puts "floorplan check: FAIL ($failures)"
    exit 1
}
set width [um [$die dx]]
set height [um [$die dy]]
set notch_width [um [expr {$die_x1 - $notch_x}]]
set notch_height [um [expr {$die_y1 - $notch_y}]]
set south_arm [um [expr {$notch_y - [$die yMin]}]]
check bounding_box [expr {[at_most $width width] && [at_most $height height]}] \
    [format "%.1f x %.1f um, wanted %s (-1%%, +0)" $width $height [wanted width height]]
check notch [expr {[near $notch_width notch_width] && [near $notch_height notch_height]}] \
    [format "%.1f x %.1f um, wanted %s" $notch_width $notch_height [wanted notch_width notch_height]]
check south_arm [near $south_arm south_arm] [format "%.1f um high, wanted %s" $south_arm [wanted south_arm]]

# Empty notch
# No cell, row, pin, strap or wire may reach into the notch.
set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $notch_x $notch_y $die_x1 $die_y1]} {
        lappend intruders "cell [$inst getName]"
    }
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $notch_x $notch_y $die_x1 $die_y1]} {
        lappend intruders "row [$row getName]"
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[overlaps $box $notch_x $notch_y $die_x1 $die_y1]} {
                lappend intruders "pin [$bterm getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[overlaps $shape $notch_x $notch_y $die_x1 $die_y1]} {
                lappend intruders "strap of [$net getName]"
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set box [$wire getBBox]
        if {$box ne "NULL" && [overlaps $box $notch_x $notch_y $die_x1 $die_y1]} {
            lappend intruders "wire of [$net getName]"
        }
    }
}
check notch_empty [expr {[llength $intruders] == 0}] \
    [expr {[llength $intruders] ? "[llength $intruders] intruders, first: [lindex $intruders 0]" : "nothing inside"}]

# Partitions
# P0 north-west R0, P1 north-east MY, P2 south-west MX, P3 south-east R180,
# all in the west arm.
set partitions {}
foreach name {u_acs0 u_acs1 u_acs2 u_acs3} orient {R0 MY MX R180} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        check partitions 0 "$name missing"
        continue
    }
    dict set partitions $name [$inst getBBox]
    check orientation [expr {[$inst getOrient] eq $orient}] "$name [$inst getOrient], wanted $orient"
}
if {[dict size $partitions] == 4} {
    set p0 [dict get $partitions u_acs0]
    set p1 [dict get $partitions u_acs1]
    set p2 [dict get $partitions u_acs2]
    set p3 [dict get $partitions u_acs3]
    set quadrants [expr {[$p0 xMax] <= [$p1 xMin] && [$p2 xMax] <= [$p3 xMin] &&
        [$p2 yMax] <= [$p0 yMin] && [$p3 yMax] <= [$p1 yMin] &&
        [$p1 xMax] <= $notch_x && [$p3 yMin] >= $notch_y - 20 * $dbu}]
    check quadrants $quadrants "P0 north-west, P1 north-east, P2 south-west, P3 south-east, west arm"

    # Spine and plain channels
    # The arms carry the list buses, whose width the partition's list pins
    # give, so the arms' figures hold only at list depth 3.
    set list_pins [llength [lsearch -all [lmap iterm [[$block findInst u_acs0] getITerms] {[$iterm getMTerm] getName}] list_out*]]
    set depth [expr {$list_pins / 144.0}]
    set vertical [um [expr {min([$p1 xMin] - [$p0 xMax], [$p3 xMin] - [$p2 xMax])}]]
    set vertical_wide [um [expr {max([$p1 xMin] - [$p0 xMax], [$p3 xMin] - [$p2 xMax])}]]
    set horizontal [um [expr {min([$p0 yMin] - [$p2 yMax], [$p1 yMin] - [$p3 yMax])}]]
    set horizontal_wide [um [expr {max([$p0 yMin] - [$p2 yMax], [$p1 yMin] - [$p3 yMax])}]]
    check spine_arms [expr {$depth == 3 && [near $vertical vertical_arm] && [near $vertical_wide vertical_arm] &&
            [near $horizontal horizontal_arm] && [near $horizontal_wide horizontal_arm]}] \
        [format "vertical arm %.1f um wide, horizontal arm %.1f um high, wanted %s, list depth %g" \
            $vertical $horizontal [wanted vertical_arm horizontal_arm] $depth]
    set west [um [expr {min([$p0 xMin], [$p2 xMin])}]]
    set north [um [expr {$die_y1 - max([$p0 yMax], [$p1 yMax])}]]
    set wall [um [expr {$notch_x - max([$p1 xMax], [$p3 xMax])}]]
    check channels [expr {$west < 40 && $north < 40 && $wall < 40}] \
        [format "west %.1f, north %.1f, notch wall %.1f um" $west $north $wall]

    # Partition pins face the spine
    lassign [centre $p0] cx0 cy0
    lassign [centre $p3] cx3 cy3
    set spine_x [expr {($cx0 + $cx3) / 2}]
    set spine_y [expr {($cy0 + $cy3) / 2}]
    set astray {}
    foreach name [dict keys $partitions] {
        set box [dict get $partitions $name]
        lassign [centre $box] cx cy
        set side_x [expr {$cx < $spine_x ? [$box xMax] : [$box xMin]}]
        set side_y [expr {$cy < $spine_y ? [$box yMax] : [$box yMin]}]
        foreach iterm [[$block findInst $name] getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
                continue
            }
            lassign [centre [$iterm getBBox]] x y
            if {abs($x - $side_x) > 2 * $dbu && abs($y - $side_y) > 2 * $dbu} {
                lappend astray "$name/[[$iterm getMTerm] getName]"
            }
        }
    }
    check pins_spine [expr {[llength $astray] == 0}] \
        [expr {[llength $astray] ? "[llength $astray] pins off the spine sides, first: [lindex $astray 0]" : "all partition pins face the spine"}]
}

# Pin edge blockages
# Along every partition edge that carries pins, a hard placement blockage at
# least 10 um deep keeps the top's cells out of the rows where those pins'
# wires turn.
set uncovered {}
if {[dict size $partitions] == 4} {
    set hard {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend hard [$blockage getBBox]
        }
    }
    set depth [expr {10 * $dbu}]
    foreach name [dict keys $partitions] {
        set box [dict get $partitions $name]
        set edges {}
        foreach iterm [[$block findInst $name] getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
                continue
            }
            lassign [centre [$iterm getBBox]] x y
            set distances [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
                south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
            set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
            if {$nearest ni $edges} {
                lappend edges $nearest
            }
        }
        foreach edge $edges {
            switch $edge {
                west { set band [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]] }
                east { set band [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]] }
                south { set band [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]] }
                north { set band [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]] }
            }
            lassign $band bx0 by0 bx1 by1
            set covered 0
            foreach blocked $hard {
                if {[$blocked xMin] <= $bx0 && [$blocked yMin] <= $by0 && [$blocked xMax] >= $bx1 && [$blocked yMax] >= $by1} {
                    set covered 1
                }
            }
            if {!$covered} {
                lappend uncovered "$name $edge"
            }
        }
    }
}
check pin_edges [expr {[dict size $partitions] == 4 && [llength $uncovered] == 0}] \
    [expr {[llength $uncovered] ? "[llength $uncovered] pin edges without a 10 um blockage, first: [lindex $uncovered 0]" : "every partition pin edge has a 10 um blockage"}]

# Survivor banks
# Two rows of four in the south arm, the southern row R0 and the northern row
# MX, each top edge 0.8 um above a multiple of 6.9 um.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        lappend banks $inst
    }
}
set rows {}
foreach bank $banks {
    dict lappend rows [[$bank getBBox] yMin] $bank
}
set row_ys [lsort -integer [dict keys $rows]]
set layout_ok [expr {[llength $banks] == 8 && [llength $row_ys] == 2}]
set grid_ok 1
set gaps {}
if {$layout_ok} {
    foreach row_y $row_ys orient {R0 MX} {
        set row [dict get $rows $row_y]
        set row [lsort -integer -index 1 [lmap bank $row {list $bank [[$bank getBBox] xMin]}]]
        if {[llength $row] != 4} {
            set layout_ok 0
        }
        set previous ""
        foreach entry $row {
            set bank [lindex $entry 0]
            set box [$bank getBBox]
            if {[$bank getOrient] ne $orient || [$box yMax] > $notch_y} {
                set layout_ok 0
            }
            set top [expr {[um [$box yMax]] - 0.8}]
            if {abs($top / 6.9 - round($top / 6.9)) * 6.9 > 0.01} {
                set grid_ok 0
            }
            if {$previous ne ""} {
                lappend gaps [um [expr {[$box xMin] - [$previous xMax]}]]
            }
            set previous $box
        }
    }
}
check bank_rows $layout_ok "[llength $banks] banks in [llength $row_ys] rows, southern R0, northern MX"
set gaps_ok [expr {[llength $gaps] == 6}]
foreach gap $gaps {
    set gaps_ok [expr {$gaps_ok && [near $gap bank_gap]}]
}
check bank_gaps $gaps_ok "gaps [join [lmap gap $gaps {format %.1f $gap}] {, }] um, wanted [wanted bank_gap]"
check bank_grid $grid_ok "top edges 0.8 um above a multiple of 6.9 um"

# Strips and channel
set strips_ok 0
set strips "-"
if {$layout_ok} {
    set south_row [[lindex [dict get $rows [lindex $row_ys 0]] 0] getBBox]
    set north_row [[lindex [dict get $rows [lindex $row_ys 1]] 0] getBBox]
    set south_strip [um [expr {[$south_row yMin] - [$die yMin]}]]
    set channel [um [expr {[$north_row yMin] - [$south_row yMax]}]]
    set north_strip [um [expr {$notch_y - [$north_row yMax]}]]
    set strips_ok [expr {[near $south_strip south_strip] && [near $channel channel] && [near $north_strip north_strip]}]
    set strips [format "south strip %.1f, channel %.1f, north strip %.1f um" $south_strip $channel $north_strip]
}
check strips $strips_ok "$strips, wanted [wanted south_strip], [wanted channel], [wanted north_strip]"

# Top pins
# Symbols at the notch's south edge near the inner corner; decoded data and
# the ring on the south edge below the crossbar core; test pins on outer edges.
set core_region [$block findRegion crossbar_core]
set core_box ""
if {$core_region ne "NULL"} {
    set core_box [lindex [$core_region getBoundaries] 0]
}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![llength [$bterm getBPins]]} {
        lappend misplaced "$name unplaced"
        continue
    }
    lassign [centre [$bterm getBBox]] x y
    set on_notch_south [expr {abs($y - $notch_y) < 2 * $dbu && $x >= $notch_x && $x <= $notch_x + 300 * $dbu}]
    set on_south [expr {$y < 2 * $dbu}]
    set on_west [expr {$x < 2 * $dbu}]
    set on_north [expr {$y > $die_y1 - 2 * $dbu && $x < $notch_x}]
    set on_east [expr {$x > $die_x1 - 2 * $dbu && $y < $notch_y}]
    if {[string match sym_* $name]} {
        set ok $on_notch_south
    } elseif {[string match m_axis_* $name] || [string match ring_* $name]} {
        set ok [expr {$on_south && $core_box ne "" && $x >= [$core_box xMin] && $x <= [$core_box xMax]}]
    } elseif {[regexp {^(scan_|test_mode)} $name]} {
        set ok [expr {$on_south || $on_west || $on_north || $on_east}]
    } else {
        set ok [expr {$on_south || $on_west || $on_north || $on_east || $on_notch_south}]
    }
    if {!$ok} {
        lappend misplaced $name
    }
}
check pin_sides [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] misplaced, first: [lindex $misplaced 0]" : "all [llength [$block getBTerms]] ports on their edges"}]

# Layers
# Pins, straps and wires use met1 to met5 and the vias between them.
set allowed {met1 met2 met3 met4 met5}
set strays {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $allowed} {
                lappend strays "pin [$bterm getName] on $layer"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getBlockVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            foreach layer $layers {
                if {$layer ni $allowed} {
                    lappend strays "strap of [$net getName] on $layer"
                }
            }
        }
    }
}
check layers [expr {[llength $strays] == 0}] \
    [expr {[llength $strays] ? "[llength $strays] shapes outside met1 to met5, first: [lindex $strays 0]" : "pins and straps on met1 to met5"}]

# Logic regions
# Each fence's own cells fill about 46% of it, and placed cells stay inside.
set regions [$block getRegions]
check regions [expr {[llength $regions] > 0}] "[llength $regions] fences"
foreach region $regions {
    set box [lindex [$region getBoundaries] 0]
    set area 0.0
    set outside 0
    set count 0
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            set master [$inst getMaster]
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
            incr count
            set cell [$inst getBBox]
            if {[$inst isPlaced] && ([$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] ||
                    [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax])} {
                incr outside
            }
        }
    }
    set utilization [expr {100 * $area / ([um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]])}]
    check utilization [expr {$utilization >= 41 && $utilization <= 51 && $outside == 0}] \
        [format "%-14s %5d cells, %4.1f%%, %d outside" [$region getName] $count $utilization $outside]
}

puts [expr {$failures ? "floorplan check: FAIL ($failures)" : "floorplan check: PASS"}]
exit [expr {$failures ? 1 : 0}]
