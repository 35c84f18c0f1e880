# Reset and scan checks

CHECKS_BUILD := build/checks

# The scan checks read the netlists that the sign-off runs exported, and
# start no flow stage themselves. Another stage's netlist can be written from
# its database and given on the command line, such as
#   make check-scan-lvd_acs SCAN_ACS_NETLIST=build/checks/netlists/lvd_acs/cts.v
# from build/lvd_acs/cts.odb.
SCAN_ACS_NETLIST ?= build/signoff/lvd_acs/layout/final.v
SCAN_LVD_NETLIST ?= build/signoff/lvd/layout/final.v

.PHONY: check-reset check-scan-lvd_acs check-scan-lvd ci-reset checks-force

check-reset:
	python3 scripts/reset_xsim.py --work $(CHECKS_BUILD)/reset

check-scan-lvd_acs:
	python3 scripts/scan_flush.py --top lvd_acs --work $(CHECKS_BUILD)/scan-lvd_acs \
		$(SCAN_ACS_NETLIST)

check-scan-lvd:
	python3 scripts/scan_flush.py --top lvd --work $(CHECKS_BUILD)/scan-lvd \
		$(SCAN_LVD_NETLIST) $(SCAN_ACS_NETLIST)

# The database is no prerequisite, so that make never rebuilds a flow stage
# for it, and the netlist is written afresh each time.
$(CHECKS_BUILD)/netlists/%.v: checks-force
	@test -f build/$*.odb || { echo "no build/$*.odb"; exit 1; }
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' build/$*.odb $@ > $@.tcl
	openroad -no_init -no_splash -threads 1 -exit $@.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# Landing checks
ci-reset:
	@$(call CI_RECORD,python3 scripts/reset_xsim.py --work build/ci/reset > build/ci/reset.log 2>&1,reset)

checks-force:
