# The partition's constraints as its own analysis reads them, at one mode and
# corner, written out for scripts/port_budgets.tcl. Run by sta from the
# project's root.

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
set acs_dir [setting FLAT_ACS build/signoff/lvd_acs]
set acs_netlist [setting FLAT_ACS_NETLIST $acs_dir/layout/final.v]
set acs_spef [setting FLAT_ACS_SPEF $acs_dir/parasitics/$corner.spef]
set sdc [setting BUDGET_ACS_SDC constraints/lvd_acs.$mode.sdc]
set out [setting BUDGET_PARTITION_SDC]
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib

foreach file [list $cell_lib $acs_netlist $acs_spef $sdc] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}

# Partition alone
read_liberty $cell_lib
read_verilog $acs_netlist
link_design lvd_acs
read_spef $acs_spef

# Constraints
# As in sign-off, the SDC sees a built tree, so the reference register of the
# port budgets is picked from this layout's clock arrivals at this corner.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

file mkdir [file dirname $out]
write_sdc -no_timestamp $out
puts "PASS: $sdc written to $out (mode $mode, $corner)"
