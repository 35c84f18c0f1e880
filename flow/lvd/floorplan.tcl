# Floorplan of the decoder top

source flow/lvd/setup.tcl

open_top -netlist $build/synth.v
set block [ord::get_db_block]
set db [ord::get_db]

proc snap_up {value pitch {offset 0.0}} {
    return [expr {ceil(($value - $offset) / $pitch - 1e-6) * $pitch + $offset}]
}
proc snap_down {value pitch {offset 0.0}} {
    return [expr {floor(($value - $offset) / $pitch + 1e-6) * $pitch + $offset}]
}

# Macro sizes
set acs [$db findMaster lvd_acs]
set acs_width [um [$acs getWidth]]
set acs_height [um [$acs getHeight]]
set sram [$db findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set bank_width [um [$sram getWidth]]
set bank_height [um [$sram getHeight]]
set site_width 0.46
set row_height 2.72

# Outline
# The banks set the south arm, and the partition cluster with the spine that
# its crossing wires need sets the west arm. The notch takes the rest.
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_right [snap_down [expr {$die_width - $core_margin_x}] $site_width $core_x0]
set die_right [expr {$core_right + $core_margin_x}]
set core_notch_y [snap_down [expr {$south_arm_height - $core_margin_y}] $row_height $core_y0]
set notch_y [expr {$core_notch_y + $core_margin_y}]

# Partition places
# Each copy starts on a met4 and a met3 track, so that mirrored copies keep
# their pins on track. The partition's height is a whole number of rows, so
# the northern copies end on the core's top row.
set west_x [snap_up $core_x0 0.92]
set east_x [snap_up [expr {$west_x + $acs_width + $spine_width}] 0.92]
set south_y [snap_up $notch_y 0.68]
set core_top [snap_up [expr {$south_y + 2 * $acs_height + $spine_height}] $row_height $core_y0]
set north_y [expr {$core_top - $acs_height}]
set core_notch_x [expr {$east_x + $acs_width}]
set notch_x [expr {$core_notch_x + $core_margin_x}]
set die_top [expr {$core_top + $core_margin_y}]

# South arm, from south to north
# A bank row's top edge sits 0.8 um above a multiple of 6.9 um, where the
# SRAM's edge pins route cleanly.
set south_bank_top [snap_up [expr {$core_y0 + $south_strip + $bank_height}] $sram_top_pitch $sram_top_offset]
set south_bank_y [expr {$south_bank_top - $bank_height}]
set north_bank_top [snap_up [expr {$south_bank_top + $channel_height + $bank_height}] $sram_top_pitch $sram_top_offset]
set north_bank_y [expr {$north_bank_top - $bank_height}]
if {$core_notch_y - $north_bank_top < $north_strip_min} {
    error "north strip of [expr {$core_notch_y - $north_bank_top}] um is too low for the front end"
}
set bank_side [expr {($core_right - $core_x0 - 4 * $bank_width - 3 * $bank_gap) / 2}]

# Die and rows
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_right 0 $die_right $notch_y $notch_x $notch_y $notch_x $die_top 0 $die_top] \
    -core_area [list $core_x0 $core_y0 $core_right $core_y0 $core_right $core_notch_y \
        $core_notch_x $core_notch_y $core_notch_x $core_top $core_x0 $core_top]
source $platform_dir/make_tracks.tcl

# Partitions
# Each copy turns its own east and south edges, which carry all its pins, to
# the spine.
place_macro -macro_name u_acs0 -location [list $west_x $north_y] -orientation R0 -exact
place_macro -macro_name u_acs1 -location [list $east_x $north_y] -orientation MY -exact
place_macro -macro_name u_acs2 -location [list $west_x $south_y] -orientation MX -exact
place_macro -macro_name u_acs3 -location [list $east_x $south_y] -orientation R180 -exact

