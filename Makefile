# Pontoon-LVD build, test and sign-off

SHELL := /bin/bash
export TMPDIR := /tmp
SIGNOFF_JOBS ?= 4

.PHONY: all test model cases signoff signoff-lvd_acs signoff-lvd handoff clean
all: lvd-place

include flow/lvd_acs.mk
include flow/lvd.mk
include flow/checks.mk
include flow/measure.mk

# Reference model and vectors
model:
	python3 model/check_model.py

cases:
	python3 model/gen_cases.py

# Landing checks
# Each part leaves build/ci/PART.pass or PART.fail, and the summary counts
# them, so one failing part does not hide the others.
CI_PARTS := model cases reset function-lvd function-lvd_acs flow-lvd_acs early-lvd
CI_RECORD = { $(1) && touch build/ci/$(2).pass || touch build/ci/$(2).fail; }

test:
	@rm -rf build/ci && mkdir -p build/ci
	-@$(MAKE) --no-print-directory -k -j 4 $(addprefix ci-,$(CI_PARTS))
	@python3 scripts/ci_summary.py build/ci $(CI_PARTS)

ci-model:
	@$(call CI_RECORD,python3 model/check_model.py > build/ci/model.log 2>&1,model)

ci-cases:
	@$(call CI_RECORD,python3 model/gen_cases.py --output build/ci/cases > build/ci/cases.log 2>&1 && diff -r tests/cases build/ci/cases >> build/ci/cases.log,cases)

ci-function-lvd:
	@$(call CI_RECORD,signoff run signoff/lvd.toml -j $(SIGNOFF_JOBS) --only lock$(COMMA)design$(COMMA)bench$(COMMA)coverage$(COMMA)mutants --out build/ci/function-lvd > build/ci/function-lvd.log 2>&1,function-lvd)

ci-function-lvd_acs:
	@$(call CI_RECORD,signoff run signoff/lvd_acs.toml -j $(SIGNOFF_JOBS) --only lock$(COMMA)design$(COMMA)bench$(COMMA)coverage$(COMMA)mutants --out build/ci/function-lvd_acs > build/ci/function-lvd_acs.log 2>&1,function-lvd_acs)

ci-flow-lvd_acs:
	@$(call CI_RECORD,$(MAKE) --no-print-directory lvd_acs-ci lvd_acs-check > build/ci/flow-lvd_acs.log 2>&1 && signoff run signoff/lvd_acs.toml -j $(SIGNOFF_JOBS) --early $(LVD_ACS_EARLY_DB) --out build/ci/early-lvd_acs >> build/ci/flow-lvd_acs.log 2>&1,flow-lvd_acs)

# The top's floorplan needs the routed partition's views, so CI holds the
# top's constraints to its limits on the synthesized netlist.
ci-early-lvd:
	@$(call CI_RECORD,$(MAKE) --no-print-directory $(LVD_BUILD)/synth.v > build/ci/early-lvd.log 2>&1 && signoff run signoff/lvd.toml -j $(SIGNOFF_JOBS) --early $(LVD_BUILD)/synth.v --out build/ci/early-lvd-signoff >> build/ci/early-lvd.log 2>&1,early-lvd)

COMMA := ,

# Sign-off
# Every level is rebuilt to GDS, the partition is judged before the top, whose
# levels check reads the partition's run, and then come the project's own
# checks on the final netlists and parasitics. Each part leaves
# build/signoff/PART.pass or .fail and its log, so a failing part does not hide
# the others, and the summary fails when any part failed. The parts run one
# after another in the order listed.
SIGNOFF_PARTS := signoff-lvd_acs signoff-lvd check-reset check-scan-lvd_acs check-scan-lvd \
	check-flat-timing check-traceback check-hierarchy

signoff:
	@mkdir -p build/signoff && rm -f build/signoff/*.pass build/signoff/*.fail
	-@$(MAKE) --no-print-directory -k $(addprefix record-,$(SIGNOFF_PARTS))
	@python3 scripts/ci_summary.py build/signoff $(SIGNOFF_PARTS)

record-%:
	@mkdir -p build/signoff
	@{ $(MAKE) --no-print-directory $* > build/signoff/$*.log 2>&1 && touch build/signoff/$*.pass; } || touch build/signoff/$*.fail

signoff-lvd_acs: lvd_acs-final
	signoff run signoff/lvd_acs.toml -j $(SIGNOFF_JOBS) --out build/signoff/lvd_acs

signoff-lvd: lvd-final
	signoff run signoff/lvd.toml -j $(SIGNOFF_JOBS) --out build/signoff/lvd

# Hand-off views
# GDS, netlists, SPEF and SDC of both levels, and the partition's LEF and
# Liberty, as the sign-off runs read them. The SDC files source each other
# and the sign-off command's port budget procedures by their project paths.
HANDOFF := build/handoff

handoff:
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp build/lvd/6_final.gds $(HANDOFF)/lvd.gds
	cp build/lvd_acs/lvd_acs.gds $(HANDOFF)/lvd_acs.gds
	cp build/lvd_acs/lvd_acs.lef build/lvd_acs/lvd_acs_ss.lib build/lvd_acs/lvd_acs_tt.lib build/lvd_acs/lvd_acs_ff.lib $(HANDOFF)/
	for level in lvd lvd_acs; do \
		cp build/signoff/$$level/layout/final.v $(HANDOFF)/$$level.v || exit 1; \
		for spef in build/signoff/$$level/parasitics/*.spef; do cp $$spef $(HANDOFF)/$$level.$$(basename $$spef) || exit 1; done; \
		cp constraints/$$level.func.sdc constraints/$$level.shift.sdc constraints/$$level.ports.sdc $(HANDOFF)/ || exit 1; \
	done
	ls -l $(HANDOFF)

clean:
	rm -rf build/*
