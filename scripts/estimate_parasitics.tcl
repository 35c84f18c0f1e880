# Database, netlist and estimated parasitics of a placed database, laid out
# as a sign-off run leaves them (layout/final.odb and final.v,
# parasitics/CORNER.spef), so that the measurement scripts can run before a
# level is routed and extracted.
# Run by openroad, with ESTIMATE_DB, ESTIMATE_OUT and, for the top,
# ESTIMATE_LAYERS (the layers of the top's long nets) in the environment.

foreach name {ESTIMATE_DB ESTIMATE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
if {![file readable $::env(ESTIMATE_DB)]} {
    puts "FAIL: no database at $::env(ESTIMATE_DB)"
    exit 1
}

set out $::env(ESTIMATE_OUT)
file mkdir $out/layout $out/parasitics
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [split [expr {[info exists ::env(ESTIMATE_LIBS)] ? $::env(ESTIMATE_LIBS) : ""}]] {
    if {$lib ne ""} {
        read_liberty $lib
    }
}
read_db $::env(ESTIMATE_DB)
write_db $out/layout/final.odb
write_verilog $out/layout/final.v

source $platform_dir/setRC.tcl
if {[info exists ::env(ESTIMATE_LAYERS)] && $::env(ESTIMATE_LAYERS) ne ""} {
    set_wire_rc -signal -layers $::env(ESTIMATE_LAYERS)
}
set spef $out/parasitics/estimate.spef
estimate_parasitics -placement -spef_file $spef

# Both corners get the same estimate, which has one wire RC. The first line
# marks the file as an estimate, and the flat timing report says so.
set stream [open $spef r]
set body [read $stream]
close $stream
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    set stream [open $out/parasitics/$corner.spef w]
    puts $stream "// estimated from placement of [file normalize $::env(ESTIMATE_DB)], not extracted"
    puts -nonewline $stream $body
    close $stream
}
file delete $spef
puts "wrote $out/layout/final.odb, final.v and estimated parasitics under $out/parasitics"
