# Extraction of a routed layout's DEF for an ECO stage
#
# The ECO stages repair on the route stage's extracted wires. Extracting in
# the ECO's own session leaves the wires in a form that the detailed router
# then refuses (DRT-1010, an unsupported non-orthogonal wire, on nets that the
# ECO had not touched: an early try of run 35), so the extraction runs here, in a
# session of its own, and the ECO reads the SPEF files. Cells that share a
# net's name are renamed first, as the ECO renames them, so that the SPEF's
# names match the ECO's.
#
# Environment: ECO_LIBS (Liberty files of one corner, which the writer of the
# SPEF reads pin directions from), ECO_LEFS (LEF files, technology first),
# ECO_DEF, ECO_SPEF_SS and ECO_SPEF_FF (output files), NUM_CORES.

source flow/common/open.tcl
source flow/common/rename_cells.tcl

set_thread_count $::env(NUM_CORES)
foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)
puts "eco_extract: [rename_clashing_cells] cells renamed"
foreach {rc spef} [list max $::env(ECO_SPEF_SS) min $::env(ECO_SPEF_FF)] {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
    write_spef $spef
}
