# Power grid of the decoder top

source flow/lvd/setup.tcl

open_top -db $build/floorplan.odb
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VDD -pin_pattern {^VDD$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
add_global_connection -net VSS -pin_pattern {^VSS$}
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# The met5 straps run over the banks and partitions too, and both strap
# layers reach the die's edges, where the top is fed.
define_pdn_grid -name core
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch \
    -offset [expr {$strap4_pitch / 2}] -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch \
    -offset [expr {$strap5_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Macro pins
define_pdn_grid -name macros -macro -cells {sky130_sram_2kbyte_1rw1r_32x512_8 lvd_acs} \
    -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}

pdngen

# Met5 over the macros
# Inside a bank or a partition met5 is the only layer left for a horizontal
# crossing, and the macros need met5 only where it feeds their met4 pins. We
# keep one strap pair in every few over them and cut the others at the
# macros' halo, along with their vias. A piece left without a via is dropped.
set keep_every [expr {round($strap5_macro_pitch / $strap5_pitch)}]
set cut_halo [dbu 2.0]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $cut_halo}] [$box yMin] [expr {[$box xMax] + $cut_halo}] [$box yMax]]
    }
}

proc via_top_layer {shape} {
    set via [$shape getBlockVia]
    if {$via eq "NULL"} {
        set via [$shape getTechVia]
    }
    return [[$via getTopLayer] getName]
}

proc strap_row {shape} {
    global strap5_pitch
    return [expr {int(floor(([um [expr {([$shape yMin] + [$shape yMax]) / 2}]] - $strap5_pitch / 2) / $strap5_pitch))}]
}

# The outermost pairs stay whole, since the straps along the die's edges tie
# the ends of the met4 straps.
set first_row inf
set last_row -inf
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "met5"} {
                set first_row [expr {min($first_row, [strap_row $shape])}]
                set last_row [expr {max($last_row, [strap_row $shape])}]
            }
        }
    }
}

set met5 [[ord::get_db_tech] findLayer met5]
set cut_count 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        set straps {}
        set vias {}
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                if {[via_top_layer $shape] eq "met5"} {
                    lappend vias $shape
                }
            } elseif {[[$shape getTechLayer] getName] eq "met5"} {
                lappend straps $shape
            }
        }
        set rows {}
        foreach strap $straps {
            set y0 [$strap yMin]
            set y1 [$strap yMax]
            set row [strap_row $strap]
            if {$row % $keep_every != 0 && $row != $first_row && $row != $last_row} {
                dict lappend rows [list $y0 $y1 [$strap getWireShapeType]] [list [$strap xMin] [$strap xMax]]
                odb::dbSBox_destroy $strap
            }
        }
        dict for {row spans} $rows {
            lassign $row y0 y1 type
            set merged {}
            foreach span [lsort -integer -index 0 $spans] {
                lassign $span sx0 sx1
                if {[llength $merged] && $sx0 <= [lindex $merged end 1]} {
                    lset merged end 1 [expr {max([lindex $merged end 1], $sx1)}]
                } else {
                    lappend merged $span
                }
            }
            set pieces {}
            foreach span $merged {
                lassign $span x end
                set cuts {}
                foreach box $macro_boxes {
                    lassign $box bx0 by0 bx1 by1
                    if {$y0 < $by1 && $y1 > $by0 && $x < $bx1 && $end > $bx0} {
                        lappend cuts [list $bx0 $bx1]
                    }
                }
                foreach cut [lsort -integer -index 0 $cuts] {
                    lassign $cut cx0 cx1
                    if {$cx0 > $x} {
                        lappend pieces [list $x $cx0]
                    }
                    set x [expr {max($x, $cx1)}]
                }
                if {$x < $end} {
                    lappend pieces [list $x $end]
                }
            }
            set fed_pieces {}
            set kept_vias {}
            foreach via $vias {
                set vx [expr {([$via xMin] + [$via xMax]) / 2}]
                set vy [expr {([$via yMin] + [$via yMax]) / 2}]
                if {$vy < $y0 || $vy > $y1} {
                    lappend kept_vias $via
                    continue
                }
                set home ""
                foreach piece $pieces {
                    lassign $piece px0 px1
                    if {$vx > $px0 && $vx < $px1} {
                        set home $piece
                    }
                }
                if {$home eq ""} {
                    odb::dbSBox_destroy $via
                } else {
                    lappend kept_vias $via
                    if {$home ni $fed_pieces} {
                        lappend fed_pieces $home
                    }
                }
            }
            set vias $kept_vias
            foreach piece $fed_pieces {
                lassign $piece px0 px1
                odb::dbSBox_create $swire $met5 $px0 $y0 $px1 $y1 $type
            }
            incr cut_count
        }
    }
}
# Pins that pdngen put on the cut straps' ends go with them.
foreach net {VDD VSS} {
    set shapes {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "met5"} {
                lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            set kept {}
            set orphans 0
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set touching [expr {[$layer getName] ne "met5"}]
                foreach shape $shapes {
                    lassign $shape sx0 sy0 sx1 sy1
                    if {[$box xMin] <= $sx1 && [$box xMax] >= $sx0 && [$box yMin] < $sy1 && [$box yMax] > $sy0} {
                        set touching 1
                    }
                }
                if {$touching} {
                    lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                } else {
                    incr orphans
                }
            }
            if {!$orphans} {
                continue
            }
            set status [$bpin getPlacementStatus]
            odb::dbBPin_destroy $bpin
            set bpin [odb::dbBPin_create $bterm]
            foreach box $kept {
                odb::dbBox_create $bpin {*}$box
            }
            $bpin setPlacementStatus $status
        }
    }
}
puts "met5: $cut_count straps cut over the macros, one pair in $keep_every kept"

# Checks
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Feed points
# Straps that end on the outer edges feed the top; those on the notch's
# edges don't.
set die [$block getDieArea]
set sources [open $build/reports/pdn.sources.toml w]
puts $sources "# generated by flow/lvd/pdn.tcl: the top's feed points on its outer edges"
puts $sources "\[power\]"
foreach net {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
            set y [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
            if {$layer eq "met5" && [$shape xMin] == [$die xMin]} {
                lappend points [format {["met5", %.3f, %.3f]} [um [$shape xMin]] $y]
            }
            if {$layer eq "met5" && [$shape xMax] == [$die xMax]} {
                lappend points [format {["met5", %.3f, %.3f]} [um [$shape xMax]] $y]
            }
            if {$layer eq "met4" && [$shape yMin] == [$die yMin]} {
                lappend points [format {["met4", %.3f, %.3f]} $x [um [$shape yMin]]]
            }
            if {$layer eq "met4" && [$shape yMax] == [$die yMax]} {
                lappend points [format {["met4", %.3f, %.3f]} $x [um [$shape yMax]]]
            }
        }
    }
    puts $sources "sources.$net = \[[join $points {, }]\]"
    puts "$net: [llength $points] feed points on the outer edges"
}
close $sources

write_db $build/pdn.odb
