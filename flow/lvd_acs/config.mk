# ORFS settings for synthesis of the list ACS partition
export DESIGN_NAME = lvd_acs
export DESIGN_NICKNAME = lvd_acs
export PLATFORM = sky130hd

# Sources as the design description lists them
export VERILOG_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/lvd_acs.json"))["files"]))')
export SYNTH_HDL_FRONTEND = slang

# The RTL's own list depth unless a study sets another
export VERILOG_TOP_PARAMS = $(if $(LIST_DEPTH),LIST_DEPTH $(LIST_DEPTH))
export SDC_FILE = constraints/lvd_acs.func.sdc

# Mapping for speed at the slow corner
# ABC's area script maps for delay here. A full-adder cell takes 1.2 ns at the
# slow corner, so adders are left to ABC rather than mapped to those cells.
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 12500
export SYNTH_REPEATABLE_BUILD = 1
