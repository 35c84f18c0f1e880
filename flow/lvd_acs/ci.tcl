# lvd_acs landing checks on the placed partition, one mode a session

source flow/common/open.tcl
set mode $::env(CI_MODE)
set failures {}

# Constraints
# open_design stops on a constraint that matches nothing.
open_design -db $::env(CI_DB) -corners ss -sdc constraints/lvd_acs.$mode.sdc

tee -quiet -variable setup_log {check_setup -verbose}
puts -nonewline $setup_log
if {[string trim $setup_log] ne ""} {
    lappend failures "check_setup in $mode mode: [lindex [split [string trim $setup_log] \n] 0]"
}

# Cells
# Only the platform's standard cells may stand in the partition.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || ![string match sky130_fd_sc_hd__* [$master getName]]} {
        lappend failures "illegal master [$master getName] ([$master getType]) for [$inst getName]"
    }
}

# Supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] not on $wanted"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

# Verdict
foreach failure [lrange $failures 0 19] {
    puts "FAIL: $failure"
}
if {[llength $failures]} {
    error "[llength $failures] landing checks failed in $mode mode"
}
puts "lvd_acs landing checks passed in $mode mode"
