# Reset and scan checks

CHECKS_BUILD := build/checks

# The scan checks read the netlists that the sign-off runs exported, and
# start no flow stage themselves. Another stage's netlist can be written from
# its database and given on the command line, such as
#   make check-scan-lvd_acs SCAN_ACS_NETLIST=build/checks/netlists/lvd_acs/cts.v
# from build/lvd_acs/cts.odb.
SCAN_ACS_NETLIST ?= build/signoff/lvd_acs/layout/final.v
SCAN_LVD_NETLIST ?= build/signoff/lvd/layout/final.v

.PHONY: check-reset check-white-box check-scan-lvd_acs check-scan-lvd ci-reset ci-white-box ci-antenna-measure checks-force

check-reset:
	python3 scripts/reset_xsim.py --work $(CHECKS_BUILD)/reset

# The bench's checks inside the design are built only here, on the RTL, since
# the sign-off bench also runs on the netlists.
check-white-box:
	python3 scripts/bench_white_box.py --work $(CHECKS_BUILD)/white-box

check-scan-lvd_acs:
	python3 scripts/scan_flush.py --top lvd_acs --work $(CHECKS_BUILD)/scan-lvd_acs \
		$(SCAN_ACS_NETLIST)

check-scan-lvd:
	python3 scripts/scan_flush.py --top lvd --work $(CHECKS_BUILD)/scan-lvd \
		$(SCAN_LVD_NETLIST) $(SCAN_ACS_NETLIST)

# Antennas on the merged GDS
# KLayout's antenna check on the top's GDS, with the metal and gates inside
# the partitions and the SRAMs, layer by layer in the order of manufacture, by
# the technology LEF's ratios (scripts/antenna_gds.py). The sign-off antenna
# check reads the partitions' and SRAMs' LEF views instead.
ANTENNA_GDS ?= build/lvd/6_final.gds
ANTENNA_DEF ?= build/lvd/6_final.def
ANTENNA_TOP ?= lvd
ANTENNA_THREADS ?= 8

.PHONY: check-antenna-gds

check-antenna-gds:
	python3 scripts/antenna_gds.py --gds $(ANTENNA_GDS) --top $(ANTENNA_TOP) --def $(ANTENNA_DEF) \
		--tech-lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
		--lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
		--lef $(LVD_SRAM_DIR)/lef/$(LVD_SRAM).lef --lef $(LVD_ACS_LEF) \
		--block lvd_acs=$(LVD_ACS_DEF) --threads $(ANTENNA_THREADS) \
		--work $(CHECKS_BUILD)/antenna-gds --report $(CHECKS_BUILD)/antenna-gds.rpt

# The database is no prerequisite, so that make never rebuilds a flow stage
# for it, and the netlist is written afresh each time.
$(CHECKS_BUILD)/netlists/%.v: checks-force
	@test -f build/$*.odb || { echo "no build/$*.odb"; exit 1; }
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' build/$*.odb $@ > $@.tcl
	openroad -no_init -no_splash -threads 1 -exit $@.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# Port budgets
# Each mode and corner takes two sta sessions: the partition alone writes its
# constraints as read on its own layout, which names its reference register,
# and the flat session reads the shares in every copy. A table left by an
# earlier run is removed first, so a failed session leaves no figures behind.
# One budget can be replaced for a trial, such as
#   make check-budgets BUDGET_OVERRIDE=list_hi:setup=4.0
BUDGET_BUILD ?= $(CHECKS_BUILD)/budgets
BUDGET_OVERRIDE ?=

.PHONY: check-budgets

check-budgets:
	@mkdir -p $(BUDGET_BUILD); \
	budget_status=0; tables=; \
	for mode in $(MEASURE_MODES); do \
		for corner in $(MEASURE_CORNERS); do \
			name=$(BUDGET_BUILD)/$$mode.$$corner; \
			rm -f $$name.sdc $$name.tsv; \
			case $$corner in ss_*) sram_lib=$(MEASURE_SRAM_LIB_SLOW) ;; ff_*) sram_lib=$(MEASURE_SRAM_LIB_FAST) ;; *) sram_lib= ;; esac; \
			export FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP=$(MEASURE_TOP) FLAT_ACS=$(MEASURE_ACS) \
				FLAT_TOP_NETLIST=$(MEASURE_TOP_NETLIST) FLAT_ACS_NETLIST=$(MEASURE_ACS_NETLIST) \
				FLAT_TOP_SPEF=$(MEASURE_TOP_PARASITICS)/$$corner.spef FLAT_ACS_SPEF=$(MEASURE_ACS_PARASITICS)/$$corner.spef \
				FLAT_SRAM_LIB=$$sram_lib BUDGET_PARTITION_SDC=$$name.sdc BUDGET_OUT=$$name.tsv; \
			sta -no_init -no_splash -threads $(MEASURE_THREADS) -exit scripts/partition_constraints.tcl > $$name.partition.log 2>&1 && \
			sta -no_init -no_splash -threads $(MEASURE_THREADS) -exit scripts/port_budgets.tcl > $$name.log 2>&1 || \
				{ budget_status=1; cat $$name.partition.log $$name.log 2>/dev/null | grep "^FAIL" || echo "FAIL: session $$mode $$corner stopped, see $$name.log"; }; \
			tables="$$tables $$name.tsv"; \
		done; \
	done; \
	python3 scripts/port_budgets.py --report $(BUDGET_BUILD)/report.txt $(addprefix --budget ,$(BUDGET_OVERRIDE)) $$tables || budget_status=1; \
	test $$budget_status = 0

# Landing checks
ci-reset:
	@$(call CI_RECORD,python3 scripts/reset_xsim.py --work build/ci/reset > build/ci/reset.log 2>&1,reset)

ci-white-box:
	@$(call CI_RECORD,python3 scripts/bench_white_box.py --work build/ci/white-box > build/ci/white-box.log 2>&1,white-box)

# The merged-GDS antenna measure on its drawn test layout (tests/cases/antenna)
ci-antenna-measure:
	@$(call CI_RECORD,python3 scripts/test_antenna_gds.py --work build/ci/antenna-measure \
		--tech-lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef > build/ci/antenna-measure.log 2>&1,antenna-measure)

checks-force:
