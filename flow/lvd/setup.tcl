# Session setup of the top's stages

source flow/lvd/settings.tcl
set build $::env(LVD_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# Open the netlist or a stage database
# The SRAM takes its scaled slow and fast views. The flow leaves the test
# controls free, so that repair sees the shift paths too and the port buffers
# reach these two inputs.
proc open_top {args} {
    global platform_dir cell_lib_dir
    array set option {-netlist "" -db ""}
    array set option $args

    set_thread_count $::env(NUM_CORES)
    define_corners ss ff
    read_liberty -corner ss $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
    read_liberty -corner ff $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
    read_liberty -corner ss $::env(LVD_SRAM_LIB_SLOW)
    read_liberty -corner ff $::env(LVD_SRAM_LIB_FAST)
    read_liberty -corner ss $::env(LVD_ACS_LIB_SLOW)
    read_liberty -corner ff $::env(LVD_ACS_LIB_FAST)

    if {$option(-db) ne ""} {
        read_db $option(-db)
    } else {
        read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
        read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
        read_lef $::env(LVD_SRAM_LEF)
        read_lef $::env(LVD_ACS_LEF)
        read_verilog $option(-netlist)
        link_design lvd
    }

    foreach pattern $::dont_use_cells {
        set_dont_use [get_lib_cells */$pattern]
    }
    read_sdc constraints/lvd.func.sdc
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    source $platform_dir/setRC.tcl

    # The top's long nets run on the middle layers, so their estimates take
    # met3 and met4 rather than the platform's met1.
    set_wire_rc -signal -layers {met3 met4}
}

# Microns and database units
proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Fence of a group of instances, boxes in um
proc make_fence {name insts boxes} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
}

# Global placement inside the fences
# The global placer counts the notch and every blockage into each fence and
# diverges, so it places without the fences. We then put them back and
# spread each fence's cells evenly over its box in the placer's order
# (spread_by_area), and legalize puts them on the rows there.
proc place_in_fences {args} {
    set block [ord::get_db_block]
    set fences {}
    foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        set names {}
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                lappend names [$inst getName]
            }
            odb::dbGroup_destroy $group
        }
        lappend fences [list [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $names]
        odb::dbRegion_destroy $region
    }

    # Timing-driven placement may remove buffers, so members are found again
    # by name.
    global_placement {*}$args

    foreach fence $fences {
        lassign $fence name box names
        set insts {}
        foreach member $names {
            set inst [$block findInst $member]
            if {$inst ne "NULL"} {
                lappend insts $inst
            }
        }
        make_fence $name $insts [list [lmap value $box {um $value}]]
        lassign $box x0 y0 x1 y1
        set cells [lmap inst $insts {
            set master [$inst getMaster]
            lassign [$inst getLocation] x y
            list $inst [expr {double([$master getWidth]) * [$master getHeight]}] \
                [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]
        }]
        spread_by_area $cells $x0 $y0 $x1 $y1
    }
    place_free_cells 8
}

# Cells outside the fences
# The global placement runs without the fences, and place_in_fences then
# moves only the fences' members, so every other cell keeps the place that
# the placer gave it next to fenced cells that have since moved. In run 22's
# global route, 1,917 cells whose fenced neighbours all lay in one fence sat
# outside it (scripts/fence_strays.py): the output fence's 188 at 218 um
# from it on average, the crossbar fence's 613 at 65 um, each bank write
# fence's 40 to 89 at 250 to 430 um. The output path from
# m_axis_tready ran through two such buffers 500 um north of the fence and
# back (-2.93 ns at sign-off). Each cell that no fence holds and that has no
# port is moved, in a few rounds, to the mean of the centres of its nets'
# other pins, so that chains settle evenly between their ends, and
# spread_free_cells then spreads the moved cells wherever they pile up.
# Without the spreading, in run 24, the repeaters between P0's list outputs
# and P2's list inputs all landed on the midpoint of the two pin rows, and
# 379 of them with 1,173 antenna diodes in one patch of the spine's west arm
# held 1,180 of the route's 1,554 markers. Left where the placer put them
# (run 25), the partitions' repeaters crowd the arms beside the pin rows
# (366 in the top 140 um of the south arm against run 24's 116, 291 in the
# spine's centre against 1,221), and the global route overflowed by 218 at
# the south arm's mouth and P0's corner, against none in run 24.
proc pin_centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc fence_members {} {
    set members {}
    foreach region [[ord::get_db_block] getRegions] {
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                dict set members $inst $group
            }
        }
    }
    return $members
}

