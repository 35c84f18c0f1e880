# lvd_acs scan replacement: every flop becomes a mux-D scan flop

source flow/common/open.tcl
source flow/lvd_acs/settings.tcl
set build $::env(BUILD_DIR)

open_design -netlist $build/1_synth.v -top lvd_acs

# Swap each flop for the scan flop of the same function and drive
# OpenROAD's scan_replace picks sdfrbp, which carries an unused Q_N, and
# swapMaster refuses masters with more pins, so we rebuild each flop here.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [instances_of sky130_fd_sc_hd__df*] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set scan_master [$db findMaster [regsub {__df} $master {__sdf}]]
    if {$scan_master eq "NULL"} {
        error "no scan flop for $master ($name)"
    }

    set scan_flop [odb::dbInst_create $block $scan_master "${name}_scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}

# Report
set report [open $build/scan.rpt w]
puts $report "scan flops: $swapped"
set counts {}
foreach inst [$block getInsts] {
    dict incr counts [[$inst getMaster] getName]
}
foreach master [lsort [dict keys $counts]] {
    if {[regexp {__(s?df|sdl|dl)} $master]} {
        puts $report [format "%-32s %6d" $master [dict get $counts $master]]
    }
}
close $report

write_db $build/scan.odb
