# Timing model of one level at one corner

source flow/common/open.tcl
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)

# One corner a session
# With several corners loaded, every arc would get the slow clock-to-output.
define_corners $corner
read_liberty -corner $corner $corner_lib($corner)
foreach lib $::env(HANDOFF_MACRO_LIBS) {
    read_liberty -corner $corner [string map [list CORNER $corner] $lib]
}
read_db $::env(HANDOFF_DB)
read_spef -corner $corner $::env(HANDOFF_SPEF)

# Constraints
# The SDC comes after the parasitics, so that its reference pin is the
# register nearest the mean arrival of the routed tree.
set ::clock_tree_built 1

# The model leaves out the port drivers, which the level above provides
# itself. The top's SDC sets them with no switch for views, so
# set_driving_cell is ignored while the constraints are read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_constraints constraints/$level.func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# Test controls
# scan_en and test_mode stay free, so that one model times both modes.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

write_timing_model -library_name ${level}_$corner -cell_name $level $::env(HANDOFF_LIB)

puts "handoff: done"
