# List ACS partition: synthesis through ORFS, then our own OpenROAD stages

ACS_BUILD := build/lvd_acs
ACS_THREADS ?= $(or $(THREADS),4)
ACS_LIST_DEPTH ?=
ACS_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/lvd_acs.json"))["files"]))')
ACS_SDC := constraints/lvd_acs.func.sdc constraints/lvd_acs.shift.sdc constraints/lvd_acs.ports.sdc
ACS_COMMON := flow/common/open.tcl flow/lvd_acs/settings.tcl
ACS_FUNC_SDC := constraints/lvd_acs.func.sdc constraints/lvd_acs.ports.sdc

ACS_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/lvd_acs/config.mk WORK_HOME=$(CURDIR)/$(ACS_BUILD)/orfs \
	NUM_CORES=$(ACS_THREADS) LIST_DEPTH=$(ACS_LIST_DEPTH)
ACS_OPENROAD = env BUILD_DIR=$(ACS_BUILD) NUM_CORES=$(ACS_THREADS) \
	openroad -no_init -no_splash -threads $(ACS_THREADS) -exit
ACS_PICTURE = env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/common/picture.tcl
ACS_LOG = 2>&1 | tee $(ACS_BUILD)/logs

# Handed to the root Makefile
LVD_ACS_EARLY_DB := $(ACS_BUILD)/global_place.odb
LVD_ACS_FLOORPLAN_CHECK := openroad -python -no_splash -exit scripts/check_floorplan_acs.py $(ACS_BUILD)

.PHONY: lvd_acs-synth lvd_acs-scan lvd_acs-floorplan lvd_acs-pdn lvd_acs-global-place lvd_acs-place \
	lvd_acs-cts lvd_acs-grt lvd_acs-route lvd_acs-gds lvd_acs-views lvd_acs-final lvd_acs-ci lvd_acs-check lvd_acs-depths lvd_acs-clean lvd_acs-force
.DELETE_ON_ERROR:

lvd_acs-synth: $(ACS_BUILD)/1_synth.v
lvd_acs-scan: $(ACS_BUILD)/scan.odb
lvd_acs-floorplan: $(ACS_BUILD)/floorplan.odb
lvd_acs-pdn: $(ACS_BUILD)/pdn.odb
lvd_acs-global-place: $(ACS_BUILD)/global_place.odb
lvd_acs-place: $(ACS_BUILD)/place.odb
lvd_acs-cts: $(ACS_BUILD)/cts.odb
lvd_acs-grt: $(ACS_BUILD)/grt.odb
lvd_acs-route: $(ACS_BUILD)/6_final.odb
lvd_acs-gds: $(ACS_BUILD)/lvd_acs.gds
lvd_acs-views: $(ACS_BUILD)/lvd_acs.lef $(ACS_BUILD)/lvd_acs_ss.lib $(ACS_BUILD)/lvd_acs_tt.lib $(ACS_BUILD)/lvd_acs_ff.lib
lvd_acs-final: lvd_acs-gds lvd_acs-views

# Content stamps
# A stage's stamp lists the checksums of its inputs and is rewritten only when
# they change, so a stage is redone for new content and never for a new date.
# A stage's own settings go in ACS_SETTINGS_<stage>, since a target-specific
# variable would reach every stage before it too.
ACS_SETTINGS = THREADS=$(ACS_THREADS)

$(ACS_BUILD)/stamps/%: lvd_acs-force
	@python3 flow/common/stamp.py $@ $(filter-out lvd_acs-force,$^) $(ACS_SETTINGS) $(ACS_SETTINGS_$*)

lvd_acs-force:

# Synthesis
# ORFS goes by dates, so it starts from an empty work folder whenever the
# stamp changes.
$(ACS_BUILD)/stamps/synth: $(ACS_RTL) flow/lvd_acs/config.mk constraints/lvd_acs.func.sdc
ACS_SETTINGS_synth = LIST_DEPTH=$(ACS_LIST_DEPTH)

$(ACS_BUILD)/logs:
	mkdir -p $@

