# Flat timing of the decoder across both levels, one mode and one corner a
# session. Run by sta from the project's root; flow/measure.mk sets the
# FLAT_* variables.

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc ns {value} {
    return [format %.3f $value]
}

# Inputs
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER ss_100C_1v60]
set top_dir [setting FLAT_TOP build/signoff/lvd]
set acs_dir [setting FLAT_ACS build/signoff/lvd_acs]
set top_netlist [setting FLAT_TOP_NETLIST $top_dir/layout/final.v]
set acs_netlist [setting FLAT_ACS_NETLIST $acs_dir/layout/final.v]
set top_spef [setting FLAT_TOP_SPEF $top_dir/parasitics/$corner.spef]
set acs_spef [setting FLAT_ACS_SPEF $acs_dir/parasitics/$corner.spef]
set sram_lib [setting FLAT_SRAM_LIB build/lvd/views/sky130_sram_2kbyte_1rw1r_32x512_8_$corner.lib]
set sdc [setting FLAT_SDC constraints/lvd.$mode.sdc]
set copies [setting FLAT_COPIES "u_acs0 u_acs1 u_acs2 u_acs3"]
set min_slack [setting FLAT_MIN_SLACK 0.0]
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib

foreach file [list $cell_lib $sram_lib $top_netlist $acs_netlist $top_spef $acs_spef $sdc] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}
if {[string match ss_* $corner]} {
    set checks {setup hold}
} elseif {[string match ff_* $corner]} {
    set checks {hold}
} else {
    fail "corner $corner is neither the slow nor the fast one"
}

# Netlists
# The partition's netlist defines module lvd_acs, so every copy links as a
# hierarchical instance instead of the Liberty view.
read_liberty $cell_lib
read_liberty $sram_lib
read_verilog $acs_netlist
read_verilog $top_netlist
link_design lvd

foreach copy $copies {
    set instance [get_cells -quiet $copy]
    if {[llength $instance] != 1 || ![get_property $instance is_hierarchical]} {
        fail "$copy is not a hierarchical instance of the top"
    }
}

# Parasitics
# An estimate carries a comment in its first line, and the report marks the
# whole run as an estimate when either level's file is one.
proc estimated {file} {
    set stream [open $file r]
    set first [gets $stream]
    close $stream
    return [string match "// estimated*" $first]
}
set estimate [expr {[estimated $top_spef] || [estimated $acs_spef]}]

read_spef $top_spef
foreach copy $copies {
    read_spef -path $copy $acs_spef
}

