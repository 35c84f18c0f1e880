# Constraints of one level and mode, written whole with resolved values

source flow/common/open.tcl
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)

# All three corners, so that the reference pin of every port budget is the
# register nearest the mean clock arrival at each of them
set corners {ss tt ff}
define_corners {*}$corners

# Macro views named with CORNER have a file for each corner. The SRAM's
# typical view serves every corner, and each read after the first warns that
# its library already exists.
foreach corner $corners {
    read_liberty -corner $corner $corner_lib($corner)
    foreach lib $::env(HANDOFF_MACRO_LIBS) {
        read_liberty -corner $corner [string map [list CORNER $corner] $lib]
    }
}
read_db $::env(HANDOFF_DB)
foreach corner $corners {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(HANDOFF_SPEF)]
}

set ::clock_tree_built 1
read_constraints constraints/$level.$mode.sdc

write_sdc -no_timestamp -digits 6 $::env(HANDOFF_SDC)

puts "handoff: done"