$(ACS_BUILD)/1_synth.v: $(ACS_BUILD)/stamps/synth | $(ACS_BUILD)/logs
	rm -rf $(ACS_BUILD)/orfs
	set -o pipefail; $(ACS_ORFS) synth $(ACS_LOG)/synth.log
	cp $(ACS_BUILD)/orfs/reports/sky130hd/lvd_acs/base/synth_stat.txt $(ACS_BUILD)/synth_stat.txt
	cp $(ACS_BUILD)/orfs/results/sky130hd/lvd_acs/base/1_2_yosys.v $@

# Scan flops
$(ACS_BUILD)/stamps/scan: $(ACS_BUILD)/1_synth.v flow/lvd_acs/scan.tcl $(ACS_COMMON)

$(ACS_BUILD)/scan.odb: $(ACS_BUILD)/stamps/scan | $(ACS_BUILD)/logs
	set -o pipefail; $(ACS_OPENROAD) flow/lvd_acs/scan.tcl $(ACS_LOG)/scan.log

# Floorplan: die, rows, taps, pins and keep-outs
$(ACS_BUILD)/stamps/floorplan: $(ACS_BUILD)/scan.odb flow/lvd_acs/floorplan.tcl flow/common/picture.tcl $(ACS_COMMON)

$(ACS_BUILD)/floorplan.odb: $(ACS_BUILD)/stamps/floorplan | $(ACS_BUILD)/logs
	set -o pipefail; $(ACS_OPENROAD) flow/lvd_acs/floorplan.tcl $(ACS_LOG)/floorplan.log
	PICTURE_DB=$@ PICTURE_PNG=$(ACS_BUILD)/floorplan.png $(ACS_PICTURE) > $(ACS_BUILD)/logs/floorplan_picture.log 2>&1
	PICTURE_DB=$@ PICTURE_PNG=$(ACS_BUILD)/floorplan_corner.png PICTURE_ZOOM="0.8 0 1 0.2" \
		$(ACS_PICTURE) > $(ACS_BUILD)/logs/floorplan_picture.log 2>&1
	test -s $(ACS_BUILD)/floorplan.png -a -s $(ACS_BUILD)/floorplan_corner.png

# Power grid, and the early abstract for the top
$(ACS_BUILD)/stamps/pdn: $(ACS_BUILD)/floorplan.odb flow/lvd_acs/pdn.tcl flow/common/picture.tcl $(ACS_COMMON)

$(ACS_BUILD)/pdn.odb: $(ACS_BUILD)/stamps/pdn | $(ACS_BUILD)/logs
	set -o pipefail; $(ACS_OPENROAD) flow/lvd_acs/pdn.tcl $(ACS_LOG)/pdn.log
	PICTURE_DB=$@ PICTURE_PNG=$(ACS_BUILD)/pdn.png PICTURE_GRID=1 $(ACS_PICTURE) > $(ACS_BUILD)/logs/pdn_picture.log 2>&1
	test -s $(ACS_BUILD)/pdn.png

# Global placement and scan chains
$(ACS_BUILD)/stamps/global_place: $(ACS_BUILD)/pdn.odb flow/lvd_acs/global_place.tcl flow/common/scan_chain.tcl \
	flow/common/picture.tcl $(ACS_COMMON) $(ACS_FUNC_SDC)

$(ACS_BUILD)/global_place.odb: $(ACS_BUILD)/stamps/global_place | $(ACS_BUILD)/logs
	set -o pipefail; $(ACS_OPENROAD) flow/lvd_acs/global_place.tcl $(ACS_LOG)/global_place.log
	PICTURE_DB=$@ PICTURE_PNG=$(ACS_BUILD)/global_place.png $(ACS_PICTURE) > $(ACS_BUILD)/logs/global_place_picture.log 2>&1
	test -s $(ACS_BUILD)/global_place.png

# Repair and detailed placement
$(ACS_BUILD)/stamps/place: $(ACS_BUILD)/global_place.odb flow/lvd_acs/place.tcl flow/common/picture.tcl $(ACS_COMMON) $(ACS_FUNC_SDC)

$(ACS_BUILD)/place.odb: $(ACS_BUILD)/stamps/place | $(ACS_BUILD)/logs
	set -o pipefail; $(ACS_OPENROAD) flow/lvd_acs/place.tcl $(ACS_LOG)/place.log
	PICTURE_DB=$@ PICTURE_PNG=$(ACS_BUILD)/place.png $(ACS_PICTURE) > $(ACS_BUILD)/logs/place_picture.log 2>&1
	test -s $(ACS_BUILD)/place.png

