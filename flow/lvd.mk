# Decoder top: synthesis through ORFS, then our own OpenROAD stages

LVD_BUILD := build/lvd
# The top is built once the partition is done, so it has the machine to
# itself. Detailed routing is most of its run time and runs at a thread
# count of its own, pinned like the others.
LVD_THREADS ?= 12
LVD_ROUTE_THREADS ?= 14
LVD_THREADS_route = $(LVD_ROUTE_THREADS)
lvd_threads = $(or $(LVD_THREADS_$(1)),$(LVD_THREADS))
LVD_RTL ?= $(sort $(wildcard rtl/*.sv))

# Partition views
# The top reads a run-time copy of the partition's abstract whose antenna
# values come from the partition's final netlist and routed wires (see
# scripts/antenna_view.py), so that antenna repair and the antenna check at
# the top leave room for the partition's own metal on the nets across its
# edge. The outputs whose driver joins the pin only above the pin's layer
# are listed for the diodes that the global route stage puts at their gates.
LVD_ACS_ABSTRACT ?= build/lvd_acs/lvd_acs.lef
LVD_ACS_NETLIST ?= build/lvd_acs/6_final.v
LVD_ACS_DEF ?= build/lvd_acs/6_final.def
LVD_ACS_LEF := $(LVD_BUILD)/views/lvd_acs.lef
LVD_ACS_DIODES := $(LVD_BUILD)/views/lvd_acs.diodes
LVD_ACS_LIB_SLOW ?= build/lvd_acs/lvd_acs_ss.lib
LVD_ACS_LIB_FAST ?= build/lvd_acs/lvd_acs_ff.lib

# Survivor SRAM views
# Run-time copies: the Liberty loses the 0.04 ns input transition limit, which
# no driver meets at the slow corner, and the LEF gains a gate area on every
# input so that antenna repair sees the nets into the macro. The kit has a
# typical Liberty only, so the slow and fast views are that copy scaled by
# the derates in scripts/sram_derate.txt. Synthesis reads the typical one.
LVD_SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
LVD_SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
LVD_SRAM_LEF := $(LVD_BUILD)/views/$(LVD_SRAM).lef
LVD_SRAM_LIB := $(LVD_BUILD)/views/$(LVD_SRAM)_TT_1p8V_25C.lib
LVD_SRAM_LIB_SLOW := $(LVD_BUILD)/views/$(LVD_SRAM)_ss_100C_1v60.lib
LVD_SRAM_LIB_FAST := $(LVD_BUILD)/views/$(LVD_SRAM)_ff_n40C_1v95.lib
LVD_SRAM_DERATES := scripts/sram_derate.txt

LVD_SDC := constraints/lvd.func.sdc constraints/lvd.shift.sdc constraints/lvd.ports.sdc
LVD_VIEWS := $(LVD_ACS_LEF) $(LVD_ACS_DIODES) $(LVD_ACS_LIB_SLOW) $(LVD_ACS_LIB_FAST) $(LVD_SRAM_LEF) $(LVD_SRAM_LIB) \
	$(LVD_SRAM_LIB_SLOW) $(LVD_SRAM_LIB_FAST)
LVD_SETUP := flow/lvd/setup.tcl flow/lvd/settings.tcl

LVD_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/lvd/config.mk WORK_HOME=$(CURDIR)/$(LVD_BUILD)/orfs \
	NUM_CORES=$(LVD_THREADS) LVD_RTL="$(LVD_RTL)" \
	LVD_SRAM_LEF=$(CURDIR)/$(LVD_SRAM_LEF) LVD_SRAM_LIB=$(CURDIR)/$(LVD_SRAM_LIB) \
	LVD_ACS_LEF=$(abspath $(LVD_ACS_LEF))
LVD_OPENROAD = env LVD_BUILD=$(LVD_BUILD) NUM_CORES=$(call lvd_threads,$(1)) QT_QPA_PLATFORM=offscreen \
	LVD_SRAM_LEF=$(LVD_SRAM_LEF) LVD_SRAM_LIB=$(LVD_SRAM_LIB) LVD_ACS_LEF=$(LVD_ACS_LEF) \
	LVD_SRAM_LIB_SLOW=$(LVD_SRAM_LIB_SLOW) LVD_SRAM_LIB_FAST=$(LVD_SRAM_LIB_FAST) \
	LVD_ACS_LIB_SLOW=$(LVD_ACS_LIB_SLOW) LVD_ACS_LIB_FAST=$(LVD_ACS_LIB_FAST) LVD_ACS_DIODES=$(LVD_ACS_DIODES) \
	openroad -no_init -no_splash -threads $(call lvd_threads,$(1)) -exit
LVD_PICTURE = env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/lvd/picture.tcl

# Handed to the root Makefile
LVD_EARLY_DB := $(LVD_BUILD)/scan.odb
LVD_FLOORPLAN_CHECK := env LVD_CHECK_DB=$(LVD_BUILD)/scan.odb openroad -no_init -no_splash -exit scripts/check_floorplan_lvd.tcl

.PHONY: lvd-synth lvd-floorplan lvd-pdn lvd-scan lvd-place lvd-cts lvd-grt lvd-route lvd-gds lvd-final lvd-early lvd-check lvd-clean lvd-force
.DELETE_ON_ERROR:

lvd-synth: $(LVD_BUILD)/synth.v
lvd-floorplan: $(LVD_BUILD)/floorplan.odb
lvd-pdn: $(LVD_BUILD)/pdn.odb
lvd-scan: $(LVD_BUILD)/scan.odb
lvd-place: $(LVD_BUILD)/place.odb
lvd-cts: $(LVD_BUILD)/cts.odb
lvd-grt: $(LVD_BUILD)/grt.odb
lvd-route: $(LVD_BUILD)/6_final.odb
lvd-gds: $(LVD_BUILD)/6_final.gds
lvd-final: lvd-gds
lvd-early: $(LVD_EARLY_DB)

# Content stamps
# A stage's stamp lists the checksums of its inputs and is rewritten only when
# they change, so a stage is redone for new content and never for a new date.
$(LVD_BUILD)/stamps/%: lvd-force
	@python3 flow/common/stamp.py $@ $(filter-out lvd-force,$^) THREADS=$(call lvd_threads,$*)

lvd-force:

$(LVD_BUILD)/views/$(LVD_SRAM).lef: $(LVD_SRAM_DIR)/lef/$(LVD_SRAM).lef
	@mkdir -p $(dir $@)
	awk '/^ *PIN /{pin=1} pin && /DIRECTION INPUT/{print; print "      ANTENNAGATEAREA 0.06 ;"; next} /^ *END /{pin=0} {print}' $< > $@

$(LVD_BUILD)/views/$(LVD_SRAM)_TT_1p8V_25C.lib: $(LVD_SRAM_DIR)/lib/$(LVD_SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(dir $@)
	sed '/max_transition *: *0.04 *;/d' $< > $@

.PHONY: lvd-sram-views
lvd-sram-views: $(LVD_SRAM_LIB) $(LVD_SRAM_LIB_SLOW) $(LVD_SRAM_LIB_FAST)

# Sign-off's early run on the synthesized netlist reads the scaled views too.
$(LVD_BUILD)/synth.v: | $(LVD_SRAM_LIB_SLOW) $(LVD_SRAM_LIB_FAST)

# The derates are checked against the kit's cells before each view is written.
$(LVD_SRAM_LIB_SLOW) $(LVD_SRAM_LIB_FAST): $(LVD_BUILD)/views/$(LVD_SRAM)_%.lib: $(LVD_SRAM_LIB) \
	scripts/sram_derate.py $(LVD_SRAM_DERATES)
	python3 scripts/sram_derate.py report --check $(LVD_SRAM_DERATES)
	python3 scripts/sram_derate.py view --corner $* --derates $(LVD_SRAM_DERATES) $< $@

$(LVD_ACS_LEF) $(LVD_ACS_DIODES) &: $(LVD_ACS_ABSTRACT) $(LVD_ACS_NETLIST) $(LVD_ACS_DEF) scripts/antenna_view.py
	@mkdir -p $(dir $@)
	python3 scripts/antenna_view.py $(LVD_ACS_ABSTRACT) $(LVD_ACS_NETLIST) \
		$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
		$(LVD_ACS_DEF) $(LVD_ACS_LEF) --diodes $(LVD_ACS_DIODES) --report $(LVD_BUILD)/views/lvd_acs.antenna.rpt --unread test_mode

# Synthesis
$(LVD_BUILD)/stamps/synth: $(LVD_RTL) flow/lvd/config.mk flow/lvd/canonicalize.tcl $(LVD_SRAM_LIB)

$(LVD_BUILD)/synth.v: $(LVD_BUILD)/stamps/synth
	@mkdir -p $(LVD_BUILD)/logs $(LVD_BUILD)/reports
	/usr/bin/time -f "synth: %e s, %M kB" -o $(LVD_BUILD)/logs/synth.time \
		$(LVD_ORFS) do-yosys-canonicalize do-yosys > $(LVD_BUILD)/logs/synth.log 2>&1 || \
		{ tail -30 $(LVD_BUILD)/logs/synth.log; exit 1; }
	cp $(LVD_BUILD)/orfs/reports/sky130hd/lvd/base/synth_stat.txt $(LVD_BUILD)/reports/synth_stat.txt
	cp $(LVD_BUILD)/orfs/results/sky130hd/lvd/base/1_2_yosys.v $@
	@cat $(LVD_BUILD)/logs/synth.time

# OpenROAD stages
# Each reads the database of the stage before it and writes its own, named
# after the stage unless a third argument names it, with its reports under
# reports/, its log under logs/ and a picture of the layout.
define lvd_stage
$(LVD_BUILD)/stamps/$(1): $(2) flow/lvd/$(1).tcl flow/lvd/picture.tcl $(LVD_SETUP) $(LVD_SDC) $(LVD_VIEWS)

$(LVD_BUILD)/$(or $(3),$(1)).odb: $(LVD_BUILD)/stamps/$(1)
	@mkdir -p $(LVD_BUILD)/logs $(LVD_BUILD)/reports
	/usr/bin/time -f "$(1): %e s, %M kB" -o $(LVD_BUILD)/logs/$(1).time \
		$(LVD_OPENROAD) flow/lvd/$(1).tcl > $(LVD_BUILD)/logs/$(1).log 2>&1 || \
		{ tail -30 $(LVD_BUILD)/logs/$(1).log; exit 1; }
	PICTURE_DB=$$@ PICTURE_PNG=$(LVD_BUILD)/reports/$(1).png $(LVD_PICTURE) > $(LVD_BUILD)/logs/$(1)_picture.log 2>&1
	test -s $(LVD_BUILD)/reports/$(1).png
	@cat $(LVD_BUILD)/logs/$(1).time
endef

$(eval $(call lvd_stage,floorplan,$(LVD_BUILD)/synth.v))
$(eval $(call lvd_stage,pdn,$(LVD_BUILD)/floorplan.odb))
$(eval $(call lvd_stage,scan,$(LVD_BUILD)/pdn.odb))
$(eval $(call lvd_stage,place,$(LVD_BUILD)/scan.odb))
$(eval $(call lvd_stage,cts,$(LVD_BUILD)/place.odb))
$(eval $(call lvd_stage,grt,$(LVD_BUILD)/cts.odb))
$(eval $(call lvd_stage,route,$(LVD_BUILD)/grt.odb,6_final))
$(LVD_BUILD)/stamps/route: flow/common/route_clean.tcl
$(LVD_BUILD)/stamps/cts $(LVD_BUILD)/stamps/grt: flow/lvd/balance.tcl

# GDS
# The stream merges the standard cells, the SRAM and the partition's own GDS
# into the routed DEF. KLayout reads the LEFs that its technology file names
# relative to the DEF, so a run-time copy of the platform's file names them
# from the build folder.
LVD_PLATFORM := $(FLOW_HOME)/platforms/sky130hd
LVD_ACS_GDS ?= build/lvd_acs/lvd_acs.gds

$(LVD_BUILD)/6_final.def: $(LVD_BUILD)/6_final.odb ;

$(LVD_BUILD)/stamps/gds: $(LVD_BUILD)/6_final.def $(LVD_ACS_GDS) $(LVD_ACS_LEF) $(LVD_SRAM_LEF) flow/common/gds_picture.py

$(LVD_BUILD)/6_final.gds: $(LVD_BUILD)/stamps/gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(LVD_PLATFORM)/sky130hd.lyt \
		--output $(LVD_BUILD)/klayout.lyt --reference-dir $(LVD_BUILD) \
		--lef-files $(LVD_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(LVD_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
		$(LVD_SRAM_LEF) $(LVD_ACS_LEF)
	klayout -zz -rd design_name=lvd -rd in_def=$(LVD_BUILD)/6_final.def \
		-rd in_files="$(LVD_PLATFORM)/gds/sky130_fd_sc_hd.gds $(LVD_SRAM_DIR)/gds/$(LVD_SRAM).gds $(LVD_ACS_GDS)" \
		-rd seal_file= -rd layer_map= -rd tech_file=$(LVD_BUILD)/klayout.lyt -rd out_file=$@ \
		-r $(FLOW_HOME)/util/def2stream.py > $(LVD_BUILD)/logs/gds.log 2>&1 || { tail -30 $(LVD_BUILD)/logs/gds.log; exit 1; }
	klayout -zz -rd gds=$@ -rd png=$(LVD_BUILD)/reports/gds.png -rd lyp=$(LVD_PLATFORM)/sky130hd.lyp \
		-r flow/common/gds_picture.py > $(LVD_BUILD)/logs/gds_picture.log 2>&1
	test -s $(LVD_BUILD)/reports/gds.png

# Floorplan check, on the database that placement starts from
lvd-check: $(LVD_BUILD)/scan.odb scripts/check_floorplan_lvd.tcl
	$(LVD_FLOORPLAN_CHECK) > $(LVD_BUILD)/reports/floorplan_check.rpt; status=$$?; \
		grep -v "^OpenROAD\|^Features\|^This program\|^Components" $(LVD_BUILD)/reports/floorplan_check.rpt; exit $$status

lvd-clean:
	rm -rf $(LVD_BUILD)
