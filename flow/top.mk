ifndef FLOW_TILE_DIR
include flow/flow.mk
endif

# The level: the standard block, monkfish_ring, or its wide-memory derivative, monkfish_ring_wide. Each
# is built in a folder of its own, from its own settings and constraints. The derivative's settings
# source the standard's and change what differs. It has one grade, 1.06 GHz, while the standard's layout
# is built against the grade that FLOW_GRADE names.
TOP_LEVEL ?= monkfish_ring
TOP_DIR = $(FLOW_BUILD)/$(TOP_LEVEL)
TOP_SETTINGS_monkfish_ring = flow/top_settings.tcl
TOP_SETTINGS_monkfish_ring_wide = flow/top_wide_settings.tcl
TOP_SETTINGS_FILES_monkfish_ring = flow/top_settings.tcl
TOP_SETTINGS_FILES_monkfish_ring_wide = flow/top_settings.tcl flow/top_wide_settings.tcl
TOP_SDC_monkfish_ring = constraints/monkfish_ring$(FLOW_GRADE_TAG)
TOP_SDC_monkfish_ring_wide = constraints/monkfish_ring_wide
ifeq ($(TOP_SETTINGS_$(TOP_LEVEL)),)
$(error TOP_LEVEL must be monkfish_ring or monkfish_ring_wide, not $(TOP_LEVEL))
endif