# Clock tree, and repair at both corners
$(ACS_BUILD)/stamps/cts: $(ACS_BUILD)/place.odb flow/lvd_acs/cts.tcl flow/common/picture.tcl $(ACS_COMMON) $(ACS_FUNC_SDC)

$(ACS_BUILD)/cts.odb: $(ACS_BUILD)/stamps/cts | $(ACS_BUILD)/logs
	set -o pipefail; $(ACS_OPENROAD) flow/lvd_acs/cts.tcl $(ACS_LOG)/cts.log
	PICTURE_DB=$@ PICTURE_PNG=$(ACS_BUILD)/cts.png PICTURE_CLOCK=1 $(ACS_PICTURE) > $(ACS_BUILD)/logs/cts_picture.log 2>&1
	test -s $(ACS_BUILD)/cts.png

# Global routing, repair on global routes and antennas
# The routing stages run at a thread count of their own, pinned like the
# others, since detailed routing is most of the partition's run time.
ACS_ROUTE_THREADS ?= 12
ACS_ROUTE_OPENROAD = env BUILD_DIR=$(ACS_BUILD) NUM_CORES=$(ACS_ROUTE_THREADS) \
	openroad -no_init -no_splash -threads $(ACS_ROUTE_THREADS) -exit

$(ACS_BUILD)/stamps/grt: $(ACS_BUILD)/cts.odb flow/lvd_acs/grt.tcl $(ACS_COMMON) $(ACS_FUNC_SDC)
ACS_SETTINGS_grt = ROUTE_THREADS=$(ACS_ROUTE_THREADS)

$(ACS_BUILD)/grt.odb: $(ACS_BUILD)/stamps/grt | $(ACS_BUILD)/logs
	set -o pipefail; $(ACS_ROUTE_OPENROAD) flow/lvd_acs/grt.tcl $(ACS_LOG)/grt.log

# Detailed routing up to a fixed iteration
$(ACS_BUILD)/stamps/route_first: $(ACS_BUILD)/grt.odb flow/lvd_acs/route_first.tcl $(ACS_COMMON) $(ACS_FUNC_SDC)
ACS_SETTINGS_route_first = ROUTE_THREADS=$(ACS_ROUTE_THREADS)

$(ACS_BUILD)/route_first.odb $(ACS_BUILD)/route_first_drc.rpt &: $(ACS_BUILD)/stamps/route_first | $(ACS_BUILD)/logs
	set -o pipefail; $(ACS_ROUTE_OPENROAD) flow/lvd_acs/route_first.tcl $(ACS_LOG)/route_first.log

# ECO rounds at the last markers, antennas and fill
$(ACS_BUILD)/stamps/route: $(ACS_BUILD)/route_first.odb $(ACS_BUILD)/route_first_drc.rpt flow/lvd_acs/route.tcl flow/common/route_clean.tcl flow/common/marker_eco.tcl flow/common/antenna_eco.tcl flow/common/picture.tcl $(ACS_COMMON) $(ACS_FUNC_SDC)
ACS_SETTINGS_route = ROUTE_THREADS=$(ACS_ROUTE_THREADS)

$(ACS_BUILD)/6_final.odb $(ACS_BUILD)/6_final.def $(ACS_BUILD)/6_final.v $(ACS_BUILD)/6_final_ss.spef $(ACS_BUILD)/6_final_ff.spef &: $(ACS_BUILD)/stamps/route | $(ACS_BUILD)/logs
	set -o pipefail; $(ACS_ROUTE_OPENROAD) flow/lvd_acs/route.tcl $(ACS_LOG)/route.log
	PICTURE_DB=$(ACS_BUILD)/6_final.odb PICTURE_PNG=$(ACS_BUILD)/route.png $(ACS_PICTURE) > $(ACS_BUILD)/logs/route_picture.log 2>&1
	PICTURE_DB=$(ACS_BUILD)/6_final.odb PICTURE_PNG=$(ACS_BUILD)/route_corner.png PICTURE_ZOOM="0.8 0 1 0.2" \
		$(ACS_PICTURE) > $(ACS_BUILD)/logs/route_picture.log 2>&1
	test -s $(ACS_BUILD)/route.png -a -s $(ACS_BUILD)/route_corner.png

