# lvd_acs power grid: met1 rails and met4 straps, which are the supply pins

source flow/common/open.tcl
source flow/lvd_acs/settings.tcl
set build $::env(BUILD_DIR)

open_design -db $build/floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
global_connect
set_voltage_domain -power VDD -ground VSS

# Grid
# The top's met5 straps land on our met4 straps wherever they cross, so the
# straps themselves are the block's supply pins.
define_pdn_grid -name core -pins $strap_layer
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers [list met1 $strap_layer]
pdngen

# Checks
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Reports
report_to $build/pdn_area.rpt {report_design_area}
write_db $build/pdn.odb

# Early abstract for the top's floorplan
file mkdir $build/early
write_abstract_lef -bloat_occupied_layers $build/early/lvd_acs.lef