# REVISION TREE
# The block reads ID 0x4D4B_5202 and IDCODE 0x24D5_2001 since Release 1.2, which changed two constants of
# the locked RTL and the bench's expected values by the patches in eco/block_revision_id/. The patches are
# applied to a copy of rtl/ and tb/ in the build folder, never to the tree itself, and both levels are
# synthesized and signed off from the copy. The copy is made again whenever a patch or a file changes, and
# the stages after it follow the content of its files.
TOP_REVISION_PATCHES = $(sort $(wildcard eco/block_revision_id/*.patch))
TOP_TREE = $(FLOW_BUILD)/tree
# Both blocks' top modules share the ports and body in rtl/top/*.svh, and each level reads its own top.
TOP_RTL_SOURCES = $(sort $(filter-out rtl/top/monkfish_ring%.sv,$(wildcard rtl/top/*.sv)) rtl/top/$(TOP_LEVEL).sv) \
	rtl/lib/clock_gate.sv rtl/lib/reset_synchronizer.sv rtl/lib/synchronizer.sv
TOP_RTL_INCLUDES = $(addprefix $(TOP_TREE)/,$(sort $(wildcard rtl/top/*.svh)))
TOP_RTL ?= $(addprefix $(TOP_TREE)/,$(TOP_RTL_SOURCES))

$(TOP_TREE)/tree.stamp: $(TOP_REVISION_PATCHES) $(shell find rtl tb -type f)
	@rm -rf $(TOP_TREE)/rtl $(TOP_TREE)/tb
	@mkdir -p $(TOP_TREE)
	@cp -r rtl tb $(TOP_TREE)/
	@for patch in $(TOP_REVISION_PATCHES); do \
		echo "flow: applying $$patch to the copy"; patch -s -p1 -d $(TOP_TREE) < $$patch || exit 1; done
	@touch $@

$(addprefix $(TOP_TREE)/,$(TOP_RTL_SOURCES)): $(TOP_TREE)/tree.stamp ;

# The design files that sign-off reads name the copy's RTL and bench.
$(TOP_TREE)/%.json: designs/%.json $(TOP_TREE)/tree.stamp flow/eco_design.py
	@python3 flow/eco_design.py $< $(TOP_TREE) $@

# The 1.2 GHz grade's design files differ in the ring clock's period and the flow's constraints.
$(TOP_TREE)/%_1200.json: designs/%.json $(TOP_TREE)/tree.stamp flow/eco_design.py
	@python3 flow/eco_design.py $< $(TOP_TREE) $@ 1200

.PHONY: tree
tree: $(TOP_TREE)/monkfish_ring.json $(TOP_TREE)/ring_tile.json $(TOP_TREE)/monkfish_ring_1200.json \
	$(TOP_TREE)/ring_tile_1200.json $(TOP_TREE)/monkfish_ring_wide.json
TOP_SETTINGS = $(TOP_SETTINGS_$(TOP_LEVEL))
TOP_SETTINGS_FILES = $(TOP_SETTINGS_FILES_$(TOP_LEVEL))
TOP_MODES = func shift capture mbist
TOP_SDC = $(TOP_SDC_$(TOP_LEVEL))
TOP_SDC_FILES = $(sort $(wildcard constraints/monkfish_ring_*.sdc))

# The SRAM macro is the last that the level's settings files name.
TOP_SRAM := $(lastword $(shell sed -n 's/^set sram_macro  *\([A-Za-z0-9_]*\).*/\1/p' $(TOP_SETTINGS_FILES)))
ifeq ($(TOP_SRAM),)
$(error the settings of $(TOP_LEVEL) name no sram_macro)
endif
TOP_SRAM_LEF = $(FLOW_PLATFORM_DIR)/lef/$(TOP_SRAM).lef
TOP_SRAM_LIB = $(FLOW_PLATFORM_DIR)/lib/NLDM/$(TOP_SRAM).lib

# The tile's views are written from its placed database until it is routed. With TOP_TILE_STAGE = final
# the block takes the routed tile's own views and merges its GDS. The placed tile has no clock tree
# inside it.
TOP_TILE_STAGE ?= place
ifeq ($(TOP_TILE_STAGE),final)
TOP_TILE_VIEWS = $(FLOW_TILE_VIEWS)
TOP_TILE_LIB_FF = $(TOP_TILE_VIEWS)/ring_tile_ff.lib
TOP_TILE_GDS = $(FLOW_TILE_DIR)/final.gds
else
TOP_TILE_VIEWS = $(TOP_DIR)/tile
TOP_TILE_LIB_FF = $(TOP_TILE_VIEWS)/ring_tile_ff.lib
TOP_TILE_GDS =
endif
TOP_TILE_LEF = $(TOP_TILE_VIEWS)/ring_tile.lef
TOP_TILE_LIB = $(TOP_TILE_VIEWS)/ring_tile_ss.lib

TOP_LEFS = $(FLOW_CELL_LEFS) $(TOP_SRAM_LEF) $(TOP_TILE_LEF)
TOP_LIBS = $(FLOW_LIBS_SS) $(TOP_SRAM_LIB) $(TOP_TILE_LIB)
TOP_ENV = FLOW_DIR=flow FLOW_PLATFORM_DIR=$(FLOW_PLATFORM_DIR) FLOW_LEVEL=$(TOP_LEVEL) \
	FLOW_LEVEL_DIR=$(TOP_DIR) FLOW_SETTINGS=$(TOP_SETTINGS) FLOW_CELL_LEFS="$(TOP_LEFS)" \
	FLOW_LIBS="$(TOP_LIBS)" FLOW_NETLIST=$(TOP_DIR)/synth/$(TOP_LEVEL).v FLOW_SDC=$(TOP_SDC)_func.sdc \
	$(TOP_VARIANT_ENV)
# PLACEMENT VARIANTS
# A placer seed other than the default, and the frozen M6 pins of odd width drawn 1 nm narrower (as the
# pins of the first frozen-pin layout were), give further placements of the same netlist to judge the
# tree by. Each belongs in a build folder of its own (BUILD). Neither is set for the released layout.
TOP_PLACE_SEED ?=
TOP_PIN_VARIANT ?=
TOP_VARIANT_ENV = $(if $(TOP_PLACE_SEED),TOP_PLACE_SEED=$(TOP_PLACE_SEED)) \
	$(if $(TOP_PIN_VARIANT),TOP_PIN_VARIANT=$(TOP_PIN_VARIANT))
TOP_VARIANT_STAMP = $(strip $(if $(TOP_PLACE_SEED),seed $(TOP_PLACE_SEED)) $(if $(TOP_PIN_VARIANT),pins $(TOP_PIN_VARIANT)))

TOP_LAYOUT_SCRIPTS = flow/setup.tcl $(FLOW_HOOKS) flow/tracks.tcl $(TOP_SETTINGS_FILES) $(TOP_SDC_FILES)

.PRECIOUS: $(TOP_DIR)/%.inputs $(TOP_DIR)/report_%.inputs $(TOP_DIR)/%.odb

# TILE VIEWS
# Each corner's view of the placed tile is written in a session of its own, the abstract with SS.
ifneq ($(TOP_TILE_STAGE),final)
$(TOP_TILE_VIEWS)/views.inputs: $(FLOW_TILE_DIR)/$(TOP_TILE_STAGE).odb flow-force
	$(call FLOW_STAMP,$(FLOW_TILE_DIR)/$(TOP_TILE_STAGE).odb flow/top_tile_views.tcl $(FLOW_LAYOUT_SCRIPTS),$(FLOW_LIBS_SS) $(FLOW_LIBS_TT) $(FLOW_LIBS_FF))

$(TOP_TILE_VIEWS)/ring_tile_%.lib: $(TOP_TILE_VIEWS)/views.inputs | $(FLOW_LIBS_SS) $(FLOW_LIBS_TT) $(FLOW_LIBS_FF)
	@echo "flow: $(FLOW_CORNER_$*) view of the placed ring_tile for $(TOP_LEVEL)"
	@$(FLOW_TILE_ENV) FLOW_LIBS="$(FLOW_LIBS_$(FLOW_CORNER_$*))" FLOW_STAGE=$(TOP_TILE_STAGE) \
		TOP_TILE_VIEWS=$(TOP_TILE_VIEWS) FLOW_VIEW_CORNER=$* $(if $(filter ss,$*),FLOW_VIEW_LEF=1) \
		$(TOOLS_PNR) flow/top_tile_views.tcl > $(TOP_TILE_VIEWS)/views_$*.log 2>&1 \
		|| { tail -20 $(TOP_TILE_VIEWS)/views_$*.log; exit 1; }

$(TOP_TILE_LEF): $(TOP_TILE_LIB)
endif

# SYNTHESIS
# The tiles and the SRAM macros are cells of their own views. The TAP and the reset synchronizers need
# the kit's asynchronous-reset flop.
$(TOP_DIR)/synth.inputs: $(TOP_TILE_LIB) $(TOP_RTL) flow-force
	$(call FLOW_STAMP,$(TOP_RTL) $(TOP_RTL_INCLUDES) tools/synth.tcl $(TOP_SDC_FILES) $(TOP_TILE_LIB),$(FLOW_LIBS_SS) $(TOOLS_SYNTH_ENV))

$(TOP_DIR)/synth/$(TOP_LEVEL).v: $(TOP_DIR)/synth.inputs | $(FLOW_LIBS_SS)
	@echo "flow: synthesis of $(TOP_LEVEL)"
	@rm -rf $(TOP_DIR)/synth
	@$(TOOLS_SYNTH_ENV) SYNTH_TOP=$(TOP_LEVEL) SYNTH_OUT=$(TOP_DIR)/synth SYNTH_RTL="$(TOP_RTL)" \
		SYNTH_PARAMETERS="" SYNTH_SDC=$(TOP_SDC)_func.sdc SYNTH_ASYNC_FLOPS=1 \
		SYNTH_LIBS="$(FLOW_SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(TOP_SRAM_LIB) $(TOP_TILE_LIB)" \
		SYNTH_TECH_LEF=$(FLOW_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef SYNTH_CELL_LEFS="$(FLOW_CELL_LEFS)" \
		$(TOOLS_SYNTH) > $(TOP_DIR)/synth.log 2>&1 || { tail -20 $(TOP_DIR)/synth.log; exit 1; }
	@grep -h "cells" $(TOP_DIR)/synth/cells.txt | head -1

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own, with a DEF.
TOP_STAGE_INPUT_floorplan = $(TOP_DIR)/synth/$(TOP_LEVEL).v $(TOP_TILE_LEF) flow/monkfish_ring_pins.tcl
TOP_STAGE_INPUT_pdn = $(TOP_DIR)/floorplan.odb
TOP_STAGE_INPUT_place = $(TOP_DIR)/pdn.odb flow/top_scan.tcl
TOP_STAGE_INPUT_spares = $(TOP_DIR)/place.odb flow/spares.tcl

.SECONDEXPANSION:
$(TOP_DIR)/%.inputs: $$(TOP_STAGE_INPUT_$$*) flow-force
	$(call FLOW_STAMP,$(TOP_STAGE_INPUT_$*) flow/top_$*.tcl $(TOP_LAYOUT_SCRIPTS),$(TOP_LIBS)$(if $(TOP_VARIANT_STAMP), $(TOP_VARIANT_STAMP)))

$(TOP_DIR)/%.odb: $(TOP_DIR)/%.inputs | $(FLOW_LIBS_SS)
	@echo "flow: $* of $(TOP_LEVEL)"
	@$(TOP_ENV) $(TOOLS_PNR) flow/top_$*.tcl > $(TOP_DIR)/$*.log 2>&1 || { tail -20 $(TOP_DIR)/$*.log; exit 1; }
	@grep -h "^outline\|^scan: [^c]\|Utilization: " $(TOP_DIR)/$*.log || true

# BUMPS
# The bumps are written as power sources from the grid's database in a session of their own, so that a
# change in how they feed the grid leaves the grid and every later stage as they are.
TOP_BUMPS = $(TOP_DIR)/$(TOP_LEVEL).bumps.toml

$(TOP_BUMPS): $(TOP_DIR)/pdn.odb flow/top_bumps.tcl flow/setup.tcl $(TOP_SETTINGS_FILES) | $(FLOW_LIBS_SS)
	@echo "flow: bumps of $(TOP_LEVEL)"
	@$(TOP_ENV) $(TOOLS_PNR) flow/top_bumps.tcl > $(TOP_DIR)/bumps.log 2>&1 \
		|| { rm -f $@; tail -20 $(TOP_DIR)/bumps.log; exit 1; }
	@grep -h "^bumps:" $(TOP_DIR)/bumps.log

# STAGES AT TWO CORNERS
# From the clock tree on, a stage times and repairs at SS and FF in one session, each corner with its own
# view of the tile. The recovery stage sizes the routed cells down where setup allows, and the ECO stage
# after it leaves the final database and DEF.
TOP_LIBS_SS = $(TOP_LIBS)
TOP_LIBS_FF = $(FLOW_LIBS_FF) $(TOP_SRAM_LIB) $(TOP_TILE_LIB_FF)
TOP_CORNERS_ENV = FLOW_CORNERS="SS FF" FLOW_LIBS_SS="$(TOP_LIBS_SS)" FLOW_LIBS_FF="$(TOP_LIBS_FF)"
TOP_CORNER_SCRIPTS = flow/top_timing.tcl $(TOP_LAYOUT_SCRIPTS)

define TOP_CORNER_STAGE
$(TOP_DIR)/$(1).inputs: $(2) $$(TOP_TILE_LIB) $$(TOP_TILE_LIB_FF) flow-force
	$$(call FLOW_STAMP,$(2) $$(TOP_TILE_LIB) $$(TOP_TILE_LIB_FF) flow/top_$(1).tcl $$(TOP_CORNER_SCRIPTS),$$(TOP_LIBS) $$(FLOW_LIBS_FF))

$(TOP_DIR)/$(3).odb: $(TOP_DIR)/$(1).inputs | $$(FLOW_LIBS_SS) $$(FLOW_LIBS_FF)
	@echo "flow: $(1) of $(TOP_LEVEL)"
	@$$(TOP_ENV) $$(TOP_CORNERS_ENV) $$(TOOLS_PNR) flow/top_$(1).tcl > $(TOP_DIR)/$(1).log 2>&1 \
		|| { tail -20 $(TOP_DIR)/$(1).log; exit 1; }
	@grep -h "^[a-z_]*: " $(TOP_DIR)/$(1).log || true
endef

$(eval $(call TOP_CORNER_STAGE,cts,$(TOP_DIR)/spares.odb,cts))
$(eval $(call TOP_CORNER_STAGE,global_route,$(TOP_DIR)/cts.odb,global_route))
$(eval $(call TOP_CORNER_STAGE,route,$(TOP_DIR)/global_route.odb,route))
$(eval $(call TOP_CORNER_STAGE,recover,$(TOP_DIR)/route.odb,recover))
$(eval $(call TOP_CORNER_STAGE,eco,$(TOP_DIR)/recover.odb,final))

$(TOP_DIR)/final.v: $(TOP_DIR)/final.odb flow/netlist.tcl
	@$(TOP_ENV) FLOW_STAGE=final FLOW_OUT=$@ $(TOOLS_PNR) flow/netlist.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }

# GDS
# KLayout streams the final DEF with the kit's cell layouts, the routed tile's GDS and the platform's
# layer map. The kit has no layout of the SRAM macro, and the placed tile has none either. The paths are
# given in full, since KLayout takes a relative one from the DEF's folder and then drops the tile.
TOP_GDS_EMPTY = $(TOP_SRAM) $(if $(TOP_TILE_GDS),,ring_tile)

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb flow/gds.py $(TOP_TILE_GDS)
	@echo "flow: GDS of $(TOP_LEVEL)"
	@$(FLOW_KLAYOUT) -r flow/gds.py -rd technology_file=$(FLOW_PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lef_files="$(abspath $(FLOW_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(TOP_LEFS))" \
		-rd cell_gds_files="$(abspath $(FLOW_CELL_GDS) $(TOP_TILE_GDS))" -rd def_file=$(abspath $(TOP_DIR)/final.def) \
		-rd top_name=$(TOP_LEVEL) -rd empty_cells="$(TOP_GDS_EMPTY)" -rd merged_cells="$(if $(TOP_TILE_GDS),ring_tile)" \
		-rd gds_file=$@ > $@.log 2>&1 || { rm -f $@; tail $@.log; exit 1; }
	@grep "^gds:" $@.log

# ROUTED TIMING BY MODE AND CORNER
# Each mode and corner is timed on extracted parasitics in a session of its own, as sign-off does.
$(TOP_DIR)/final_%.txt: $(TOP_DIR)/final.odb flow/top_final_report.tcl $(TOP_CORNER_SCRIPTS) \
		| $(FLOW_LIBS_SS) $(FLOW_LIBS_FF)
	@echo "flow: routed timing of $(TOP_LEVEL) in mode $(call flow_mode,$*) at $(call flow_corner,$*)"
	@$(TOP_ENV) FLOW_MODE=$(call flow_mode,$*) FLOW_SDC=$(TOP_SDC)_$(call flow_mode,$*).sdc \
		FLOW_CORNERS=$(call flow_corner,$*) FLOW_LIBS_$(call flow_corner,$*)="$(TOP_LIBS_$(call flow_corner,$*))" \
		$(TOOLS_PNR) flow/top_final_report.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@grep "^final " $@.log > $@
	@cat $@

# TIMING BY MODE
$(TOP_DIR)/report_%.inputs: $(TOP_DIR)/place.odb flow-force
	$(call FLOW_STAMP,$(TOP_DIR)/place.odb flow/report.tcl $(TOP_LAYOUT_SCRIPTS),$*)

$(TOP_DIR)/report_%.txt: $(TOP_DIR)/report_%.inputs
	@echo "flow: timing of $(TOP_LEVEL) in mode $*"
	@$(TOP_ENV) FLOW_STAGE=place FLOW_MODE=$* FLOW_SDC=$(TOP_SDC)_$*.sdc \
		$(TOOLS_PNR) flow/report.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@grep "^timing:\|^path:" $@.log > $@
	@cat $@

# CHECKS
$(TOP_DIR)/ci_%.txt: $(TOP_DIR)/place.odb flow/ci.tcl $(TOP_LAYOUT_SCRIPTS)
	@echo "flow: checks of $(TOP_LEVEL) in mode $*"
	@$(TOP_ENV) FLOW_STAGE=place FLOW_MODE=$* FLOW_SDC=$(TOP_SDC)_$*.sdc \
		$(TOOLS_PNR) flow/ci.tcl > $@.log 2>&1 || { grep "^ci:" -A20 $@.log; exit 1; }
	@grep "^ci:" $@.log > $@
	@cat $@

# FLOORPLAN AND SCAN CHECK
# The block's chains are counted through the tile's DEF of the stage that its abstract came from. The
# check reads that DEF into a second database, which the layout tool cannot create, so it runs in
# OpenROAD.
TOP_CHECK = CHECK_LEFS="$(FLOW_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(TOP_LEFS)" CHECK_SETTINGS=$(TOP_SETTINGS) \
	CHECK_TILE_DEF=$(FLOW_TILE_DIR)/$(TOP_TILE_STAGE).def $(TOOLS_OPENROAD) scripts/check_block_floorplan.tcl

$(TOP_DIR)/check_floorplan.txt: $(TOP_DIR)/place.odb $(FLOW_TILE_DIR)/$(TOP_TILE_STAGE).odb \
		scripts/check_block_floorplan.tcl $(TOP_SETTINGS_FILES)
	@CHECK_DEF=$(TOP_DIR)/place.def $(TOP_CHECK) > $@.log 2>&1 || { grep "^check" $@.log; exit 1; }
	@grep "^check" $@.log > $@
	@cat $@

# The check must refuse a block with a lower tile upright, a west macro unmirrored and a widened channel.
# The expected faults are patterns, since the two levels name their macros' wrappers differently.
.PHONY: top-check-bad
top-check-bad: $(TOP_DIR)/place.odb $(FLOW_TILE_DIR)/$(TOP_TILE_STAGE).odb
	@tclsh tests/cases/bad_block_floorplan/mutate.tcl $(TOP_DIR)/place.def $(TOP_DIR)/bad_floorplan.def
	@if CHECK_DEF=$(TOP_DIR)/bad_floorplan.def $(TOP_CHECK) > $(TOP_DIR)/bad_floorplan.log 2>&1; then \
		echo "flow: the block floorplan check passed a bad floorplan"; exit 1; fi
	@grep "^check: FAIL" $(TOP_DIR)/bad_floorplan.log
	@while read -r fault; do \
		grep -qE "check: FAIL $$fault" $(TOP_DIR)/bad_floorplan.log \
			|| { echo "flow: the block floorplan check did not report: $$fault"; exit 1; }; \
	done < tests/cases/bad_block_floorplan/faults.txt
	@echo "flow: the block floorplan check refused the bad floorplan with the expected faults, as it must"

# TILE CLOCK OFFSET CHECK
# The tree stage's own check of the tiles' flops against the block's, on its database with the tree
# routed globally. The bad input is a copy of the tile's views whose clock insertion is 30 ps longer, and
# the check must refuse it.
TOP_OFFSET_BAD = $(TOP_DIR)/offset_bad
TOP_OFFSET_CHECK = $(TOP_ENV) $(TOP_CORNERS_ENV) $(TOOLS_PNR) flow/top_cts_offset.tcl

# Copies of the tile's SS and FF views into folder $(1), with 30 ps more clock insertion.
define TOP_SHIFT_VIEWS
@mkdir -p $(1)
@for corner in ss ff; do \
	awk '/_clock_tree_path;/ { shift = 2 } \
		shift > 0 && /values\("/ { match($$0, /"[^"]*"/); \
			count = split(substr($$0, RSTART + 1, RLENGTH - 2), values, ","); line = ""; \
			for (i = 1; i <= count; i++) line = line (i > 1 ? "," : "") (values[i] + 30); \
			$$0 = substr($$0, 1, RSTART) line substr($$0, RSTART + RLENGTH - 1); shift-- } { print }' \
		$(TOP_TILE_VIEWS)/ring_tile_$$corner.lib > $(1)/ring_tile_$$corner.lib; done
@test "$$(grep -c _clock_tree_path $(1)/ring_tile_ss.lib)" = 2 \
	|| { echo "flow: the shifted view has no clock tree paths"; exit 1; }
endef

.PHONY: top-cts-offset top-cts-offset-bad
top-cts-offset: $(TOP_DIR)/cts.odb
	@$(TOP_OFFSET_CHECK) > $(TOP_DIR)/cts_offset.log 2>&1 || { grep "^cts_check\|rror" $(TOP_DIR)/cts_offset.log; exit 1; }
	@grep "^cts_check" $(TOP_DIR)/cts_offset.log

top-cts-offset-bad: $(TOP_DIR)/cts.odb
	$(call TOP_SHIFT_VIEWS,$(TOP_OFFSET_BAD))
	@if $(TOP_ENV) FLOW_CORNERS="SS FF" \
		FLOW_LIBS_SS="$(filter-out $(TOP_TILE_LIB),$(TOP_LIBS_SS)) $(TOP_OFFSET_BAD)/ring_tile_ss.lib" \
		FLOW_LIBS_FF="$(filter-out $(TOP_TILE_LIB_FF),$(TOP_LIBS_FF)) $(TOP_OFFSET_BAD)/ring_tile_ff.lib" \
		$(TOOLS_PNR) flow/top_cts_offset.tcl > $(TOP_OFFSET_BAD)/check.log 2>&1; then \
		echo "flow: the tile offset check passed tile views shifted by 30 ps"; exit 1; fi
	@grep "tile flops off the block's own flops by more than" $(TOP_OFFSET_BAD)/check.log \
		|| { echo "flow: the tile offset check failed without its message"; tail -5 $(TOP_OFFSET_BAD)/check.log; exit 1; }
	@echo "flow: the tile offset check refused tile views shifted by 30 ps, as it must"

# The recovery stage's own check runs on a copy of the routed database with the shifted views. The trim
# can take back only part of the 30 ps, so the stage must stop.
TOP_RECOVER_BAD = $(TOP_DIR)/recover_offset_bad

.PHONY: top-recover-offset-bad
top-recover-offset-bad: $(TOP_DIR)/route.odb
	$(call TOP_SHIFT_VIEWS,$(TOP_RECOVER_BAD))
	@cp $(TOP_DIR)/route.odb $(TOP_RECOVER_BAD)/route.odb
	@if $(TOP_ENV) FLOW_LEVEL_DIR=$(TOP_RECOVER_BAD) FLOW_CORNERS="SS FF" \
		FLOW_LIBS_SS="$(filter-out $(TOP_TILE_LIB),$(TOP_LIBS_SS)) $(TOP_RECOVER_BAD)/ring_tile_ss.lib" \
		FLOW_LIBS_FF="$(filter-out $(TOP_TILE_LIB_FF),$(TOP_LIBS_FF)) $(TOP_RECOVER_BAD)/ring_tile_ff.lib" \
		$(TOOLS_PNR) flow/top_recover.tcl > $(TOP_RECOVER_BAD)/recover.log 2>&1; then \
		echo "flow: the recovery stage passed tile views shifted by 30 ps"; exit 1; fi
	@grep "^recover: offset of" $(TOP_RECOVER_BAD)/recover.log || true
	@grep "recover: tile flops off the block's own flops by more than" $(TOP_RECOVER_BAD)/recover.log \
		|| { echo "flow: the recovery stage failed without its message"; tail -5 $(TOP_RECOVER_BAD)/recover.log; exit 1; }
	@test ! -e $(TOP_RECOVER_BAD)/recover.odb \
		|| { echo "flow: the recovery stage saved its database despite the offset"; exit 1; }
	@echo "flow: the recovery stage refused tile views shifted by 30 ps, as it must"

# PICTURE
$(TOP_DIR)/$(TOP_LEVEL).png: $(TOP_DIR)/place.odb flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen FLOW_DEF=$(TOP_DIR)/place.def FLOW_OUT=$@ FLOW_WIDTH=800 \
		FLOW_LEFS="$(FLOW_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(TOP_LEFS)" \
		$(TOOLS_OPENROAD) flow/picture.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }

$(TOP_DIR)/$(TOP_LEVEL)_final.png: $(TOP_DIR)/final.odb flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen FLOW_DEF=$(TOP_DIR)/final.def FLOW_OUT=$@ FLOW_WIDTH=800 \
		FLOW_LEFS="$(FLOW_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(TOP_LEFS)" \
		$(TOOLS_OPENROAD) flow/picture.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }

# TARGETS
.PHONY: top-views top-synth top-floorplan top-pdn top-place top-spares top-cts top-global-route top-route top-recover
.PHONY: top-report top-ci
.PHONY: top-eco top-gds top-final-report top-check top-picture top-picture-final
top-views: $(TOP_TILE_LIB) $(TOP_TILE_LIB_FF) $(TOP_TILE_VIEWS)/ring_tile_tt.lib
top-synth: $(TOP_DIR)/synth/$(TOP_LEVEL).v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn: $(TOP_DIR)/pdn.odb $(TOP_BUMPS)
top-place: $(TOP_DIR)/place.odb
top-spares: $(TOP_DIR)/spares.odb
top-cts: $(TOP_DIR)/cts.odb
top-global-route: $(TOP_DIR)/global_route.odb
top-route: $(TOP_DIR)/route.odb
top-recover: $(TOP_DIR)/recover.odb
top-eco: $(TOP_DIR)/final.odb $(TOP_DIR)/final.v $(TOP_BUMPS)
top-gds: $(TOP_DIR)/final.gds
top-final-report: $(foreach mode,$(TOP_MODES),$(foreach corner,$(FLOW_ROUTED_CORNERS),$(TOP_DIR)/final_$(mode)_$(corner).txt))
top-report: $(foreach mode,$(TOP_MODES),$(TOP_DIR)/report_$(mode).txt)
top-ci: $(foreach mode,$(TOP_MODES),$(TOP_DIR)/ci_$(mode).txt)
top-check: $(TOP_DIR)/check_floorplan.txt
top-picture: $(TOP_DIR)/$(TOP_LEVEL).png
top-picture-final: $(TOP_DIR)/$(TOP_LEVEL)_final.png
