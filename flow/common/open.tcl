# Session setup shared by the stage scripts of every level

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# Liberty of the standard cells by corner name
array set corner_lib [list \
    ss $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
    tt $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib \
    ff $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]

# Open a gate netlist (-netlist, -top) or a stage database (-db) with the
# Liberty of some corners, setup at ss and hold at ff by default, and read the
# constraints (-sdc)
proc open_design {args} {
    global platform_dir corner_lib
    array set option {-netlist "" -top "" -db "" -corners {ss ff} -sdc ""}
    array set option $args

    set_thread_count $::env(NUM_CORES)

    define_corners {*}$option(-corners)
    foreach corner $option(-corners) {
        read_liberty -corner $corner $corner_lib($corner)
    }

    if {$option(-db) ne ""} {
        read_db $option(-db)
    } else {
        read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
        read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
        read_verilog $option(-netlist)
        link_design $option(-top)
    }

    # Probe cells carry met5 and the low-power cells want their own supplies
    set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}]

    if {$option(-sdc) ne ""} {
        read_constraints $option(-sdc)
    }
    source $platform_dir/setRC.tcl
}

# Read an SDC file, where a constraint that matches nothing is an error, not a
# warning
proc read_constraints {file} {
    tee -quiet -variable sdc_log [list read_sdc $file]
    puts -nonewline $sdc_log
    if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $sdc_log warning]} {
        error "$file: $warning"
    }
}

# Extract the routed layout with the sky130A rules of one RC corner (max, nom
# or min) into a SPEF file, and read it for a timing corner
proc read_extracted {rc corner spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
    write_spef $spef
    read_spef -corner $corner $spef
}

# Instances whose master name matches a glob pattern
proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Run report commands into one file
proc report_to {file commands} {
    close [open $file w]
    foreach command $commands {
        tee -quiet -append -file $file $command
    }
}

# Worst setup paths at one corner: slack, logic depth, start and end
proc report_worst_paths {corner count} {
    puts [format "%8s %6s  %s" slack depth "start -> end"]
    foreach path [find_timing_paths -path_delay max -scenes $corner -group_path_count $count -sort_by_slack] {
        set depth [expr {([llength [get_property $path points]] - 2) / 2}]
        puts [format "%8.3f %6d  %s -> %s" [get_property $path slack] $depth \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# Worst setup and hold slack at each corner
proc report_corner_slack {corners} {
    foreach corner $corners {
        foreach delay {max min} {
            set slacks [lmap path [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] {get_property $path slack}]
            set worst [expr {[llength $slacks] ? [format %.3f [tcl::mathfunc::min {*}$slacks]] : "none"}]
            puts [format "%-3s %-5s worst slack %s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] $worst]
        }
    }
}
