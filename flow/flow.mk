ifndef TOOLS_PNR
include tools/tools.mk
endif

FLOW_BUILD := $(if $(BUILD),$(BUILD),build)
FLOW_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_LIB_DIR = $(FLOW_BUILD)/lib

# LIBRARIES
# The kit's Liberty files are unpacked into the build folder, SS for synthesis and placement, and FF and TT
# for the clock tree, routing and the timing views.
FLOW_VTS ?= RVT LVT SLVT
FLOW_LIB_GROUPS = AO INVBUF OA SIMPLE SEQ
FLOW_LIBS_SS = $(foreach vt,$(FLOW_VTS),$(foreach group,$(FLOW_LIB_GROUPS),$(FLOW_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS.lib))
FLOW_LIBS_TT = $(foreach vt,$(FLOW_VTS),$(foreach group,$(FLOW_LIB_GROUPS),$(FLOW_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT.lib))
FLOW_LIBS_FF = $(foreach vt,$(FLOW_VTS),$(foreach group,$(FLOW_LIB_GROUPS),$(FLOW_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_FF.lib))
# Synthesis maps to RVT and LVT alone. SLVT is given by the threshold stages to the cones that miss setup,
# and repair leaves it alone (bar_cells).
FLOW_SYNTH_VTS = RVT LVT
FLOW_SYNTH_LIBS = $(foreach vt,$(FLOW_SYNTH_VTS),$(foreach group,$(FLOW_LIB_GROUPS),$(FLOW_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS.lib))
FLOW_LEF_TAG_RVT = R
FLOW_LEF_TAG_LVT = L
FLOW_LEF_TAG_SLVT = SL
FLOW_CELL_LEFS = $(foreach vt,$(FLOW_VTS),$(FLOW_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(FLOW_LEF_TAG_$(vt))_1x_220121a.lef)

$(FLOW_LIB_DIR)/asap7sc7p5t_%.lib:
	@mkdir -p $(@D)
	kit=$$(ls $(FLOW_PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$*_nldm_2*.lib* | head -1) && \
	case $$kit in *.gz) zcat $$kit ;; *) cat $$kit ;; esac > $@.part && mv $@.part $@

# CONTENT STAMPS
# A stage's .inputs file lists the hashes of what the stage reads and is rewritten only when they change,
# so a stage is redone when the content of its inputs changes, never for a date alone.
define FLOW_STAMP
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(TOOLS_VERSIONS)"; echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(@F) changed"; fi
endef

.PHONY: flow-force
flow-force:

# SPEED GRADE
# One layout serves both grades. It is built and timed against the 1.2 GHz grade's constraints, which are
# the standard grade's with the ring clock at 833 ps and the tile's port budgets of that period. Sign-off
# times the same layout in both grades. An empty FLOW_GRADE builds against the standard grade's files.
FLOW_GRADE ?= 1200
FLOW_GRADE_TAG = $(if $(FLOW_GRADE),_$(FLOW_GRADE))

# TILE
FLOW_TILE_DIR = $(FLOW_BUILD)/ring_tile
FLOW_TILE_SDC = constraints/ring_tile$(FLOW_GRADE_TAG)
FLOW_TILE_RTL ?= $(sort $(wildcard rtl/tile/*.sv)) rtl/lib/clock_gate.sv
FLOW_TILE_SETTINGS = flow/ring_tile_settings.tcl
FLOW_TILE_MODES = func shift capture
FLOW_TILE_SDC_FILES = $(sort $(wildcard constraints/ring_tile_*.sdc))
FLOW_TILE_ENV = FLOW_DIR=flow FLOW_PLATFORM_DIR=$(FLOW_PLATFORM_DIR) FLOW_LEVEL=ring_tile \
	FLOW_LEVEL_DIR=$(FLOW_TILE_DIR) FLOW_SETTINGS=$(FLOW_TILE_SETTINGS) FLOW_CELL_LEFS="$(FLOW_CELL_LEFS)" \
	FLOW_LIBS="$(FLOW_LIBS_SS)" FLOW_NETLIST=$(FLOW_TILE_DIR)/synth/ring_tile.v FLOW_SDC=$(FLOW_TILE_SDC)_func.sdc
FLOW_LAYOUT_SCRIPTS = flow/setup.tcl $(FLOW_HOOKS) flow/tracks.tcl $(FLOW_TILE_SETTINGS) $(FLOW_TILE_SDC_FILES)

.PRECIOUS: $(FLOW_TILE_DIR)/report_%.inputs

# SYNTHESIS
$(FLOW_TILE_DIR)/synth.inputs: flow-force
	$(call FLOW_STAMP,$(FLOW_TILE_RTL) tools/synth.tcl $(FLOW_TILE_SDC_FILES),$(FLOW_LIBS_SS) $(TOOLS_SYNTH_ENV))

$(FLOW_TILE_DIR)/synth/ring_tile.v: $(FLOW_TILE_DIR)/synth.inputs | $(FLOW_LIBS_SS)
	@echo "flow: synthesis of ring_tile"
	@rm -rf $(FLOW_TILE_DIR)/synth
	@$(TOOLS_SYNTH_ENV) SYNTH_TOP=ring_tile SYNTH_OUT=$(FLOW_TILE_DIR)/synth SYNTH_RTL="$(FLOW_TILE_RTL)" \
		SYNTH_PARAMETERS="" SYNTH_SDC=$(FLOW_TILE_SDC)_func.sdc SYNTH_ASYNC_FLOPS=0 \
		SYNTH_LIBS="$(FLOW_SYNTH_LIBS)" SYNTH_MACRO_LIBS="" SYNTH_TECH_LEF=$(FLOW_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		SYNTH_CELL_LEFS="$(FLOW_CELL_LEFS)" $(TOOLS_SYNTH) > $(FLOW_TILE_DIR)/synth.log 2>&1 \
		|| { tail -20 $(FLOW_TILE_DIR)/synth.log; exit 1; }
	@grep -h "cells" $(FLOW_TILE_DIR)/synth/cells.txt | head -1

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own, with a DEF.
define FLOW_TILE_STAGE
$(FLOW_TILE_DIR)/$(1).inputs: $(2) flow-force
	$$(call FLOW_STAMP,$(2) flow/$(1).tcl $$(FLOW_LAYOUT_SCRIPTS),$$(FLOW_LIBS_SS))

$(FLOW_TILE_DIR)/$(1).odb: $(FLOW_TILE_DIR)/$(1).inputs | $$(FLOW_LIBS_SS)
	@echo "flow: $(1) of ring_tile"
	@$$(FLOW_TILE_ENV) $$(TOOLS_PNR) flow/$(1).tcl > $(FLOW_TILE_DIR)/$(1).log 2>&1 \
		|| { tail -20 $(FLOW_TILE_DIR)/$(1).log; exit 1; }
	@grep -h "^outline\|^scan:\|Utilization: " $(FLOW_TILE_DIR)/$(1).log || true
endef

$(eval $(call FLOW_TILE_STAGE,floorplan,$(FLOW_TILE_DIR)/synth/ring_tile.v))
$(eval $(call FLOW_TILE_STAGE,scan,$(FLOW_TILE_DIR)/floorplan.odb))
$(eval $(call FLOW_TILE_STAGE,pdn,$(FLOW_TILE_DIR)/scan.odb))
$(eval $(call FLOW_TILE_STAGE,place,$(FLOW_TILE_DIR)/pdn.odb))
$(eval $(call FLOW_TILE_STAGE,spares,$(FLOW_TILE_DIR)/place.odb))

# STAGES AT TWO CORNERS
# From the clock tree on, a stage times and repairs at SS and FF in one session.
FLOW_TILE_CORNERS_ENV = FLOW_CORNERS="SS FF" FLOW_LIBS_SS="$(FLOW_LIBS_SS)" FLOW_LIBS_FF="$(FLOW_LIBS_FF)"

define FLOW_TILE_CORNER_STAGE
$(FLOW_TILE_DIR)/$(1).inputs: $(2) flow-force
	$$(call FLOW_STAMP,$(2) flow/$(1).tcl $$(FLOW_LAYOUT_SCRIPTS),$$(FLOW_LIBS_SS) $$(FLOW_LIBS_FF))

$(FLOW_TILE_DIR)/$(3).odb: $(FLOW_TILE_DIR)/$(1).inputs | $$(FLOW_LIBS_SS) $$(FLOW_LIBS_FF)
	@echo "flow: $(1) of ring_tile"
	@$$(FLOW_TILE_ENV) $$(FLOW_TILE_CORNERS_ENV) $$(TOOLS_PNR) flow/$(1).tcl > $(FLOW_TILE_DIR)/$(1).log 2>&1 \
		|| { tail -20 $(FLOW_TILE_DIR)/$(1).log; exit 1; }
	@grep -h "^[a-z_]*: " $(FLOW_TILE_DIR)/$(1).log || true
endef

# The recovery stage takes surplus hold buffers off the routed database and lays the fill. It leaves the
# final database, DEF and netlist, the last without taps and fill.
$(eval $(call FLOW_TILE_CORNER_STAGE,cts,$(FLOW_TILE_DIR)/spares.odb,cts))
$(eval $(call FLOW_TILE_CORNER_STAGE,route,$(FLOW_TILE_DIR)/cts.odb,route))
$(eval $(call FLOW_TILE_CORNER_STAGE,recover,$(FLOW_TILE_DIR)/route.odb,final))

$(FLOW_TILE_DIR)/final.v: $(FLOW_TILE_DIR)/final.odb flow/netlist.tcl
	@$(FLOW_TILE_ENV) FLOW_STAGE=final FLOW_OUT=$@ $(TOOLS_PNR) flow/netlist.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }

# GDS
# KLayout streams the final DEF with the kit's cell layouts and the platform's layer map.
FLOW_KLAYOUT ?= klayout -zz
FLOW_CELL_GDS = $(foreach vt,$(FLOW_VTS),$(FLOW_PLATFORM_DIR)/gds/asap7sc7p5t_28_$(FLOW_LEF_TAG_$(vt))_220121a.gds)

$(FLOW_TILE_DIR)/final.gds: $(FLOW_TILE_DIR)/final.odb flow/gds.py
	@echo "flow: GDS of ring_tile"
	@$(FLOW_KLAYOUT) -r flow/gds.py -rd technology_file=$(FLOW_PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lef_files="$(FLOW_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(FLOW_CELL_LEFS)" \
		-rd cell_gds_files="$(FLOW_CELL_GDS)" -rd def_file=$(FLOW_TILE_DIR)/final.def -rd top_name=ring_tile \
		-rd empty_cells="" -rd merged_cells="" -rd gds_file=$@ > $@.log 2>&1 || { rm -f $@; tail $@.log; exit 1; }
	@grep "^gds:" $@.log

# TIMING VIEWS
# Each corner's Liberty view is written in a session with that corner alone. The SS session also writes
# the abstract. The views follow the content of the final database and the scripts, not their dates.
FLOW_TILE_VIEWS = $(FLOW_TILE_DIR)/views
FLOW_CORNER_ss = SS
FLOW_CORNER_tt = TT
FLOW_CORNER_ff = FF

$(FLOW_TILE_VIEWS)/views.inputs: $(FLOW_TILE_DIR)/final.odb flow-force
	$(call FLOW_STAMP,$(FLOW_TILE_DIR)/final.odb flow/views.tcl $(FLOW_LAYOUT_SCRIPTS),$(FLOW_LIBS_SS) $(FLOW_LIBS_TT) $(FLOW_LIBS_FF))

$(FLOW_TILE_VIEWS)/ring_tile_%.lib: $(FLOW_TILE_VIEWS)/views.inputs | $(FLOW_LIBS_SS) $(FLOW_LIBS_TT) $(FLOW_LIBS_FF)
	@echo "flow: $(FLOW_CORNER_$*) view of ring_tile"
	@mkdir -p $(@D)
	@$(FLOW_TILE_ENV) FLOW_LIBS="$(FLOW_LIBS_$(FLOW_CORNER_$*))" FLOW_SDC=$(FLOW_TILE_SDC)_views.sdc \
		FLOW_VIEWS=$(@D) FLOW_VIEW_CORNER=$* $(if $(filter ss,$*),FLOW_VIEW_LEF=1) \
		$(TOOLS_PNR) flow/views.tcl > $(@D)/views_$*.log 2>&1 || { tail -20 $(@D)/views_$*.log; exit 1; }

$(FLOW_TILE_VIEWS)/ring_tile.lef: $(FLOW_TILE_VIEWS)/ring_tile_ss.lib

# ROUTED TIMING BY MODE AND CORNER
# Each mode and corner is timed on extracted parasitics in a session of its own, as sign-off does.
FLOW_ROUTED_CORNERS = SS FF
flow_mode = $(firstword $(subst _, ,$(1)))
flow_corner = $(lastword $(subst _, ,$(1)))

$(FLOW_TILE_DIR)/final_%.txt: $(FLOW_TILE_DIR)/final.odb flow/final_report.tcl $(FLOW_LAYOUT_SCRIPTS) \
		| $(FLOW_LIBS_SS) $(FLOW_LIBS_FF)
	@echo "flow: routed timing of ring_tile in mode $(call flow_mode,$*) at $(call flow_corner,$*)"
	@$(FLOW_TILE_ENV) FLOW_MODE=$(call flow_mode,$*) FLOW_SDC=$(FLOW_TILE_SDC)_$(call flow_mode,$*).sdc \
		FLOW_CORNERS=$(call flow_corner,$*) FLOW_LIBS_$(call flow_corner,$*)="$(FLOW_LIBS_$(call flow_corner,$*))" \
		$(TOOLS_PNR) flow/final_report.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@grep "^final " $@.log > $@
	@cat $@

# TIMING BY MODE
$(FLOW_TILE_DIR)/report_%.inputs: $(FLOW_TILE_DIR)/place.odb flow-force
	$(call FLOW_STAMP,$(FLOW_TILE_DIR)/place.odb flow/report.tcl $(FLOW_LAYOUT_SCRIPTS),$*)

$(FLOW_TILE_DIR)/report_%.txt: $(FLOW_TILE_DIR)/report_%.inputs
	@echo "flow: timing of ring_tile in mode $*"
	@$(FLOW_TILE_ENV) FLOW_STAGE=place FLOW_MODE=$* FLOW_SDC=$(FLOW_TILE_SDC)_$*.sdc \
		$(TOOLS_PNR) flow/report.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@grep "^timing:\|^cells:\|^path:" $@.log > $@
	@cat $@

# CHECKS
$(FLOW_TILE_DIR)/ci_%.txt: $(FLOW_TILE_DIR)/place.odb flow/ci.tcl $(FLOW_LAYOUT_SCRIPTS)
	@echo "flow: checks of ring_tile in mode $*"
	@$(FLOW_TILE_ENV) FLOW_STAGE=place FLOW_MODE=$* FLOW_SDC=$(FLOW_TILE_SDC)_$*.sdc \
		$(TOOLS_PNR) flow/ci.tcl > $@.log 2>&1 || { grep "^ci:" -A20 $@.log; exit 1; }
	@grep "^ci:" $@.log > $@
	@cat $@

FLOW_CHECK = CHECK_LEFS="$(FLOW_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(FLOW_CELL_LEFS)" \
	CHECK_SETTINGS=$(FLOW_TILE_SETTINGS) $(TOOLS_PNR) scripts/check_floorplan.tcl

$(FLOW_TILE_DIR)/check_floorplan.txt: $(FLOW_TILE_DIR)/place.odb scripts/check_floorplan.tcl $(FLOW_TILE_SETTINGS)
	@CHECK_DEF=$(FLOW_TILE_DIR)/place.def $(FLOW_CHECK) > $@.log 2>&1 || { grep "^check" $@.log; exit 1; }
	@grep "^check" $@.log > $@
	@cat $@

# The check must refuse a floorplan with the wrong outline, a pin on the wrong layer and a broken chain.
.PHONY: flow-check-bad
flow-check-bad: $(FLOW_TILE_DIR)/place.odb
	@sed -f tests/cases/bad_floorplan/mutate.sed $(FLOW_TILE_DIR)/place.def > $(FLOW_TILE_DIR)/bad_floorplan.def
	@if CHECK_DEF=$(FLOW_TILE_DIR)/bad_floorplan.def $(FLOW_CHECK) > $(FLOW_TILE_DIR)/bad_floorplan.log 2>&1; then \
		echo "flow: the floorplan check passed a bad floorplan"; exit 1; fi
	@grep "^check" $(FLOW_TILE_DIR)/bad_floorplan.log | head -20
	@echo "flow: the floorplan check refused the bad floorplan, as it must"

# The CI checks must refuse constraints that name a missing port and leave outputs untimed.
.PHONY: flow-ci-bad
flow-ci-bad: $(FLOW_TILE_DIR)/place.odb
	@if $(FLOW_TILE_ENV) FLOW_STAGE=place FLOW_MODE=func FLOW_SDC=tests/cases/bad_floorplan/constraints.sdc \
		$(TOOLS_PNR) flow/ci.tcl > $(FLOW_TILE_DIR)/ci_bad.log 2>&1; then \
		echo "flow: the CI checks passed bad constraints"; exit 1; fi
	@grep "^ci:" $(FLOW_TILE_DIR)/ci_bad.log | head -8
	@echo "flow: the CI checks refused the bad constraints, as they must"

# PICTURE
$(FLOW_TILE_DIR)/ring_tile.png: $(FLOW_TILE_DIR)/place.odb flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_TILE_DIR)/place.def FLOW_OUT=$@ FLOW_WIDTH=360 \
		FLOW_LEFS="$(FLOW_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(FLOW_CELL_LEFS)" \
		$(TOOLS_OPENROAD) flow/picture.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }

$(FLOW_TILE_DIR)/ring_tile_final.png: $(FLOW_TILE_DIR)/final.odb flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_TILE_DIR)/final.def FLOW_OUT=$@ FLOW_WIDTH=360 \
		FLOW_LEFS="$(FLOW_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(FLOW_CELL_LEFS)" \
		$(TOOLS_OPENROAD) flow/picture.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }

# TARGETS
.PHONY: flow-synth flow-floorplan flow-scan flow-pdn flow-place flow-spares flow-cts flow-route flow-recover flow-gds
.PHONY: flow-views flow-report
.PHONY: flow-final-report flow-check flow-ci flow-picture flow-picture-final
flow-synth: $(FLOW_TILE_DIR)/synth/ring_tile.v
flow-floorplan: $(FLOW_TILE_DIR)/floorplan.odb
flow-scan: $(FLOW_TILE_DIR)/scan.odb
flow-pdn: $(FLOW_TILE_DIR)/pdn.odb
flow-place: $(FLOW_TILE_DIR)/place.odb
flow-spares: $(FLOW_TILE_DIR)/spares.odb
flow-cts: $(FLOW_TILE_DIR)/cts.odb
flow-route: $(FLOW_TILE_DIR)/final.odb $(FLOW_TILE_DIR)/final.v
flow-recover: $(FLOW_TILE_DIR)/final.odb $(FLOW_TILE_DIR)/final.v
flow-gds: $(FLOW_TILE_DIR)/final.gds
flow-views: $(FLOW_TILE_VIEWS)/ring_tile.lef $(foreach corner,ss tt ff,$(FLOW_TILE_VIEWS)/ring_tile_$(corner).lib)
flow-report: $(foreach mode,$(FLOW_TILE_MODES),$(FLOW_TILE_DIR)/report_$(mode).txt)
flow-check: $(FLOW_TILE_DIR)/check_floorplan.txt
flow-final-report: $(foreach mode,$(FLOW_TILE_MODES),$(foreach corner,$(FLOW_ROUTED_CORNERS),$(FLOW_TILE_DIR)/final_$(mode)_$(corner).txt))
flow-picture: $(FLOW_TILE_DIR)/ring_tile.png
flow-picture-final: $(FLOW_TILE_DIR)/ring_tile_final.png

flow-ci: $(foreach mode,$(FLOW_TILE_MODES),$(FLOW_TILE_DIR)/ci_$(mode).txt) flow-check flow-check-bad flow-ci-bad flow-report
	@echo "flow: the tile passed the checks through global placement"
