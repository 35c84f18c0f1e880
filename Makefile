# Pontoon-LVD build, test and sign-off

SHELL := /bin/bash
export TMPDIR := /tmp
SIGNOFF_JOBS ?= 4

.PHONY: all test model cases signoff clean
all: lvd-place

include flow/lvd_acs.mk
include flow/lvd.mk

# Reference model and vectors
model:
	python3 model/check_model.py

cases:
	python3 model/gen_cases.py

# Landing checks
# Each part leaves build/ci/PART.pass or PART.fail, and the summary counts
# them, so one failing part does not hide the others.
CI_PARTS := model cases function-lvd function-lvd_acs flow-lvd_acs early-lvd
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
	@$(call CI_RECORD,signoff run signoff/lvd.toml -j $(SIGNOFF_JOBS) --only lock$(COMMA)design$(COMMA)bench$(COMMA)mutants --out build/ci/function-lvd > build/ci/function-lvd.log 2>&1,function-lvd)

ci-function-lvd_acs:
	@$(call CI_RECORD,signoff run signoff/lvd_acs.toml -j $(SIGNOFF_JOBS) --only lock$(COMMA)design$(COMMA)bench$(COMMA)mutants --out build/ci/function-lvd_acs > build/ci/function-lvd_acs.log 2>&1,function-lvd_acs)

ci-flow-lvd_acs:
	@$(call CI_RECORD,$(MAKE) --no-print-directory lvd_acs-ci lvd_acs-check > build/ci/flow-lvd_acs.log 2>&1 && signoff run signoff/lvd_acs.toml -j $(SIGNOFF_JOBS) --early $(LVD_ACS_EARLY_DB) --out build/ci/early-lvd_acs >> build/ci/flow-lvd_acs.log 2>&1,flow-lvd_acs)

# The top's floorplan needs the routed partition's views, so CI holds the
# top's constraints to its limits on the synthesized netlist.
ci-early-lvd:
	@$(call CI_RECORD,$(MAKE) --no-print-directory $(LVD_BUILD)/synth.v > build/ci/early-lvd.log 2>&1 && signoff run signoff/lvd.toml -j $(SIGNOFF_JOBS) --early $(LVD_BUILD)/synth.v --out build/ci/early-lvd-signoff >> build/ci/early-lvd.log 2>&1,early-lvd)

COMMA := ,

clean:
	rm -rf build/*
