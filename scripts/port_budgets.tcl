# The top's share of every lvd_acs port budget in each copy, from flat timing
# across both levels, counted from the copy's reference register (the one at
# its mean clock arrival) as the partition's input and output delays are.
# Run by sta from the project's root, one mode and corner a session; the
# check-budgets rule in flow/checks.mk sets the FLAT_* and BUDGET_* variables.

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
set partition_sdc [setting BUDGET_PARTITION_SDC]
set out [setting BUDGET_OUT]
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib

foreach file [list $cell_lib $sram_lib $top_netlist $acs_netlist $top_spef $acs_spef $sdc $partition_sdc] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}
if {[string match ss_* $corner]} {
    set check setup
} elseif {[string match ff_* $corner]} {
    set check hold
} else {
    fail "corner $corner is neither the slow nor the fast one"
}

# Partition budgets
# The partition's own constraints at this mode and corner, as written by
# scripts/partition_constraints.tcl: the clock, the port delays with their
# reference register, and the ports held by case analysis.
set period ""
set uncertainty [dict create]
set reference ""
set budgets [dict create]
set constants [dict create]
set stream [open $partition_sdc r]
foreach line [split [read $stream] \n] {
    if {[regexp {^create_clock -name clk -period (\S+)} $line -> value]} {
        set period $value
    } elseif {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) clk$} $line -> side value]} {
        dict set uncertainty $side $value
    } elseif {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{clk\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$} \
            $line -> direction value side pin port]} {
        if {$reference ne "" && $pin ne $reference} {
            fail "$partition_sdc names two reference registers, $reference and $pin"
        }
        set reference $pin
        dict set budgets $port direction $direction
        dict set budgets $port $side $value
    } elseif {[regexp {^set_(input|output)_delay } $line]} {
        fail "unread port delay in $partition_sdc: $line"
    } elseif {[regexp {^set_case_analysis (\S+) \[get_ports \{(.+)\}\]$} $line -> value port]} {
        dict set constants $port $value
    }
}
close $stream
if {$period eq "" || ![dict exists $uncertainty setup] || ![dict exists $uncertainty hold]} {
    fail "$partition_sdc has no clock clk with setup and hold uncertainty"
}
if {$reference eq "" || ![dict size $budgets]} {
    fail "$partition_sdc has no port delay against a reference register"
}
dict for {port budget} $budgets {
    if {![dict exists $budget min] || ![dict exists $budget max]} {
        fail "port $port has no [expr {[dict exists $budget min] ? "-max" : "-min"}] delay in $partition_sdc"
    }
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

# A copy whose file went to the wrong place leaves about half its pins
# without parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
foreach copy $copies {
    set missing 0
    foreach line [split $annotation \n] {
        if {[string match $copy/* [lindex [split [string trim $line]] 0]]} {
            incr missing
        }
    }
    if {$missing > 0.25 * [llength [get_cells $copy/*]]} {
        fail "parasitics of $copy left $missing pins unannotated; check the SPEF and its -path"
    }
}

# Constraints
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Pin figures in ns, empty where the timer has none
proc figure {pin property} {
    set value [get_property $pin $property]
    if {$value eq "" || [string match *INF $value]} {
        return ""
    }
    return $value
}

proc connected {pin} {
    set pins {}
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_leaf]} {
            lappend pins $other
        }
    }
    $iterator finish
    return $pins
}

proc constant {pins} {
    foreach pin $pins {
        set value [sta::pin_sim_logic_value $pin]
        if {$value in {0 1}} {
            return $value
        }
    }
    return ""
}

# Reference clock arrival in each copy
# The partition's input delays start at the late arrival of the reference
# register for setup and at its early arrival for hold, and so do its output
# delays, so the same arrival is read here in each copy.
set side [expr {$check eq "setup" ? "max" : "min"}]
set reference_arrival [dict create]
foreach copy $copies {
    set pin [get_pins -quiet $copy/$reference]
    if {[llength $pin] != 1} {
        fail "no reference register pin $copy/$reference"
    }
    set arrival [figure $pin arrival_${side}_rise]
    if {$arrival eq ""} {
        fail "$copy/$reference has no clock arrival"
    }
    dict set reference_arrival $copy $arrival
}

# Shares
# An input's share is its latest (setup) or earliest (hold) arrival at the
# copy's first cells behind the pin, less the reference arrival. An output's
# share is the output delay that would give the partition alone the flat
# required time at its driving cell, the required time coming from the loads
# outside the copy only. Both are read at the cells beside the pin, so the
# short wire between the pin and them counts on both sides of the boundary.
proc worse {value share} {
    if {$share eq ""} {
        return 1
    }
    return [expr {$::side eq "max" ? $value > $share : $value < $share}]
}

# {status share note} of one port of one copy
proc measure {copy port} {
    global budgets constants side check period uncertainty reference_arrival
    set direction [dict get $budgets $port direction]
    set clock [dict get $reference_arrival $copy]
    if {[dict exists $constants $port]} {
        return [list constant "" "case analysis [dict get $constants $port]"]
    }
    set boundary [get_pins -quiet $copy/$port]
    if {[llength $boundary] != 1} {
        return [list failed "" "no pin $copy/$port"]
    }
    set drivers {}
    set loads {}
    set outside_loads {}
    foreach pin [connected $boundary] {
        if {[string match $copy/* [get_full_name $pin]]} {
            if {[$pin is_driver]} {
                lappend drivers $pin
            } elseif {[$pin is_load]} {
                lappend loads $pin
            }
        } elseif {[$pin is_load]} {
            lappend outside_loads $pin
        }
    }

    set share ""
    set cell ""
    if {$direction eq "input"} {
        set tied [constant $loads]
        if {$tied ne ""} {
            return [list constant "" "tied $tied"]
        }
        foreach pin $loads {
            foreach edge {rise fall} {
                set arrival [figure $pin arrival_${side}_$edge]
                if {$arrival eq "" || [figure $pin slack_${side}_$edge] eq ""} {
                    continue
                }
                set value [expr {$arrival - $clock}]
                if {[worse $value $share]} {
                    set share $value
                    set cell [get_full_name $pin]
                }
            }
        }
    } else {
        if {[llength $drivers] != 1} {
            return [list failed "" "[llength $drivers] drivers inside the copy"]
        }
        set driver [lindex $drivers 0]
        set tied [constant $drivers]
        if {$tied ne ""} {
            return [list constant "" "tied $tied"]
        }
        foreach pin $outside_loads {
            if {[$pin is_top_level_port]} {
                return [list failed "" "drives the top's port [get_full_name $pin] with no cell between"]
            }
        }
        foreach edge {rise fall} {
            set arrival [figure $driver arrival_${side}_$edge]
            if {$arrival eq ""} {
                continue
            }
            foreach pin $outside_loads {
                set slack [figure $pin slack_${side}_$edge]
                if {$slack eq ""} {
                    continue
                }
                if {$side eq "max"} {
                    set value [expr {$period + $clock - [dict get $uncertainty setup] - ($arrival + $slack)}]
                } else {
                    set value [expr {$clock + [dict get $uncertainty hold] - ($arrival - $slack)}]
                }
                if {[worse $value $share]} {
                    set share $value
                    set cell [get_full_name $pin]
                }
            }
        }
    }
    if {$share eq ""} {
        return [list failed "" "no $check path through the pin"]
    }
    return [list measured [format %.4f $share] $cell]
}

sta::worst_slack_cmd $side
set results [dict create]
set unmeasured {}
foreach copy $copies {
    foreach port [lsort -dictionary [dict keys $budgets]] {
        set result [measure $copy $port]
        dict set results $copy $port $result
        if {[lindex $result 0] eq "failed" && [dict get $budgets $port direction] eq "input"
                && [llength [get_pins -quiet $copy/$port]]} {
            lappend unmeasured $copy $port
        }
    }
}

# Inputs that the top declares free of this check
# The top gives rst_n no hold relation in shift, where the tester moves it
# only between bursts, so no arrival reaches the copies. To still read the
# flight, we lift such exceptions from the top's ports in the pin's fan-in
# and measure again; the note names the lifted port.
if {[llength $unmeasured]} {
    set lifted [dict create]
    foreach {copy port} $unmeasured {
        foreach start [get_fanin -to [get_pins $copy/$port] -startpoints_only -flat] {
            if {[$start is_top_level_port]} {
                dict set lifted [get_full_name $start] 1
            }
        }
    }
    foreach name [dict keys $lifted] {
        unset_path_exceptions -$check -from [get_ports $name]
    }
    foreach {copy port} $unmeasured {
        lassign [measure $copy $port] status share note
        if {$status eq "measured"} {
            set note "$note, with the top's $check exceptions from [join [dict keys $lifted] {, }] lifted"
        }
        dict set results $copy $port [list $status $share $note]
    }
}

# Table for scripts/port_budgets.py
set failures 0
file mkdir [file dirname $out]
set stream [open $out w]
puts $stream "# mode $mode corner $corner check $check period $period uncertainty [dict get $uncertainty $check] reference $reference"
dict for {copy arrival} $reference_arrival {
    puts $stream "# reference $copy $arrival"
}
if {$estimate} {
    puts $stream "# parasitics estimated"
}
puts $stream [join {mode corner check copy port direction status share budget note} \t]
dict for {copy ports} $results {
    dict for {port result} $ports {
        lassign $result status share note
        if {$status eq "failed"} {
            incr failures
        }
        set budget [dict get $budgets $port $side]
        puts $stream [join [list $mode $corner $check $copy $port [dict get $budgets $port direction] $status $share $budget $note] \t]
    }
}
puts $stream "# end, $failures failed"
close $stream

if {$failures} {
    fail "$failures pins could not be measured (mode $mode, $corner); see $out"
}
puts "PASS: every pin measured or held constant (mode $mode, $corner), written to $out"