# GDS
# KLayout reads the LEFs that its technology file names relative to the DEF,
# so a run-time copy of the platform's file names them from the build folder.
ACS_PLATFORM := $(FLOW_HOME)/platforms/sky130hd

$(ACS_BUILD)/stamps/gds: $(ACS_BUILD)/6_final.def flow/common/gds_picture.py

$(ACS_BUILD)/lvd_acs.gds: $(ACS_BUILD)/stamps/gds | $(ACS_BUILD)/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ACS_PLATFORM)/sky130hd.lyt \
		--output $(ACS_BUILD)/klayout.lyt --reference-dir $(ACS_BUILD) \
		--lef-files $(ACS_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(ACS_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
	set -o pipefail; klayout -zz -rd design_name=lvd_acs -rd in_def=$(ACS_BUILD)/6_final.def \
		-rd in_files=$(ACS_PLATFORM)/gds/sky130_fd_sc_hd.gds -rd seal_file= -rd layer_map= \
		-rd tech_file=$(ACS_BUILD)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py $(ACS_LOG)/gds.log
	klayout -zz -rd gds=$@ -rd png=$(ACS_BUILD)/gds.png -rd lyp=$(ACS_PLATFORM)/sky130hd.lyp \
		-r flow/common/gds_picture.py > $(ACS_BUILD)/logs/gds_picture.log 2>&1
	test -s $(ACS_BUILD)/gds.png

# Views for the top from the routed layout, each corner in a session of its
# own; the ss session writes the abstract too
$(ACS_BUILD)/stamps/views: $(ACS_BUILD)/6_final.odb flow/lvd_acs/views.tcl flow/common/open.tcl $(ACS_FUNC_SDC)

$(ACS_BUILD)/lvd_acs.lef $(ACS_BUILD)/lvd_acs_ss.lib $(ACS_BUILD)/lvd_acs_tt.lib $(ACS_BUILD)/lvd_acs_ff.lib &: \
		$(ACS_BUILD)/stamps/views | $(ACS_BUILD)/logs
	for corner in ss tt ff; do \
		set -o pipefail; VIEW_CORNER=$$corner $(ACS_OPENROAD) flow/lvd_acs/views.tcl $(ACS_LOG)/views_$$corner.log || exit 1; \
	done

# Landing checks through global placement
lvd_acs-ci: $(ACS_BUILD)/global_place.odb $(ACS_SDC) | $(ACS_BUILD)/logs
	set -o pipefail; CI_MODE=func CI_DB=$< $(ACS_OPENROAD) flow/lvd_acs/ci.tcl $(ACS_LOG)/ci_func.log
	set -o pipefail; CI_MODE=shift CI_DB=$< $(ACS_OPENROAD) flow/lvd_acs/ci.tcl $(ACS_LOG)/ci_shift.log

# Floorplan and scan targets
lvd_acs-check: $(ACS_BUILD)/global_place.odb
	$(LVD_ACS_FLOORPLAN_CHECK)

lvd_acs-clean:
	rm -rf $(ACS_BUILD)

# List depth study
# Cell count and area of the synthesis at each list depth, from which the
# depth nearest the planned cell count is chosen
lvd_acs-depths: | $(ACS_BUILD)/logs
	for depth in 2 3 4; do \
		set -o pipefail; $(ACS_ORFS) WORK_HOME=$(CURDIR)/$(ACS_BUILD)/depth$$depth LIST_DEPTH=$$depth \
			$(CURDIR)/$(ACS_BUILD)/depth$$depth/results/sky130hd/lvd_acs/base/1_2_yosys.v \
			> $(ACS_BUILD)/logs/synth_depth$$depth.log 2>&1 || exit 1; \
	done
	for depth in 2 3 4; do \
		grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$$|Chip area' $(ACS_BUILD)/depth$$depth/reports/sky130hd/lvd_acs/base/synth_stat.txt \
			| sed "s/^/depth $$depth: /"; \
	done > $(ACS_BUILD)/synth_depths.rpt
	cat $(ACS_BUILD)/synth_depths.rpt