# Pin edges
# A partition's pins sit about two to the micron along its spine edges, so we
# keep the top's cells out of the first rows along them, where the wires from
# those pins turn and fan out. Each band runs on across the spine's other arm
# to the next partition. Otherwise repair parks its repeaters there, level
# with the pins, and the wires between them have only the edge's first row,
# so the global router spills them over the partition.
proc pin_edges {inst} {
    set box [$inst getBBox]
    set edges {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set distances [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
            south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
        set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
        if {$nearest ni $edges} {
            lappend edges $nearest
        }
    }
    return $edges
}

set pin_edge_blockages {}
foreach name {u_acs0 u_acs1 u_acs2 u_acs3} {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    foreach edge [pin_edges $inst] {
        set centre_x [expr {$x0 < $west_x + $acs_width ? $x1 + $spine_width : $x0 - $spine_width}]
        set centre_y [expr {$y0 < $south_y + $acs_height ? $y1 + $spine_height : $y0 - $spine_height}]
        set bx0 [expr {min($x0, $centre_x)}]
        set bx1 [expr {max($x1, $centre_x)}]
        set by0 [expr {min($y0, $centre_y)}]
        set by1 [expr {max($y1, $centre_y)}]
        switch $edge {
            west { set band [list [expr {$x0 - $pin_edge_clearance}] $by0 $x0 $by1] }
            east { set band [list $x1 $by0 [expr {$x1 + $pin_edge_clearance}] $by1] }
            south { set band [list $bx0 [expr {$y0 - $pin_edge_clearance}] $bx1 $y0] }
            north { set band [list $bx0 $y1 $bx1 [expr {$y1 + $pin_edge_clearance}]] }
        }
        lassign $band bx0 by0 bx1 by1
        odb::dbBlockage_create $block [dbu $bx0] [dbu $by0] [dbu $bx1] [dbu $by1]
        lappend pin_edge_blockages [list $name $edge $band]
    }
}

# Bank slots
set slots {}
for {set column 0} {$column < 4} {incr column} {
    set x [snap_down [expr {$core_x0 + $bank_side + $column * ($bank_width + $bank_gap)}] $site_width $core_x0]
    lappend slots [list $x $south_bank_y R0] [list $x $north_bank_y MX]
}

# Pin centre in um
proc pin_centre {inst pattern} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[string match $pattern [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    return [list [um [expr {$x / $count}]] [um [expr {$y / $count}]]]
}

# Write data pins in each slot
set probe [$block findInst u_bank0/u_sram/u_macro]
set slot_pins {}
foreach slot $slots {
    lassign $slot x y orient
    $probe setOrient $orient
    $probe setLocation [dbu $x] [dbu $y]
    lappend slot_pins [pin_centre $probe din0*]
}

# Decision pins of each bank
# Bank b takes the lower half of partition b / 2's decisions when b is even
# and the upper half when b is odd.
set decision_width [expr {[llength [lsearch -all [lmap mterm [$acs getMTerms] {$mterm getName}] dec_data*]] / 2}]
set bank_pins {}
for {set bank 0} {$bank < 8} {incr bank} {
    set partition [$block findInst u_acs[expr {$bank / 2}]]
    set first [expr {$decision_width * ($bank % 2)}]
    set x 0.0
    set y 0.0
    for {set bit $first} {$bit < $first + $decision_width} {incr bit} {
        lassign [pin_centre $partition "dec_data\\\[$bit\\\]"] px py
        set x [expr {$x + $px / $decision_width}]
        set y [expr {$y + $py / $decision_width}]
    }
    lappend bank_pins [list $x $y]
}

# Bank assignment
# We try every assignment of banks to slots and keep the least sum of squared
# decision distances, which puts each partition's banks near its pins and
# keeps the longest route short.
set cost {}
for {set bank 0} {$bank < 8} {incr bank} {
    lassign [lindex $bank_pins $bank] bx by
    set row {}
    foreach pins $slot_pins {
        lassign $pins sx sy
        lappend row [expr {(abs($bx - $sx) + abs($by - $sy)) ** 2}]
    }
    lappend cost $row
}
proc best_assignment {cost bank used sum best_name} {
    upvar #0 $best_name best
    if {$sum >= [lindex $best 0]} {
        return
    }
    if {$bank == [llength $cost]} {
        set best [list $sum $used]
        return
    }
    for {set slot 0} {$slot < [llength $cost]} {incr slot} {
        if {$slot ni $used} {
            best_assignment $cost [expr {$bank + 1}] [concat $used $slot] \
                [expr {$sum + [lindex $cost $bank $slot]}] $best_name
        }
    }
}
set ::best_slots [list inf {}]
best_assignment $cost 0 {} 0.0 ::best_slots
set bank_slots [lindex $::best_slots 1]

for {set bank 0} {$bank < 8} {incr bank} {
    lassign [lindex $slots [lindex $bank_slots $bank]] x y orient
    place_macro -macro_name u_bank$bank/u_sram/u_macro -location [list $x $y] -orientation $orient -exact
}

# Fixed macros
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Pins
proc place_row {pins layer edge start step} {
    global pin_length
    set width [um [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
    lassign $edge side position
    set along $start
    foreach pin $pins {
        if {$side eq "south"} {
            set along [snap_down $along 0.46 0.23]
            place_pin -pin_name $pin -layer $layer -pin_size [list $width $pin_length] \
                -location [list $along [expr {$position + $pin_length / 2}]]
        } elseif {$side eq "north"} {
            set along [snap_down $along 0.46 0.23]
            place_pin -pin_name $pin -layer $layer -pin_size [list $width $pin_length] \
                -location [list $along [expr {$position - $pin_length / 2}]]
        } else {
            set along [snap_down $along 0.68 0.34]
            place_pin -pin_name $pin -layer $layer -pin_size [list $pin_length $width] \
                -location [list [expr {$position + $pin_length / 2}] $along]
        }
        set along [expr {$along + $step}]
    }
}
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
    }
    return $names
}

set channel_centre [expr {($core_x0 + $core_right) / 2}]
set corner_pins [port_names {clk rst_n sym_first sym_valid sym_ready sym_data[*]}]
place_row $corner_pins met2 [list north $notch_y] [expr {$notch_x + 20}] $pin_spacing

# Scan ports wired to a partition go west with the test controls, the
# top's own chains south.
set partition_scan {}
set own_scan {}
foreach name [port_names {scan_in[*] scan_out[*]}] {
    set net [[$block findBTerm $name] getNet]
    set target own_scan
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq "lvd_acs"} {
                set target partition_scan
            }
        }
    }
    lappend $target $name
}

