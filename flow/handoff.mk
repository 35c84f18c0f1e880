# Hand-off views of both levels

HANDOFF ?= build/handoff
HANDOFF_WORK = $(HANDOFF)/work

# Final database, DEF and netlist of each level, named without their suffix
HANDOFF_FINAL_lvd_acs ?= build/lvd_acs/6_final
HANDOFF_FINAL_lvd ?= build/lvd/6_final
HANDOFF_GDS_lvd_acs ?= build/lvd_acs/lvd_acs.gds
HANDOFF_GDS_lvd ?= build/lvd/6_final.gds
HANDOFF_RUN_lvd_acs ?= build/signoff/lvd_acs
HANDOFF_RUN_lvd ?= build/signoff/lvd

# The partition's timing models that the top's sign-off read, by corner
HANDOFF_ACS_LIBS ?= build/lvd_acs/lvd_acs_CORNER.lib

HANDOFF_LEVELS := lvd_acs lvd
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_RC_ss := ss_100C_1v60
HANDOFF_RC_tt := tt_025C_1v80
HANDOFF_RC_ff := ff_n40C_1v95

HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_OPENROAD := openroad -no_init -no_splash -threads 2 -exit
HANDOFF_STA := sta -no_init -no_splash -exit
HANDOFF_CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
HANDOFF_SRAM_LIB := $(LVD_SRAM_DIR)/lib/$(LVD_SRAM)_TT_1p8V_25C.lib
HANDOFF_SRAM_LEF := $(LVD_SRAM_DIR)/lef/$(LVD_SRAM).lef

# Views below each level, to write its own and to read them back
HANDOFF_MACRO_LIBS_lvd_acs :=
HANDOFF_MACRO_LIBS_lvd := $(HANDOFF_SRAM_LIB) $(HANDOFF_ACS_LIBS)
HANDOFF_READ_LIBS_lvd_acs := $(HANDOFF_CELL_LIB)
HANDOFF_READ_LIBS_lvd = $(HANDOFF_CELL_LIB) $(HANDOFF_SRAM_LIB) $(HANDOFF)/lvd_acs_ss.lib
HANDOFF_READ_LEFS_lvd_acs :=
HANDOFF_READ_LEFS_lvd = $(HANDOFF_SRAM_LEF) $(HANDOFF)/lvd_acs.lef

# The SRAM's one view is read for every corner, and each read after the
# first warns that its library already exists.
HANDOFF_ALLOW_lvd := --allow 'STA-1140\] .*$(LVD_SRAM)_TT_1p8V_25C_lib already exists'

# A tool session fails on its exit status, and on any warning or error in its
# log or a log that stops before the script's end
# $(1) log, $(2) command, $(3) options of tool_log.py
handoff_session = { $(2); } > $(1) 2>&1; status=$$?; \
	python3 flow/handoff/tool_log.py $(3) $(1) && test $$status -eq 0 || { tail -20 $(1); exit 1; }

.PHONY: handoff handoff-views

# The folder is built afresh every time. No flow stage is a prerequisite, so
# that make never rebuilds the signed-off layouts for it.
handoff:
	@if [ -z "$(HANDOFF)" ] || { [ -e "$(HANDOFF)" ] && [ ! -d "$(HANDOFF_WORK)" ]; }; then \
		echo "handoff: $(HANDOFF) is no earlier hand-off folder, so it is left as it is"; exit 1; fi
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF_WORK)
	/usr/bin/time -f "handoff: %e s" $(MAKE) --no-print-directory handoff-views

handoff-views: $(HANDOFF)/manifest.json

# Sources
# The make variables must name the files that the sign-off configurations
# name, with the content that the sign-off runs judged.
$(HANDOFF_WORK)/sources.json:
	python3 flow/handoff/sources.py \
		--level lvd_acs signoff/lvd_acs.toml $(HANDOFF_RUN_lvd_acs) $(HANDOFF_FINAL_lvd_acs) $(HANDOFF_GDS_lvd_acs) \
		--level lvd signoff/lvd.toml $(HANDOFF_RUN_lvd) $(HANDOFF_FINAL_lvd) $(HANDOFF_GDS_lvd) \
		--partition-libs $(foreach corner,$(HANDOFF_CORNERS),$(subst CORNER,$(corner),$(HANDOFF_ACS_LIBS))) \
		--out $@

# GDS of both levels, and the check that the top places the partition's own
$(HANDOFF_WORK)/gds.log: $(HANDOFF)/lvd.gds $(HANDOFF)/lvd_acs.gds
	$(HANDOFF_PYTHON) flow/handoff/check_gds.py $(HANDOFF)/lvd.gds $(HANDOFF)/lvd_acs.gds > $@.part 2>&1 || \
		{ cat $@.part; exit 1; }
	mv $@.part $@

define handoff_level
$(HANDOFF)/$(1).gds: $(HANDOFF_WORK)/sources.json
	cp $(HANDOFF_GDS_$(1)) $$@

# Abstract and netlists
$(HANDOFF_WORK)/$(1).abstract.lef $(HANDOFF)/$(1).v $(HANDOFF)/$(1).pg.v &: $(HANDOFF_WORK)/sources.json
	$$(call handoff_session,$(HANDOFF_WORK)/$(1).layout.log,env HANDOFF_DB=$(HANDOFF_FINAL_$(1)).odb \
		HANDOFF_LEF=$(HANDOFF_WORK)/$(1).abstract.lef HANDOFF_NETLIST=$(HANDOFF)/$(1).v \
		HANDOFF_PG_NETLIST=$(HANDOFF)/$(1).pg.v $(HANDOFF_OPENROAD) flow/handoff/layout.tcl)

# Constraints of each mode, written whole
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1).$(mode).sdc): $(HANDOFF)/$(1).%.sdc: \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)_$(corner).spef)
	$$(call handoff_session,$(HANDOFF_WORK)/$(1).$$*.sdc.log,env HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$* \
		HANDOFF_DB=$(HANDOFF_FINAL_$(1)).odb HANDOFF_SPEF=$(HANDOFF)/$(1)_CORNER.spef \
		HANDOFF_MACRO_LIBS="$(HANDOFF_MACRO_LIBS_$(1))" HANDOFF_SDC=$$@ \
		$(HANDOFF_OPENROAD) flow/handoff/constraints.tcl,$(HANDOFF_ALLOW_$(1)))

# Read-backs
$(HANDOFF_WORK)/$(1).views.log: $(HANDOFF)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)_$(corner).lib)
	$$(call handoff_session,$$@.part,env HANDOFF_LEVEL=$(1) HANDOFF_LEF=$(HANDOFF)/$(1).lef \
		HANDOFF_LIB=$(HANDOFF)/$(1)_CORNER.lib $(HANDOFF_OPENROAD) flow/handoff/readback_views.tcl)
	mv $$@.part $$@

$(HANDOFF_WORK)/$(1).netlist.log: $(HANDOFF)/$(1).v $$(HANDOFF_READ_LIBS_$(1)) $$(HANDOFF_READ_LEFS_$(1))
	$$(call handoff_session,$$@.part,env HANDOFF_LEVEL=$(1) HANDOFF_NETLIST=$(HANDOFF)/$(1).v \
		HANDOFF_LIBS="$$(HANDOFF_READ_LIBS_$(1))" HANDOFF_MACRO_LEFS="$$(HANDOFF_READ_LEFS_$(1))" \
		$(HANDOFF_OPENROAD) flow/handoff/readback_netlist.tcl)
	mv $$@.part $$@

$(HANDOFF_WORK)/$(1).liberty.log: $(HANDOFF)/$(1).v $$(HANDOFF_READ_LIBS_$(1)) \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)_$(corner).lib)
	$$(call handoff_session,$$@.part,env HANDOFF_LEVEL=$(1) HANDOFF_NETLIST=$(HANDOFF)/$(1).v \
		HANDOFF_LIBS="$$(HANDOFF_READ_LIBS_$(1))" HANDOFF_LIB=$(HANDOFF)/$(1)_CORNER.lib \
		$(HANDOFF_STA) flow/handoff/readback_liberty.tcl)
	mv $$@.part $$@