# Signal nets of a cell
proc cell_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
            lappend nets $net
        }
    }
    return $nets
}

proc place_free_cells {rounds} {
    set block [ord::get_db_block]
    set members [fence_members]
    set free {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE" || [dict exists $members $inst] || [$inst isFixed]} {
            continue
        }
        set nets [cell_nets $inst]
        set at_port 0
        foreach net $nets {
            if {[llength [$net getBTerms]]} {
                set at_port 1
            }
        }
        if {!$at_port && [llength $nets]} {
            lappend free [list $inst $nets]
        }
    }
    for {set round 1} {$round <= $rounds} {incr round} {
        # Each net's pin centres, summed once a round
        set sums {}
        foreach entry $free {
            foreach net [lindex $entry 1] {
                if {[dict exists $sums $net]} {
                    continue
                }
                set sx 0.0
                set sy 0.0
                set count 0
                foreach iterm [$net getITerms] {
                    lassign [pin_centre $iterm] x y
                    set sx [expr {$sx + $x}]
                    set sy [expr {$sy + $y}]
                    incr count
                }
                dict set sums $net [list $sx $sy $count]
            }
        }
        set moves {}
        set travel 0.0
        foreach entry $free {
            lassign $entry inst nets
            set mx 0.0
            set my 0.0
            set used 0
            foreach net $nets {
                lassign [dict get $sums $net] sx sy count
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] eq $net} {
                        lassign [pin_centre $iterm] x y
                        set sx [expr {$sx - $x}]
                        set sy [expr {$sy - $y}]
                        incr count -1
                    }
                }
                if {$count > 0} {
                    set mx [expr {$mx + $sx / $count}]
                    set my [expr {$my + $sy / $count}]
                    incr used
                }
            }
            if {$used == 0} {
                continue
            }
            set master [$inst getMaster]
            set x [expr {round($mx / $used - [$master getWidth] / 2.0)}]
            set y [expr {round($my / $used - [$master getHeight] / 2.0)}]
            lassign [$inst getLocation] x0 y0
            set travel [expr {$travel + abs($x - $x0) + abs($y - $y0)}]
            lappend moves [list $inst $x $y]
        }
        foreach move $moves {
            lassign $move inst x y
            $inst setLocation $x $y
        }
        puts [format "place_free_cells: round %d, %d cells moved by %.1f um on average" $round [llength $moves] \
            [expr {[llength $moves] ? [um $travel] / [llength $moves] : 0.0}]]
    }
    spread_free_cells [lmap entry $free {lindex $entry 0}]
}

# Spreading the moved cells
# The die is cut into square bins of spread_bin um. A bin offers the moved
# cells spread_density of its row area, less what macros, placement
# blockages and fences cover and what the cells that stay there already
# take. Each moved cell, in name order, goes to the bin that holds its
# target if that bin has room, or else to the nearest bin that has, at the
# same offset inside that bin; the legalizer then puts it on a row.
# The antenna diodes of the global route stage, about three for each
# partition repeater in run 24's patch, come on top, hence the low density.
set spread_bin 20.0
set spread_density 0.25
set spread_reach 40

proc box_overlap {ax0 ay0 ax1 ay1 bx0 by0 bx1 by1} {
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

proc spread_free_cells {cells} {
    global spread_bin spread_density spread_reach
    set block [ord::get_db_block]
    set bin [dbu $spread_bin]
    set die [$block getDieArea]
    set columns [expr {[$die xMax] / $bin + 1}]
    set lines [expr {[$die yMax] / $bin + 1}]

    # Row area of each bin
    set room {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set j [expr {[$box yMin] / $bin}]
        for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin && $i < $columns} {incr i} {
            set area [box_overlap [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [expr {$i * $bin}] [expr {$j * $bin}] [expr {($i + 1) * $bin}] [expr {($j + 1) * $bin}]]
            if {![dict exists $room "$i,$j"]} {
                dict set room "$i,$j" 0.0
            }
            dict set room "$i,$j" [expr {[dict get $room "$i,$j"] + $area}]
        }
    }
    # Macros, placement blockages and fences
    set covers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend covers [$inst getBBox]
        }
    }
    foreach blockage [$block getBlockages] {
        lappend covers [$blockage getBBox]
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend covers $box
        }
    }
    foreach box $covers {
        for {set i [expr {max(0, [$box xMin] / $bin)}]} {$i <= [$box xMax] / $bin && $i < $columns} {incr i} {
            for {set j [expr {max(0, [$box yMin] / $bin)}]} {$j <= [$box yMax] / $bin && $j < $lines} {incr j} {
                if {![dict exists $room "$i,$j"]} {
                    continue
                }
                set area [box_overlap [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                    [expr {$i * $bin}] [expr {$j * $bin}] [expr {($i + 1) * $bin}] [expr {($j + 1) * $bin}]]
                dict set room "$i,$j" [expr {max(0.0, [dict get $room "$i,$j"] - $area)}]
            }
        }
    }
    dict for {key area} $room {
        dict set room $key [expr {$spread_density * $area}]
    }
    # Cells that stay
    set moving {}
    foreach inst $cells {
        dict set moving $inst 1
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [dict exists $moving $inst]} {
            continue
        }
        lassign [$inst getLocation] x y
        set key "[expr {$x / $bin}],[expr {$y / $bin}]"
        if {[dict exists $room $key]} {
            dict set room $key [expr {[dict get $room $key] - double([$master getWidth]) * [$master getHeight]}]
        }
    }
    # Moved cells, nearest bin with room
    set moved 0
    set travel 0.0
    set stuck 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        lassign [$inst getLocation] x y
        set i0 [expr {$x / $bin}]
        set j0 [expr {$y / $bin}]
        set best ""
        for {set reach 0} {$reach <= $spread_reach && $best eq ""} {incr reach} {
            set nearest ""
            for {set i [expr {$i0 - $reach}]} {$i <= $i0 + $reach} {incr i} {
                for {set j [expr {$j0 - $reach}]} {$j <= $j0 + $reach} {incr j} {
                    if {max(abs($i - $i0), abs($j - $j0)) != $reach} {
                        continue
                    }
                    set key "$i,$j"
                    if {![dict exists $room $key] || [dict get $room $key] < $area} {
                        continue
                    }
                    set distance [expr {hypot($i - $i0, $j - $j0)}]
                    if {$nearest eq "" || $distance < $nearest} {
                        set nearest $distance
                        set best [list $i $j]
                    }
                }
            }
        }
        if {$best eq ""} {
            incr stuck
            continue
        }
        lassign $best i j
        dict set room "$i,$j" [expr {[dict get $room "$i,$j"] - $area}]
        if {$i != $i0 || $j != $j0} {
            $inst setLocation [expr {$x + ($i - $i0) * $bin}] [expr {$y + ($j - $j0) * $bin}]
            set travel [expr {$travel + hypot($i - $i0, $j - $j0) * $spread_bin}]
            incr moved
        }
    }
    puts [format "spread_free_cells: %d of %d cells moved to a bin with room, by %.1f um on average; %d without room within reach" \
        $moved [llength $cells] [expr {$moved ? $travel / $moved : 0.0}] $stuck]
}

# Cells that belong in a fence
# A cell that repair adds between members of one fence belongs to no fence,
# and the legalizer moves it out of a bank's fence, which keeps its group,
# to the nearest free site: in run 22 one repeater between two cells of bank
# 7's read fence went 400 um west. Before each legalization, a cell of no
# fence whose pins meet members of exactly one fence, and no port, macro,
# partition or member of another fence, joins that fence, where its origin
# lies within join_margin um of the fence and the fence's cells then fill no
# more than join_utilization of it. Repeaters of a long net to a port or
# another fence stay out.
set join_margin 50.0
set join_utilization 0.70

proc join_fences {} {
    global join_margin join_utilization
    set block [ord::get_db_block]
    set members [fence_members]
    set fill {}
    foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        set area 0.0
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                set master [$inst getMaster]
                set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
            }
            dict set fill $group [list $area [expr {double([$box getDX]) * [$box getDY]}] $box]
        }
    }
    set margin [dbu $join_margin]
    set joined 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [dict exists $members $inst] || [$inst isFixed]} {
            continue
        }
        set groups {}
        set foreign 0
        foreach net [cell_nets $inst] {
            if {[llength [$net getBTerms]]} {
                set foreign 1
            }
            foreach iterm [$net getITerms] {
                set other [$iterm getInst]
                if {$other eq $inst} {
                    continue
                }
                if {[dict exists $members $other]} {
                    dict set groups [dict get $members $other] 1
                } elseif {[[$other getMaster] getType] ne "CORE"} {
                    set foreign 1
                }
            }
        }
        if {$foreign || [dict size $groups] != 1} {
            continue
        }
        set group [lindex [dict keys $groups] 0]
        lassign [dict get $fill $group] area fence box
        lassign [$inst getLocation] x y
        if {$x < [$box xMin] - $margin || $x > [$box xMax] + $margin || $y < [$box yMin] - $margin || $y > [$box yMax] + $margin} {
            continue
        }
        set cell [expr {double([$master getWidth]) * [$master getHeight]}]
        if {$area + $cell > $join_utilization * $fence} {
            continue
        }
        $group addInst $inst
        dict set fill $group [list [expr {$area + $cell}] $fence $box]
        incr joined
    }
    puts "join_fences: $joined cells joined their neighbours' fences"
}

# Legalizing with the fences
# OpenROAD's detailed placement runs its own group placement on fence
# members: on the evenly spread fences it moved 5,229 legal cells by 10.5 um
# on average and up to 256 um, and left diamond-shaped holes of 1% between
# piles of 130% in the crossbar fence, while the same cells without their
# groups legalized with 0.3 um of average displacement (run 18, place stage).
# The groups of the logic fences are therefore taken off around each
# legalization and put back after it, with the same members and boxes. The
# banks' fences, three rows tall, keep theirs: without them, legalizing pushed
# their members a row out, and back again each time they were put inside.
proc legalize {args} {
    join_fences
    set block [ord::get_db_block]
    set fences {}
    foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        if {[$box getDY] < 20 * [[[lindex [$block getRows] 0] getBBox] dy]} {
            continue
        }
        set names {}
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                lappend names [$inst getName]
            }
            odb::dbGroup_destroy $group
        }
        lappend fences [list [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $names]
        odb::dbRegion_destroy $region
    }
    detailed_placement {*}$args

    # A member that legalizing pushed over its fence's edge (35 of them in
    # run 18's test) is put back inside, two rows and 10 um clear of the edge
    # where the edge rows are full, and legalized again.
    set row_height [[[lindex [$block getRows] 0] getBBox] dy]
    set inset_x [expr {10 * [$block getDbUnitsPerMicron]}]
    set inset_y [expr {2 * $row_height}]
    for {set round 0} {$round < 5} {incr round} {
        set outside 0
        foreach fence $fences {
            lassign $fence name box names
            lassign $box x0 y0 x1 y1
            foreach member $names {
                set inst [$block findInst $member]
                if {$inst eq "NULL"} {
                    continue
                }
                set cell [$inst getBBox]
                if {[$cell xMin] >= $x0 && [$cell xMax] <= $x1 && [$cell yMin] >= $y0 && [$cell yMax] <= $y1} {
                    continue
                }
                set x [expr {max($x0 + $inset_x, min($x1 - $inset_x - [$cell getDX], [$cell xMin]))}]
                set y [expr {max($y0 + $inset_y, min($y1 - $inset_y - [$cell getDY], [$cell yMin]))}]
                $inst setLocation $x $y
                incr outside
            }
        }
        if {$outside == 0} {
            break
        }
        puts "legalize: $outside fence members put back inside their fences"
        detailed_placement {*}$args
    }
    # The few that the legalizer still puts over the edge (two pairs on one
    # spot in run 18's test) stay where it put them, out of their group.
    set dropped 0
    set kept {}
    foreach fence $fences {
        lassign $fence name box names
        lassign $box x0 y0 x1 y1
        set inside {}
        foreach member $names {
            set inst [$block findInst $member]
            if {$inst eq "NULL"} {
                continue
            }
            set cell [$inst getBBox]
            if {[$cell xMin] >= $x0 && [$cell xMax] <= $x1 && [$cell yMin] >= $y0 && [$cell yMax] <= $y1} {
                lappend inside $member
            } else {
                incr dropped
            }
        }
        lappend kept [list $name $box $inside]
    }
    set fences $kept
    if {$dropped} {
        puts "legalize: $dropped fence members left just outside their fences, out of their groups"
    }

    foreach fence $fences {
        lassign $fence name box names
        set insts {}
        foreach member $names {
            set inst [$block findInst $member]
            if {$inst ne "NULL"} {
                lappend insts $inst
            }
        }
        make_fence $name $insts [list [lmap value $box {um $value}]]
    }
}

