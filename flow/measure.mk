# Measurements across the levels on the final data of both sign-off runs

MEASURE_BUILD := build/measure
MEASURE_THREADS ?= 2
MEASURE_MODES ?= func shift
MEASURE_CORNERS ?= ss_100C_1v60 ff_n40C_1v95

# Final data
MEASURE_TOP ?= build/signoff/lvd
MEASURE_ACS ?= build/signoff/lvd_acs
MEASURE_TOP_DB ?= $(MEASURE_TOP)/layout/final.odb
MEASURE_ACS_DB ?= $(MEASURE_ACS)/layout/final.odb
MEASURE_TOP_NETLIST ?= $(MEASURE_TOP)/layout/final.v
MEASURE_ACS_NETLIST ?= $(MEASURE_ACS)/layout/final.v
MEASURE_TOP_PARASITICS ?= $(MEASURE_TOP)/parasitics
MEASURE_ACS_PARASITICS ?= $(MEASURE_ACS)/parasitics
MEASURE_TOP_IR ?= $(MEASURE_TOP)/ir
MEASURE_ACS_IR ?= $(MEASURE_ACS)/ir

# Views and the databases that the start figures come from
MEASURE_SRAM_LIB_SLOW ?= build/lvd/views/sky130_sram_2kbyte_1rw1r_32x512_8_ss_100C_1v60.lib
MEASURE_SRAM_LIB_FAST ?= build/lvd/views/sky130_sram_2kbyte_1rw1r_32x512_8_ff_n40C_1v95.lib
MEASURE_ACS_LIB_SLOW ?= build/lvd_acs/lvd_acs_ss.lib
MEASURE_ACS_LIB_FAST ?= build/lvd_acs/lvd_acs_ff.lib
MEASURE_ACS_START ?= build/lvd_acs/floorplan.odb
MEASURE_TOP_START ?= build/lvd/scan.odb
MEASURE_ACS_SYNTH_STAT ?= build/lvd_acs/synth_stat.txt

# Stand-ins before routing
# measure-estimate lays out placed databases as sign-off runs would, with
# estimated parasitics, for runs such as
#   make check-measure MEASURE_TOP=build/measure/lvd MEASURE_ACS=build/measure/lvd_acs
MEASURE_ESTIMATE_TOP_DB ?= build/lvd/place.odb
MEASURE_ESTIMATE_ACS_DB ?= build/lvd_acs/cts.odb

MEASURE_OPENROAD = openroad -no_init -no_splash -threads $(MEASURE_THREADS) -exit

.PHONY: check-measure check-flat-timing check-traceback check-hierarchy measure-estimate

# Recipes
# Each is one shell command that ends in its status. check-measure runs all
# three in its own shell rather than through a recursive make, which would
# also bring in the prerequisites that the including Makefile gives them.

# One sta session for each mode and corner
MEASURE_FLAT_TIMING = mkdir -p $(MEASURE_BUILD)/flat; \
	flat_status=0; \
	for mode in $(MEASURE_MODES); do \
		for corner in $(MEASURE_CORNERS); do \
			log=$(MEASURE_BUILD)/flat/$$mode.$$corner.log; \
			case $$corner in ss_*) sram_lib=$(MEASURE_SRAM_LIB_SLOW) ;; ff_*) sram_lib=$(MEASURE_SRAM_LIB_FAST) ;; *) sram_lib= ;; esac; \
			env FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP=$(MEASURE_TOP) FLAT_ACS=$(MEASURE_ACS) \
				FLAT_TOP_NETLIST=$(MEASURE_TOP_NETLIST) FLAT_ACS_NETLIST=$(MEASURE_ACS_NETLIST) \
				FLAT_TOP_SPEF=$(MEASURE_TOP_PARASITICS)/$$corner.spef FLAT_ACS_SPEF=$(MEASURE_ACS_PARASITICS)/$$corner.spef \
				FLAT_SRAM_LIB=$$sram_lib FLAT_MIN_SLACK=$(FLAT_MIN_SLACK) \
				sta -no_init -no_splash -threads $(MEASURE_THREADS) -exit scripts/flat_timing.tcl > $$log 2>&1 || flat_status=1; \
			awk '/^flat timing/ {on = 1} (on || /^FAIL/) && !/^Warning/' $$log; \
			grep -q "^PASS" $$log || flat_status=1; \
			echo; \
		done; \
	done; \
	test $$flat_status = 0