set south_pins [concat [port_names {ring_clk ring_rst_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}] \
    $own_scan [port_names {m_axis_tready m_axis_tvalid m_axis_tlast m_axis_tuser m_axis_tdata[*]}]]
set south_start [expr {$channel_centre - [llength $south_pins] * $pin_spacing / 2}]
place_row $south_pins met2 [list south 0.0] $south_start $pin_spacing

set test_pins [concat [port_names {scan_en test_mode}] $partition_scan]
set arm_centre [expr {($south_y + $acs_height + $north_y) / 2}]
place_row $test_pins met3 [list west 0.0] [expr {$arm_centre - [llength $test_pins] * $pin_spacing / 2}] $pin_spacing

# Fences
# Flops count at the size of their scan twins, which replace them before
# placement.
proc scan_area {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^sky130_fd_sc_hd__(df|edf)} $name]} {
        set twin [[ord::get_db] findMaster [regsub {__(e?)df} $name {__s\1df}]]
        if {$twin ne "NULL"} {
            set master $twin
        }
    }
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc group_area {insts} {
    set area 0.0
    foreach inst $insts {
        set area [expr {$area + [scan_area $inst]}]
    }
    return $area
}

proc insts_matching {include {exclude {}}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set keep 0
        foreach pattern $include {
            if {[string match $pattern $name]} {
                set keep 1
            }
        }
        foreach pattern $exclude {
            if {[string match $pattern $name]} {
                set keep 0
            }
        }
        if {$keep && ![[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# Write side of a bank
proc write_side {bank} {
    set block [ord::get_db_block]
    set sram [$block findInst u_bank$bank/u_sram/u_macro]
    set found {}
    set frontier {}
    foreach iterm [$sram getITerms] {
        if {[regexp {^(din0|addr0|wmask0|csb0|web0)} [[$iterm getMTerm] getName]]} {
            lappend frontier $iterm
        }
    }
    while {[llength $frontier]} {
        set next {}
        foreach iterm $frontier {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set inst [$driver getInst]
                if {![string match u_bank$bank/* [$inst getName]] || $inst in $found} {
                    continue
                }
                lappend found $inst
                if {[[$inst getMaster] isSequential]} {
                    continue
                }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next $input
                    }
                }
            }
        }
        set frontier $next
    }
    return $found
}

# East end of a bus's used pins
proc used_pin_end {inst bus insts} {
    set end 0
    foreach iterm [$inst getITerms] {
        if {![string match "$bus\\\[*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            set cell [[[$other getInst] getMaster] getName]
            if {[$other getInst] in $insts && ![string match *__conb_* $cell]} {
                set end [expr {max($end, [[$iterm getBBox] xMax])}]
            }
        }
    }
    return [um $end]
}

set halo $macro_halo
set fence_report {}

# Bank registers
# Write registers run along port 0 from the bank's west corner, read
# registers along the read data on the channel side. Rows follow from the
# pins' span, and the width from the area.
set read_top 0.0
for {set bank 0} {$bank < 8} {incr bank} {
    lassign [lindex $slots [lindex $bank_slots $bank]] x y orient
    set writes [write_side $bank]
    set reads {}
    foreach inst [insts_matching [list u_bank$bank/*]] {
        if {$inst ni $writes} {
            lappend reads $inst
        }
    }

    set sram [$block findInst u_bank$bank/u_sram/u_macro]
    set span_x0 [expr {$x - $bank_gap / 2 + $halo}]
    set span_x1 [expr {[used_pin_end $sram din0 $writes] + 10}]
    set write_area [expr {[group_area $writes] / $region_utilization}]
    set write_rows [expr {max(1, round($write_area / ($span_x1 - $span_x0) / $row_height))}]
    set write_height [expr {$write_rows * $row_height}]
    set write_width [expr {$write_area / $write_height}]
    set write_x0 [snap_down [expr {($span_x0 + $span_x1 - $write_width) / 2}] $site_width $core_x0]
    set write_x1 [snap_up [expr {($span_x0 + $span_x1 + $write_width) / 2}] $site_width $core_x0]

    set span_x0 [expr {[lindex [pin_centre $sram dout1\\\[0\\\]] 0] - 10}]
    set span_x1 [expr {[used_pin_end $sram dout1 $reads] + 10}]
    set read_area [expr {[group_area $reads] / $region_utilization}]
    set read_rows [expr {max(1, round($read_area / ($span_x1 - $span_x0) / $row_height))}]
    set read_height [expr {$read_rows * $row_height}]
    set read_width [expr {$read_area / $read_height}]
    set read_x0 [snap_down [expr {($span_x0 + $span_x1 - $read_width) / 2}] $site_width $core_x0]
    set read_x1 [snap_up [expr {($span_x0 + $span_x1 + $read_width) / 2}] $site_width $core_x0]
    set read_top [expr {max($read_top, $read_height)}]

    if {$orient eq "R0"} {
        set write_y1 [snap_down [expr {$y - $halo}] $row_height $core_y0]
        set write_box [list $write_x0 [expr {$write_y1 - $write_height}] $write_x1 $write_y1]
        set read_y0 [snap_up [expr {$y + $bank_height + $halo}] $row_height $core_y0]
        set read_box [list $read_x0 $read_y0 $read_x1 [expr {$read_y0 + $read_height}]]
    } else {
        set write_y0 [snap_up [expr {$y + $bank_height + $halo}] $row_height $core_y0]
        set write_box [list $write_x0 $write_y0 $write_x1 [expr {$write_y0 + $write_height}]]
        set read_y1 [snap_down [expr {$y - $halo}] $row_height $core_y0]
        set read_box [list $read_x0 [expr {$read_y1 - $read_height}] $read_x1 $read_y1]
    }
    make_fence bank${bank}_write $writes [list $write_box]
    make_fence bank${bank}_read $reads [list $read_box]
    lappend fence_report [list bank${bank}_write $writes $write_box] [list bank${bank}_read $reads $read_box]
}

# Crossbar core
set core_insts [insts_matching {u_traceback/*} {u_traceback/u_output/*}]
set core_y0_fence [snap_up [expr {$south_bank_top + $halo + $read_top + $region_gap}] $row_height $core_y0]
set core_y1_fence [snap_down [expr {$north_bank_y - $halo - $read_top - $region_gap}] $row_height $core_y0]
set core_width [expr {[group_area $core_insts] / $region_utilization / ($core_y1_fence - $core_y0_fence)}]
set core_box [list [snap_down [expr {$channel_centre - $core_width / 2}] $site_width $core_x0] $core_y0_fence \
    [snap_up [expr {$channel_centre + $core_width / 2}] $site_width $core_x0] $core_y1_fence]
make_fence crossbar_core $core_insts [list $core_box]
lappend fence_report [list crossbar_core $core_insts $core_box]

# Output, configuration and ring node
set write_bottom $south_bank_y
foreach entry $fence_report {
    lassign $entry name insts box
    if {[string match *_write $name] && [lindex $box 1] < $south_bank_y} {
        set write_bottom [expr {min($write_bottom, [lindex $box 1])}]
    }
}
set south_insts [insts_matching {u_traceback/u_output/* u_core_config/* u_ring_node/* u_ring_reset/*}]
set south_y1 [snap_down [expr {$write_bottom - $region_gap}] $row_height $core_y0]
set south_width [expr {[group_area $south_insts] / $region_utilization / ($south_y1 - $core_y0)}]
set south_box [list [snap_down [expr {$channel_centre - $south_width / 2}] $site_width $core_x0] $core_y0 \
    [snap_up [expr {$channel_centre + $south_width / 2}] $site_width $core_x0] $south_y1]
make_fence output_ring $south_insts [list $south_box]
lappend fence_report [list output_ring $south_insts $south_box]

# Front end
set write_top $north_bank_top
foreach entry $fence_report {
    lassign $entry name insts box
    if {[string match *_write $name] && [lindex $box 3] > $north_bank_top} {
        set write_top [expr {max($write_top, [lindex $box 3])}]
    }
}
set front_insts [insts_matching {u_front_end/*}]
set front_y0 [snap_up [expr {$write_top + $region_gap}] $row_height $core_y0]
set front_width [expr {[group_area $front_insts] / $region_utilization / ($core_notch_y - $front_y0)}]
set front_box [list [snap_down [expr {$core_notch_x - $front_width / 2}] $site_width $core_x0] $front_y0 \
    [snap_up [expr {$core_notch_x + $front_width / 2}] $site_width $core_x0] $core_notch_y]
make_fence front_end $front_insts [list $front_box]
lappend fence_report [list front_end $front_insts $front_box]

# Channels between SRAMs
# Soft blockages keep logic out of the gaps between and beside the banks,
# which carry the read addresses and decision wires.
foreach bank_y [list $south_bank_y $north_bank_y] {
    set edges [list $core_x0]
    foreach slot $slots {
        lassign $slot x y
        if {$y == $bank_y} {
            lappend edges $x [expr {$x + $bank_width}]
        }
    }
    lappend edges $core_right
    foreach {x0 x1} $edges {
        set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $bank_y] [dbu $x1] [dbu [expr {$bank_y + $bank_height}]]]
        $blockage setSoft
    }
}

# Rows under the pin edge blockages
# Tap insertion ignores placement blockages, so we cut the rows there, and
# the taps move to the new row ends outside.
foreach row [$block getRows] {
    set box [$row getBBox]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach entry $pin_edge_blockages {
        lassign [lmap value [lindex $entry 2] {dbu $value}] bx0 by0 bx1 by1
        if {$by0 >= [$box yMax] || $by1 <= [$box yMin]} {
            continue
        }
        set remaining {}
        foreach span $spans {
            lassign $span x0 x1
            if {$bx0 > $x0} {
                lappend remaining [list $x0 [expr {min($x1, $bx0)}]]
            }
            if {$bx1 < $x1} {
                lappend remaining [list [expr {max($x0, $bx1)}] $x1]
            }
        }
        set spans $remaining
    }
    if {[llength $spans] == 1 && $spans eq [list [list [$box xMin] [$box xMax]]]} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set site_width [$site getWidth]
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set piece 0
    foreach span $spans {
        lassign $span x0 x1
        set x0 [expr {[$box xMin] + int(ceil(double($x0 - [$box xMin]) / $site_width)) * $site_width}]
        set sites [expr {($x1 - $x0) / $site_width}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_$piece $site $x0 $y $orient HORIZONTAL $sites $site_width
            incr piece
        }
    }
}

# Taps
tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $halo -halo_width_y $halo

# Reports
set report [open $build/reports/floorplan.rpt w]
puts $report [format "die   %.2f x %.2f um, notch %.2f x %.2f um, area %.0f um2" \
    $die_right $die_top [expr {$die_right - $notch_x}] [expr {$die_top - $notch_y}] \
    [expr {$die_right * $die_top - ($die_right - $notch_x) * ($die_top - $notch_y)}]]
puts $report [format "core  %.2f x %.2f um, notch corner (%.2f, %.2f)" \
    [expr {$core_right - $core_x0}] [expr {$core_top - $core_y0}] $core_notch_x $core_notch_y]
puts $report [format "spine %.2f um wide, %.2f um high; channel %.2f um" \
    [expr {$east_x - $west_x - $acs_width}] [expr {$north_y - $south_y - $acs_height}] \
    [expr {$north_bank_y - $south_bank_top}]]
puts $report "\nmacro                     master                             x         y  orient"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        puts $report [format "%-25s %-30s %9.2f %9.2f  %s" [$inst getName] [[$inst getMaster] getName] \
            [um $x] [um $y] [$inst getOrient]]
    }
}
puts $report "\npin edge blockage      x0        y0        x1        y1"
foreach entry $pin_edge_blockages {
    lassign $entry name edge band
    puts $report [format "%-7s %-6s %9.2f %9.2f %9.2f %9.2f" $name $edge {*}$band]
}
puts $report "\nfence            cells   cell um2   fence um2   util"
foreach entry $fence_report {
    lassign $entry name insts box
    lassign $box x0 y0 x1 y1
    set area [group_area $insts]
    set fence [expr {($x1 - $x0) * ($y1 - $y0)}]
    puts $report [format "%-15s %6d %10.0f %11.0f %5.1f%%" $name [llength $insts] $area $fence \
        [expr {100 * $area / $fence}]]
}
close $report

write_db $build/floorplan.odb
