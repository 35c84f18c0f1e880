# lvd_acs views for the top: Liberty of one corner, and at ss the abstract

source flow/common/open.tcl
set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)

# One corner a session
# With several corners loaded, every view would get the slow clock-to-output.
# The views leave out the port drivers, which the top provides itself.
set ::lvd_views 1
open_design -db $build/place.odb -corners [list $corner] -sdc constraints/lvd_acs.func.sdc
estimate_parasitics -placement

# Test controls
# The top times both modes with one view, so scan_en and test_mode stay free.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Timing model
write_timing_model -library_name lvd_acs_$corner -cell_name lvd_acs $build/lvd_acs_$corner.lib

# Abstract
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build/lvd_acs.lef
}