MEASURE_TRACEBACK = mkdir -p $(MEASURE_BUILD); \
	env TRACE_DB=$(MEASURE_TOP_DB) \
		TRACE_SPEF_SLOW=$(MEASURE_TOP_PARASITICS)/ss_100C_1v60.spef TRACE_SPEF_FAST=$(MEASURE_TOP_PARASITICS)/ff_n40C_1v95.spef \
		TRACE_SRAM_LIB_SLOW=$(MEASURE_SRAM_LIB_SLOW) TRACE_SRAM_LIB_FAST=$(MEASURE_SRAM_LIB_FAST) TRACE_ACS_LIB_SLOW=$(MEASURE_ACS_LIB_SLOW) TRACE_ACS_LIB_FAST=$(MEASURE_ACS_LIB_FAST) \
		TRACE_MAX_CYCLES=$(TRACE_MAX_CYCLES) TRACE_MIN_SLACK=$(TRACE_MIN_SLACK) \
		$(MEASURE_OPENROAD) scripts/traceback_latency.tcl > $(MEASURE_BUILD)/traceback.log 2>&1; \
	trace_status=$$?; \
	awk '/^traceback read/ {on = 1} on || /^FAIL/' $(MEASURE_BUILD)/traceback.log; \
	test $$trace_status = 0 && grep -q "^PASS" $(MEASURE_BUILD)/traceback.log

MEASURE_HIERARCHY = mkdir -p $(MEASURE_BUILD); \
	python3 scripts/measure_hierarchy.py --threads $(MEASURE_THREADS) \
		--acs $(MEASURE_ACS) --top $(MEASURE_TOP) --acs-db $(MEASURE_ACS_DB) --top-db $(MEASURE_TOP_DB) \
		--acs-parasitics $(MEASURE_ACS_PARASITICS) --top-parasitics $(MEASURE_TOP_PARASITICS) \
		--acs-ir $(MEASURE_ACS_IR) --top-ir $(MEASURE_TOP_IR) \
		--acs-start $(MEASURE_ACS_START) --top-start $(MEASURE_TOP_START) --acs-synth-stat $(MEASURE_ACS_SYNTH_STAT) \
		--sram-lib-slow $(MEASURE_SRAM_LIB_SLOW) --sram-lib-fast $(MEASURE_SRAM_LIB_FAST) --acs-lib-slow $(MEASURE_ACS_LIB_SLOW) --acs-lib-fast $(MEASURE_ACS_LIB_FAST) \
		--flat-logs $(MEASURE_BUILD)/flat $(HIERARCHY_OPTIONS) > $(MEASURE_BUILD)/hierarchy.log 2>&1; \
	hierarchy_status=$$?; \
	cat $(MEASURE_BUILD)/hierarchy.log; \
	test $$hierarchy_status = 0

check-flat-timing:
	@$(MEASURE_FLAT_TIMING)

check-traceback:
	@$(MEASURE_TRACEBACK)

check-hierarchy:
	@$(MEASURE_HIERARCHY)

check-measure:
	@status=0; \
	( $(MEASURE_FLAT_TIMING) ) || status=1; \
	( $(MEASURE_TRACEBACK) ) || status=1; \
	( $(MEASURE_HIERARCHY) ) || status=1; \
	exit $$status

measure-estimate:
	@mkdir -p $(MEASURE_BUILD)
	env ESTIMATE_DB=$(MEASURE_ESTIMATE_ACS_DB) ESTIMATE_OUT=$(MEASURE_BUILD)/lvd_acs \
		$(MEASURE_OPENROAD) scripts/estimate_parasitics.tcl > $(MEASURE_BUILD)/estimate_lvd_acs.log 2>&1 || \
		{ tail -20 $(MEASURE_BUILD)/estimate_lvd_acs.log; exit 1; }
	env ESTIMATE_DB=$(MEASURE_ESTIMATE_TOP_DB) ESTIMATE_OUT=$(MEASURE_BUILD)/lvd ESTIMATE_LAYERS="met3 met4" \
		ESTIMATE_LIBS="$(MEASURE_SRAM_LIB_SLOW) $(MEASURE_ACS_LIB_SLOW)" \
		$(MEASURE_OPENROAD) scripts/estimate_parasitics.tcl > $(MEASURE_BUILD)/estimate_lvd.log 2>&1 || \
		{ tail -20 $(MEASURE_BUILD)/estimate_lvd.log; exit 1; }
