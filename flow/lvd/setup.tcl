# Session setup of the top's stages

source flow/lvd/settings.tcl
set build $::env(LVD_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# Open the netlist or a stage database
# The SRAM's typical view serves both corners. The flow leaves the test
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
    read_liberty -corner ss $::env(LVD_SRAM_LIB)
    read_liberty -corner ff $::env(LVD_SRAM_LIB)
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
# spread each fence's cells over its box in the placer's order in x and in y,
# and detailed placement legalizes them there.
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
        set count [llength $insts]
        set by_x [lsort -integer -index 1 [lmap inst $insts {list $inst [lindex [$inst getLocation] 0]}]]
        set by_y [lsort -integer -index 1 [lmap inst $insts {list $inst [lindex [$inst getLocation] 1]}]]
        set rank 0
        foreach entry $by_x {
            set inst [lindex $entry 0]
            set width [[$inst getMaster] getWidth]
            set x [expr {$x0 + round(($rank + 0.5) / $count * ($x1 - $x0)) - $width / 2}]
            dict set spread $inst x [expr {max($x0, min($x1 - $width, $x))}]
            incr rank
        }
        set rank 0
        foreach entry $by_y {
            set inst [lindex $entry 0]
            set height [[$inst getMaster] getHeight]
            set y [expr {$y0 + round(($rank + 0.5) / $count * ($y1 - $y0)) - $height / 2}]
            dict set spread $inst y [expr {max($y0, min($y1 - $height, $y))}]
            incr rank
        }
        foreach inst $insts {
            $inst setLocation [dict get $spread $inst x] [dict get $spread $inst y]
        }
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