# Pins left without parasitics, by level. A level whose file went to the
# wrong place shows about half as many as it has cells, a good one far fewer.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing [dict create top 0]
foreach copy $copies {
    dict set missing $copy 0
}
foreach line [split $annotation \n] {
    set name [lindex [split [string trim $line]] 0]
    if {$name eq "" || [string match Found* $line]} {
        continue
    }
    set level top
    foreach copy $copies {
        if {[string match $copy/* $name]} {
            set level $copy
        }
    }
    dict incr missing $level
}

# Registers by level
set registers [dict create top {}]
foreach copy $copies {
    dict set registers $copy {}
}
foreach cell [all_registers -cells] {
    set level top
    foreach copy $copies {
        if {[string match $copy/* [get_full_name $cell]]} {
            set level $copy
        }
    }
    dict lappend registers $level $cell
}
foreach level [dict keys $registers] {
    if {![llength [dict get $registers $level]]} {
        fail "no register found in $level"
    }
    set size [llength [get_cells [expr {$level eq "top" ? "*" : "$level/*"}]]]
    if {[dict get $missing $level] > 0.25 * $size} {
        fail "parasitics of $level left [dict get $missing $level] pins unannotated; check the SPEF and its -path"
    }
}

# Constraints
# As in sign-off, the SDC sees a built tree, so its port budgets count from
# the mean clock arrival.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Slack of a set of paths
proc worst {side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    return [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
}

proc summary {side} {
    set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0.0]
    set tns 0.0
    set count 0
    foreach end $ends {
        set slack [get_property $end slack]
        if {$slack < 0} {
            set tns [expr {$tns + $slack}]
            incr count
        }
    }
    return [list $tns $count]
}

# The partition's own worst slack from its sign-off report, empty before
# there is one
proc alone_slack {folder check} {
    set file $folder/report.json
    if {![file readable $file]} {
        return ""
    }
    set stream [open $file r]
    set text [read $stream]
    close $stream
    if {[regexp "\"${check}_slack_ns\": (-?\[0-9.eE+-\]+)" $text -> value]} {
        return $value
    }
    return ""
}

# Report
set failures {}
puts "flat timing of lvd, mode $mode, corner $corner"
puts "netlists    $top_netlist, $acs_netlist in [join $copies {, }]"
if {$estimate} {
    puts "parasitics  ESTIMATE from placement, not extracted ($top_spef, $acs_spef)"
} else {
    puts "parasitics  extracted ($top_spef, $acs_spef)"
}
puts -nonewline "unannotated pins"
dict for {level count} $missing {
    puts -nonewline "  $level $count"
}
puts ""
puts -nonewline "registers  "
dict for {level cells} $registers {
    puts -nonewline "  $level [llength $cells]"
}
puts ""

foreach check $checks {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    puts "\n$check"

    set all [worst $side]
    if {![llength $all]} {
        fail "no constrained path for $check"
    }
    lassign [summary $side] tns count
    lassign $all slack from to
    puts [format "  WNS %s ns, TNS %s ns, %d violating endpoints" [ns $slack] [ns $tns] $count]
    puts "  worst       [ns $slack]  $from -> $to"
    if {$slack < $min_slack} {
        lappend failures "$check WNS [ns $slack] ns"
    }

    # Recursion crossing, between registers of two copies
    set crossing {}
    foreach copy $copies {
        set others {}
        foreach other $copies {
            if {$other ne $copy} {
                lappend others {*}[dict get $registers $other]
            }
        }
        set path [worst $side -from [dict get $registers $copy] -to $others]
        if {![llength $path]} {
            fail "no $check path from $copy into another partition"
        }
        puts "  crossing    [ns [lindex $path 0]]  [lindex $path 1] -> [lindex $path 2]"
        if {![llength $crossing] || [lindex $path 0] < [lindex $crossing 0]} {
            set crossing $path
        }
    }
    puts "  worst crossing [ns [lindex $crossing 0]] ns, [lindex $crossing 1] -> [lindex $crossing 2]"

    # Partition to top and back
    set partition_registers [concat {*}[lmap copy $copies {dict get $registers $copy}]]
    set out [worst $side -from $partition_registers -to [dict get $registers top]]
    set in [worst $side -from [dict get $registers top] -to $partition_registers]
    if {![llength $out] || ![llength $in]} {
        fail "no $check path between the partitions and the top's registers"
    }
    puts "  to top      [ns [lindex $out 0]]  [lindex $out 1] -> [lindex $out 2]"
    puts "  from top    [ns [lindex $in 0]]  [lindex $in 1] -> [lindex $in 2]"

    # Inside each copy, as the flat clock tree sees it, beside the
    # partition's own sign-off figure
    foreach copy $copies {
        set inside [worst $side -from [dict get $registers $copy] -to [dict get $registers $copy]]
        if {[llength $inside]} {
            puts "  inside      [ns [lindex $inside 0]]  [lindex $inside 1] -> [lindex $inside 2]"
        }
    }
    set alone [alone_slack $acs_dir $check]
    puts "  partition alone [expr {$alone eq "" ? "has no sign-off figure yet" : "[ns $alone] ns in its sign-off report"}]"
}

# Clock arrivals across the boundary
# The top's clock tree balances its registers on partition paths against the
# partitions' registers. Here both are read in the one flat analysis, each
# pin at the midpoint of its early and late rising arrival, so that the
# partition's clock pin is driven by the top's own leg buffer and not by a
# stand-in driver. A partner is a top register that starts a path into a
# copy's inputs or ends a path from its outputs.
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($early) > 1e6 || abs($late) > 1e6} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}
proc in_copy {name} {
    foreach copy $::copies {
        if {[string match $copy/* $name]} {
            return 1
        }
    }
    return 0
}
set partners [dict create]
foreach copy $copies {
    foreach pin [get_fanin -to [get_pins $copy/* -filter "direction == input"] -startpoints_only -flat -trace_arcs enabled] {
        set name [get_full_name $pin]
        if {![in_copy $name] && ![$pin is_top_level_port] && [get_property $pin is_register_clock]} {
            dict set partners [get_full_name [$pin instance]] 1
        }
    }
    foreach pin [get_fanout -from [get_pins $copy/* -filter "direction == output"] -endpoints_only -flat -trace_arcs enabled] {
        set name [get_full_name $pin]
        if {![in_copy $name] && ![$pin is_top_level_port] && [get_property $pin lib_pin_name] eq "D"} {
            dict set partners [get_full_name [$pin instance]] 1
        }
    }
}
set partner_times {}
foreach cell [dict keys $partners] {
    foreach pin [get_pins -quiet $cell/CLK] {
        set value [latency $pin]
        if {$value ne ""} {
            lappend partner_times $value
        }
    }
}
set partition_times {}
puts "\nclock arrivals at register clock pins"
foreach copy $copies {
    set times {}
    foreach cell [dict get $registers $copy] {
        foreach pin [get_pins -quiet [get_full_name $cell]/CLK] {
            set value [latency $pin]
            if {$value ne ""} {
                lappend times $value
            }
        }
    }
    if {![llength $times]} {
        fail "no register of $copy has a clock arrival"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "  %s: %d registers, mean arrival %s ns (%s to %s)" $copy [llength $times] [ns $mean] \
        [ns [tcl::mathfunc::min {*}$times]] [ns [tcl::mathfunc::max {*}$times]]]
    lappend partition_times {*}$times
}
if {![llength $partner_times]} {
    fail "no top register on a partition path has a clock arrival"
}
set partner_mean [expr {[tcl::mathop::+ {*}$partner_times] / [llength $partner_times]}]
set partition_mean [expr {[tcl::mathop::+ {*}$partition_times] / [llength $partition_times]}]
puts [format "  top registers on partition paths: %d, mean arrival %s ns against the partitions' %s ns (%+.0f ps)" \
    [llength $partner_times] [ns $partner_mean] [ns $partition_mean] [expr {1000 * ($partner_mean - $partition_mean)}]]

puts ""
if {[llength $failures]} {
    puts "FAIL: [join $failures {, }] below the limit of $min_slack ns (mode $mode, $corner[expr {$estimate ? ", estimate" : ""}])"
    exit 1
}
puts "PASS: every slack at least $min_slack ns (mode $mode, $corner[expr {$estimate ? ", estimate" : ""}])"
