# ORFS settings for synthesis of the decoder top
export DESIGN_NAME = lvd
export DESIGN_NICKNAME = lvd
export PLATFORM = sky130hd

export VERILOG_FILES = $(LVD_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/lvd.func.sdc

# Hard macros
# The SRAM comes in as a Liberty cell. The partition is a black box of its own
# RTL ports, since its Liberty cell carries none of the RTL's parameters.
export ADDITIONAL_LEFS = $(LVD_SRAM_LEF) $(LVD_ACS_LEF)
export ADDITIONAL_LIBS = $(LVD_SRAM_LIB)
export SYNTH_BLACKBOXES = lvd_acs
export SYNTH_CANONICALIZE_TCL = flow/lvd/canonicalize.tcl

# Hierarchy
# Every unit stays a module of its own, so that the floorplan can fence its
# cells by instance name.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Mapping
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 12500
export SYNTH_REPEATABLE_BUILD = 1
