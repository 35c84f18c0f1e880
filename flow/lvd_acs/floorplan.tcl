# lvd_acs floorplan: die, rows, taps, pins and edge keep-outs

source flow/common/open.tcl
source flow/lvd_acs/settings.tcl
set build $::env(BUILD_DIR)

open_design -db $build/scan.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Core from the cell area at the target utilization
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite unithd]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set side [expr {sqrt($cell_area / $core_utilization)}]
set core_height [expr {ceil($side / $row_height) * $row_height}]
set core_width [expr {ceil($core_height / (2 * $site_width)) * 2 * $site_width}]

# Die and rows
# The die is a whole number of met4 pitches wide and rows high, so that the
# mirrored copies at the top stay on the same tracks and rows.
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform_dir/make_tracks.tcl

# Taps
tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# Pin order
# Pins run from the north end of the east edge to the south-east corner and
# on along the south edge to the west. Each state's group holds the two
# predecessor lists it reads and, between them, its own list and decision
# bits, so that its registers sit at their pins. The other pins stand at the
# south-east corner, which meets the centre of the spine in every orientation.
set list_bits [expr {[llength [get_ports list_out[*]]] / 16}]
set depth [expr {[llength [get_ports dec_data[*]]] / 16}]
proc bus_pins {bus first count} {
    set names {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}

set state_pins {}
for {set state 0} {$state < 16} {incr state} {
    if {$state < 8} {
        set bus list_lo
        set first [expr {2 * $state}]
    } else {
        set bus list_hi
        set first [expr {2 * $state - 16}]
    }
    lappend state_pins {*}[bus_pins $bus [expr {$first * $list_bits}] $list_bits]
    lappend state_pins {*}[bus_pins list_out [expr {$state * $list_bits}] $list_bits]
    lappend state_pins {*}[bus_pins dec_data [expr {$state * $depth}] $depth]
    lappend state_pins {*}[bus_pins $bus [expr {($first + 1) * $list_bits}] $list_bits]
}

set control_pins {}
foreach pattern {clk rst_n step_start step_last bm_data[*] part_index[*] test_mode scan_en scan_in[*] scan_out[*] dec_valid} {
    lappend control_pins {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}

set all_pins [lsort [lmap port [get_ports *] {get_name $port}]]
if {[lsort [concat $state_pins $control_pins]] ne $all_pins} {
    error "pin order does not cover the ports of lvd_acs exactly"
}

# The east edge takes a share of the list pins
# With a third of them east, the south edge's pins crowded met2 and met4 so
# that global routing overflowed along the south edge next to the corner,
# while met3 behind the east pins stayed a third used.
set east_list_count [expr {round([llength [lsearch -all $state_pins list_*]] * $east_list_share)}]
set list_count 0
set east_count 0
foreach pin $state_pins {
    if {$list_count >= $east_list_count} {
        break
    }
    if {[string match list_* $pin]} {
        incr list_count
    }
    incr east_count
}
set east_pins [lrange $state_pins 0 [expr {$east_count - 1}]]
set south_pins [concat $control_pins [lrange $state_pins $east_count end]]

# Pin slots
# Slots are the tracks of the pin layers along each edge, outside the corner
# keep-outs. On met4 we skip the tracks that the supply straps cover.
proc track_slots {layer axis low high} {
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set slots {}
    foreach position [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}] {
        set position [expr {$position / double($dbu)}]
        if {$position >= $low && $position <= $high} {
            lappend slots [list $position $layer]
        }
    }
    return $slots
}

set east_slots {}
foreach layer $pin_east_layers {
    lappend east_slots {*}[track_slots $layer y $pin_corner_keepout [expr {$die_height - $pin_corner_keepout}]]
}
set east_slots [lsort -real -decreasing -index 0 $east_slots]

set strap_metal [$tech findLayer $strap_layer]
set strap_clearance [expr {$strap_width / 2 + ([$strap_metal getSpacing] + [$strap_metal getWidth] / 2.0) / $dbu}]
set south_slots {}
foreach layer $pin_south_layers {
    foreach slot [track_slots $layer x $pin_corner_keepout [expr {$die_width - $pin_corner_keepout}]] {
        set x [lindex $slot 0]
        if {$layer eq $strap_layer} {
            set from_strap [expr {fmod($x - $core_margin_x - $strap_offset, $strap_pitch / 2)}]
            set from_strap [expr {min(abs($from_strap), $strap_pitch / 2 - abs($from_strap))}]
            if {$from_strap < $strap_clearance} {
                continue
            }
        }
        lappend south_slots $slot
    }
}
set south_slots [lsort -real -decreasing -index 0 $south_slots]

# Pin placement
# Each edge's pins spread evenly over its slots.
set pin_report [open $build/floorplan_pins.rpt w]
foreach edge {east south} {
    set pins [set ${edge}_pins]
    set slots [set ${edge}_slots]
    set step [expr {[llength $slots] / double([llength $pins])}]
    if {$step < 1.0} {
        error "$edge edge: [llength $pins] pins for [llength $slots] slots"
    }
    puts $pin_report [format "%-5s edge: %4d pins on %4d slots, %.0f%% of the tracks" \
        $edge [llength $pins] [llength $slots] [expr {100.0 / $step}]]

    set index 0
    foreach pin $pins {
        lassign [lindex $slots [expr {int(($index + 0.5) * $step)}]] position layer
        set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
        if {$edge eq "east"} {
            place_pin -pin_name $pin -layer $layer -pin_size [list $pin_length $width] \
                -location [list [expr {$die_width - $pin_length / 2}] $position]
        } else {
            place_pin -pin_name $pin -layer $layer -pin_size [list $width $pin_length] \
                -location [list $position [expr {$pin_length / 2}]]
        }
        incr index
    }
}
close $pin_report

# Edge keep-outs
# Partial blockages along the pin edges, a depth and a density for each, leave
# the router room to bring about 1,800 pins into the core. They also keep the
# port registers out of the edge rows, which the port buffers fill after
# global placement: at 8 um and 50% those rows were full, and global routing
# overflowed along both edges.
set core_right [expr {$core_margin_x + $core_width}]
set core_top [expr {$core_margin_y + $core_height}]
lassign $edge_keepout_east depth density
create_blockage -max_density $density \
    -region [list [expr {$core_right - $depth}] $core_margin_y $core_right $core_top]
lassign $edge_keepout_south depth density
create_blockage -max_density $density \
    -region [list $core_margin_x $core_margin_y [expr {$core_right - [lindex $edge_keepout_east 0]}] [expr {$core_margin_y + $depth}]]

# Reports
report_to $build/floorplan_area.rpt {report_design_area}
write_db $build/floorplan.odb
