# lvd_acs views for the top: Liberty of one corner, and at ss the abstract

source flow/common/open.tcl
set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)

# One corner a session
# With several corners loaded, every view would get the slow clock-to-output.
open_design -db $build/6_final.odb -corners [list $corner]

# Extracted wires
array set rc {ss max tt nom ff min}
file mkdir $build/views
read_extracted $rc($corner) $corner $build/views/lvd_acs_$corner.spef

# Constraints
# The views leave out the port drivers, which the top provides itself. The
# SDC comes after the parasitics, so that its reference pin is the register
# nearest the mean arrival of the routed tree.
set ::lvd_views 1
set ::clock_tree_built 1
read_constraints constraints/lvd_acs.func.sdc

# Clock pin transition
# The top's leg buffer drives each partition's clock pin over the pin's own
# load: its global routes gave 0.37 ns of transition there at ss (run 46).
# Written with an ideal edge, the clock tree path came out about 0.2 ns
# shorter than the insertion that flat timing reads at the top, and the top
# balanced its registers on partition paths 245 ps early (run 42). The tt
# and ff figures scale the ss one by buf_4's transition ratios
# (scripts/sram_derate.txt).
array set clock_pin_transition {ss 0.37 tt 0.22 ff 0.17}
set_input_transition $clock_pin_transition($corner) [get_ports clk]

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
