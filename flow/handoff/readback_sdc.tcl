# Read back one level's constraints on its final netlist

sta::set_thread_count 2
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_LEVEL)
read_spef $::env(HANDOFF_SPEF)

# The file must stand alone, with no script of the project or of the
# sign-off command behind it.
set stream [open $::env(HANDOFF_SDC)]
set text [read $stream]
close $stream
if {[regexp -line {^[ \t]*(source|proc|set|if|foreach)[ \t].*$} $text command]} {
    error "$::env(HANDOFF_SDC) does not stand alone: $command"
}
read_sdc $::env(HANDOFF_SDC)

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {![llength $clocks]} {
    error "$::env(HANDOFF_SDC) defines no clock"
}
puts "clocks: $clocks"
report_checks -path_delay max -format end

puts "handoff: done"