# Spreading a fence's cells
# In run 13's placement the crossbar fence ran from 1% to 127% of its area
# in 20 um bins (46% on average) and the front end up to 138%, and run 16's
# detailed route left most of its met1 shorts at those piles. The spread
# there ranked the cells in x and in y separately, which keeps each axis even
# but not the area, and the legalizer's group placement then moved them (see
# legalize). The box is now cut in two along its longer side, at the placer's
# order, with each half's share of the box equal to its share of the cell
# area, down to four cells a box, so that every part of the fence holds the
# fence's mean density.
proc spread_by_area {cells x0 y0 x1 y1} {
    set count [llength $cells]
    if {$count == 0} {
        return
    }
    set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
    set axis [expr {$horizontal ? 2 : 3}]
    set cells [lsort -real -index $axis $cells]
    if {$count <= 4} {
        set rank 0
        foreach cell $cells {
            lassign $cell inst
            set master [$inst getMaster]
            set cx [expr {$horizontal ? $x0 + ($rank + 0.5) / $count * ($x1 - $x0) : ($x0 + $x1) / 2.0}]
            set cy [expr {$horizontal ? ($y0 + $y1) / 2.0 : $y0 + ($rank + 0.5) / $count * ($y1 - $y0)}]
            set x [expr {round($cx - [$master getWidth] / 2.0)}]
            set y [expr {round($cy - [$master getHeight] / 2.0)}]
            $inst setLocation $x $y
            incr rank
        }
        return
    }
    set total 0.0
    foreach cell $cells {
        set total [expr {$total + [lindex $cell 1]}]
    }
    set half 0.0
    set split 0
    foreach cell $cells {
        if {$half + [lindex $cell 1] / 2.0 > $total / 2.0 && $split > 0} {
            break
        }
        set half [expr {$half + [lindex $cell 1]}]
        incr split
    }
    set share [expr {$half / $total}]
    set first [lrange $cells 0 [expr {$split - 1}]]
    set second [lrange $cells $split end]
    if {$horizontal} {
        set cut [expr {round($x0 + $share * ($x1 - $x0))}]
        spread_by_area $first $x0 $y0 $cut $y1
        spread_by_area $second $cut $y0 $x1 $y1
    } else {
        set cut [expr {round($y0 + $share * ($y1 - $y0))}]
        spread_by_area $first $x0 $y0 $x1 $cut
        spread_by_area $second $x0 $cut $x1 $y1
    }
}

# Routing layers and derating
# The adjustments hold what pin access and the detailed router's detours
# take, at the platform's 0.2 on met2 and a little more on met1, where the
# rails and most pins sit. Met5 carries no pins, and the global router
# already counts its straps.
proc routing_setup {} {
    global signal_layers clock_layers layer_adjustments
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