$(HANDOFF_WORK)/$(1).%.sdc.readback.log: $(HANDOFF)/$(1).%.sdc $(HANDOFF)/$(1).v $(HANDOFF)/$(1)_ss.spef \
		$$(HANDOFF_READ_LIBS_$(1))
	$$(call handoff_session,$$@.part,env HANDOFF_LEVEL=$(1) HANDOFF_NETLIST=$(HANDOFF)/$(1).v \
		HANDOFF_LIBS="$$(HANDOFF_READ_LIBS_$(1))" HANDOFF_SPEF=$(HANDOFF)/$(1)_ss.spef HANDOFF_SDC=$$< \
		$(HANDOFF_STA) flow/handoff/readback_sdc.tcl)
	mv $$@.part $$@

# The netlists must be those that the sign-off run judged
$(HANDOFF_WORK)/$(1).judged.log: $(HANDOFF)/$(1).v $(HANDOFF)/$(1).pg.v
	cmp $(HANDOFF)/$(1).v $(HANDOFF_RUN_$(1))/layout/final.v > $$@.part 2>&1 && \
		cmp $(HANDOFF)/$(1).pg.v $(HANDOFF_RUN_$(1))/layout/final.pg.v >> $$@.part 2>&1 || { cat $$@.part; exit 1; }
	echo "$(1).v and $(1).pg.v are the netlists of $(HANDOFF_RUN_$(1))/layout" >> $$@.part
	mv $$@.part $$@

HANDOFF_READBACK += $(HANDOFF_WORK)/$(1).judged.log $(HANDOFF_WORK)/$(1).views.log $(HANDOFF_WORK)/$(1).netlist.log $(HANDOFF_WORK)/$(1).liberty.log \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(1).$(mode).sdc.readback.log)
endef

# Parasitics and timing models by corner
# Each model is written in a session of its own, since with several corners
# loaded every arc would get the slow clock-to-output.
define handoff_corner
$(HANDOFF)/$(1)_$(2).spef: $(HANDOFF_WORK)/sources.json
	cp $(HANDOFF_RUN_$(1))/parasitics/$(HANDOFF_RC_$(2)).spef $$@

$(HANDOFF)/$(1)_$(2).lib: $(HANDOFF)/$(1)_$(2).spef
	$$(call handoff_session,$(HANDOFF_WORK)/$(1)_$(2).lib.log,env HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(2) \
		HANDOFF_DB=$(HANDOFF_FINAL_$(1)).odb HANDOFF_SPEF=$$< HANDOFF_MACRO_LIBS="$(HANDOFF_MACRO_LIBS_$(1))" \
		HANDOFF_LIB=$$@ $(HANDOFF_OPENROAD) flow/handoff/liberty.tcl)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(level),$(corner)))))

# Abstracts
# OpenROAD states the obstruction of each occupied layer as the die's bounding
# box, so the top's are cut to the L of its DEF, and the result must leave
# the notch free.
$(HANDOFF)/lvd_acs.lef: $(HANDOFF_WORK)/lvd_acs.abstract.lef
	cp $< $@

$(HANDOFF)/lvd.lef: $(HANDOFF_WORK)/lvd.abstract.lef
	$(HANDOFF_PYTHON) flow/handoff/clip_outline.py $< $(HANDOFF_FINAL_lvd).def $@

$(HANDOFF_WORK)/lvd.outline.log: $(HANDOFF)/lvd.lef
	$(HANDOFF_PYTHON) flow/handoff/check_outline.py $< $(HANDOFF_FINAL_lvd).def > $@.part 2>&1 || \
		{ cat $@.part; exit 1; }
	mv $@.part $@

HANDOFF_READBACK += $(HANDOFF_WORK)/gds.log $(HANDOFF_WORK)/lvd.outline.log

# Manifest, once every view is read back
$(HANDOFF)/manifest.json: $(HANDOFF_READBACK) $(HANDOFF_WORK)/sources.json
	python3 flow/handoff/manifest.py $(HANDOFF) $(HANDOFF_WORK)/sources.json --readback $(HANDOFF_READBACK)
