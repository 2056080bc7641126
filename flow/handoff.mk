ifndef CHAINS_TILE_FILE
include scripts/checks.mk
endif
ifndef ECO_BLOCK_DIR
include flow/eco.mk
endif

HANDOFF_DIR = $(FLOW_BUILD)/handoff
HANDOFF_TILE = $(HANDOFF_DIR)/ring_tile
HANDOFF_TOP = $(HANDOFF_DIR)/$(TOP_LEVEL)
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CORNERS = ss tt ff

# The kit has one set of extraction rules, which serves every corner.
HANDOFF_RULES_ss = $(FLOW_PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_RULES_tt = $(FLOW_PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_RULES_ff = $(FLOW_PLATFORM_DIR)/rcx_patterns.rules

define HANDOFF_RUN
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	@echo "handoff: $(@F)"
endef

# $(1) the session's log
handoff_fail = || { rm -f $@; tail -20 $(1); exit 1; }

define HANDOFF_COPY
	@mkdir -p $(@D)
	@cp $< $@.part && mv $@.part $@
endef

.PRECIOUS: $(HANDOFF_WORK)/stamps/ring_tile_%.spef.inputs $(HANDOFF_WORK)/stamps/ring_tile_%.sdc.inputs
.PRECIOUS: $(HANDOFF_WORK)/stamps/$(TOP_LEVEL)_%.lib.inputs $(HANDOFF_WORK)/stamps/$(TOP_LEVEL)_%.spef.inputs
.PRECIOUS: $(HANDOFF_WORK)/stamps/$(TOP_LEVEL)_%.sdc.inputs

# TILE
# The tile's abstract and timing models are the flow's own views, which the block was routed and signed
# off with.
$(HANDOFF_TILE)/ring_tile.gds: $(FLOW_TILE_DIR)/final.gds
	$(HANDOFF_COPY)

$(HANDOFF_TILE)/ring_tile.lef: $(FLOW_TILE_VIEWS)/ring_tile.lef
	$(HANDOFF_COPY)

$(HANDOFF_TILE)/ring_tile_%.lib: $(FLOW_TILE_VIEWS)/ring_tile_%.lib
	$(HANDOFF_COPY)

$(HANDOFF_TILE)/ring_tile.v: $(FLOW_TILE_DIR)/final.v
	$(HANDOFF_COPY)

$(HANDOFF_TILE)/ring_tile_chains.txt: $(CHAINS_TILE_FILE)
	$(HANDOFF_COPY)

$(HANDOFF_WORK)/stamps/ring_tile_%.spef.inputs: $(FLOW_TILE_DIR)/final.odb flow-force
	$(call FLOW_STAMP,$(FLOW_TILE_DIR)/final.odb flow/handoff_spef.tcl $(FLOW_LAYOUT_SCRIPTS) $(HANDOFF_RULES_$*),$*)

$(HANDOFF_TILE)/ring_tile_%.spef: $(HANDOFF_WORK)/stamps/ring_tile_%.spef.inputs | $(FLOW_LIBS_SS)
	$(HANDOFF_RUN)
	@$(FLOW_TILE_ENV) HANDOFF_RULES=$(HANDOFF_RULES_$*) HANDOFF_OUT=$@ $(TOOLS_PNR) flow/handoff_spef.tcl \
		> $(HANDOFF_WORK)/logs/$(@F).log 2>&1 $(call handoff_fail,$(HANDOFF_WORK)/logs/$(@F).log)

$(HANDOFF_WORK)/stamps/ring_tile_%.sdc.inputs: $(FLOW_TILE_DIR)/final.odb flow-force
	$(call FLOW_STAMP,$(FLOW_TILE_DIR)/final.odb flow/handoff_sdc.tcl $(FLOW_LAYOUT_SCRIPTS),$* $(FLOW_LIBS_SS))

$(HANDOFF_TILE)/ring_tile_%.sdc: $(HANDOFF_WORK)/stamps/ring_tile_%.sdc.inputs | $(FLOW_LIBS_SS)
	$(HANDOFF_RUN)
	@$(FLOW_TILE_ENV) FLOW_SDC=constraints/ring_tile_$*.sdc HANDOFF_RULES=$(HANDOFF_RULES_ss) HANDOFF_OUT=$@ \
		$(TOOLS_PNR) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/logs/$(@F).log 2>&1 \
		$(call handoff_fail,$(HANDOFF_WORK)/logs/$(@F).log)

# Each mode's SDC is written for every grade of the level, the 1.2 GHz one as LEVEL_1200_MODE.sdc. The
# derivative has the standard grade alone.
HANDOFF_GRADES_monkfish_ring = 1200
HANDOFF_GRADES_monkfish_ring_wide =
HANDOFF_GRADE_MODES_TILE = $(FLOW_TILE_MODES) $(addprefix 1200_,$(FLOW_TILE_MODES))
HANDOFF_GRADE_MODES_TOP = $(TOP_MODES) $(foreach grade,$(HANDOFF_GRADES_$(TOP_LEVEL)),$(addprefix $(grade)_,$(TOP_MODES)))
HANDOFF_TILE_FILES = $(addprefix $(HANDOFF_TILE)/ring_tile,.gds .lef .v _chains.txt \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_GRADE_MODES_TILE),_$(mode).sdc))

# BLOCK
# Each block level is handed off by a make of its own level (TOP_LEVEL), and its views are those of the
# release that brings it, whose netlist reads that release's IDCODE in the MBIST run: the standard block
# of Release 1.4, and the wide-memory derivative that Release 1.5 adds. Both hold Release 1.4's tile.
HANDOFF_TILE_RELEASE = 1.4
HANDOFF_RELEASE_monkfish_ring = 1.4
HANDOFF_RELEASE_monkfish_ring_wide = 1.5
HANDOFF_IDCODE_monkfish_ring = 24d52001
HANDOFF_IDCODE_monkfish_ring_wide = 14d57001
HANDOFF_BLOCK_RELEASE = $(HANDOFF_RELEASE_$(TOP_LEVEL))
HANDOFF_BLOCK_DIR = $(TOP_DIR)
HANDOFF_IDCODE = $(HANDOFF_IDCODE_$(TOP_LEVEL))

# The flags of a make of block level $(1) for its hand-off.
handoff_level = TOP_LEVEL=$(1) TOP_TILE_STAGE=final CHECK_TILE_STAGE=final CHECK_TOP_STAGE=final \
	CHECK_TOP_LEVEL_DIR=$(FLOW_BUILD)/$(1) CHECK_IDCODE=$(HANDOFF_IDCODE_$(1))

# The copies below take their sources by date, and the base's files are older than the revision's, so a
# change of release must renew them. This stamp changes only with the release.
HANDOFF_BLOCK_STAMP = $(HANDOFF_WORK)/stamps/$(TOP_LEVEL).release

$(HANDOFF_BLOCK_STAMP): flow-force
	@mkdir -p $(@D)
	@echo "$(HANDOFF_BLOCK_RELEASE) $(HANDOFF_BLOCK_DIR) $(HANDOFF_IDCODE)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: block views of Release $(HANDOFF_BLOCK_RELEASE)"; fi

# Each view is written from the release's final database, each corner's model with the tile's model of
# the same corner and the SRAM's typical view. The sessions take the level's environment with the
# release's folder as the level's folder, from which every script reads final.odb.
HANDOFF_BLOCK_ENV = $(TOP_ENV) FLOW_LEVEL_DIR=$(HANDOFF_BLOCK_DIR)

$(HANDOFF_TOP)/$(TOP_LEVEL).gds: $(HANDOFF_BLOCK_DIR)/final.gds $(HANDOFF_BLOCK_STAMP)
	$(HANDOFF_COPY)

$(HANDOFF_TOP)/$(TOP_LEVEL).v: $(HANDOFF_BLOCK_DIR)/final.v $(HANDOFF_BLOCK_STAMP)
	$(HANDOFF_COPY)

# The chains file is the one that make chains traces in the release's database, so the check's level
# folder must be the release's. make handoff sets it.
$(HANDOFF_TOP)/$(TOP_LEVEL)_chains.txt: $(CHAINS_TOP_FILE) $(HANDOFF_BLOCK_STAMP)
	@test "$(CHECK_TOP_LEVEL_DIR)" = "$(HANDOFF_BLOCK_DIR)" \
		|| { echo "handoff: FAIL the chains are traced in $(CHECK_TOP_LEVEL_DIR), not in $(HANDOFF_BLOCK_DIR)"; exit 1; }
	$(HANDOFF_COPY)

HANDOFF_TOP_INPUTS = $(HANDOFF_BLOCK_DIR)/final.odb $(TOP_TILE_LEF) $(TOP_LAYOUT_SCRIPTS)

$(HANDOFF_WORK)/stamps/$(TOP_LEVEL).lef.inputs: $(HANDOFF_BLOCK_DIR)/final.odb flow-force
	$(call FLOW_STAMP,$(HANDOFF_TOP_INPUTS) flow/handoff_lef.tcl,$(TOP_LIBS))

$(HANDOFF_TOP)/$(TOP_LEVEL).lef: $(HANDOFF_WORK)/stamps/$(TOP_LEVEL).lef.inputs | $(FLOW_LIBS_SS)
	$(HANDOFF_RUN)
	@$(HANDOFF_BLOCK_ENV) HANDOFF_OUT=$@ $(TOOLS_PNR) flow/handoff_lef.tcl > $(HANDOFF_WORK)/logs/$(@F).log 2>&1 \
		$(call handoff_fail,$(HANDOFF_WORK)/logs/$(@F).log)

handoff_top_libs = $(FLOW_LIBS_$(FLOW_CORNER_$(1))) $(TOP_SRAM_LIB) $(TOP_TILE_VIEWS)/ring_tile_$(1).lib

$(HANDOFF_WORK)/stamps/$(TOP_LEVEL)_%.lib.inputs: $(HANDOFF_BLOCK_DIR)/final.odb $(TOP_TILE_VIEWS)/ring_tile_%.lib flow-force
	$(call FLOW_STAMP,$(HANDOFF_TOP_INPUTS) $(TOP_TILE_VIEWS)/ring_tile_$*.lib flow/handoff_liberty.tcl \
		$(HANDOFF_RULES_$*),$(call handoff_top_libs,$*))

$(HANDOFF_TOP)/$(TOP_LEVEL)_%.lib: $(HANDOFF_WORK)/stamps/$(TOP_LEVEL)_%.lib.inputs \
		| $(FLOW_LIBS_SS) $(FLOW_LIBS_TT) $(FLOW_LIBS_FF)
	$(HANDOFF_RUN)
	@$(HANDOFF_BLOCK_ENV) FLOW_LIBS="$(call handoff_top_libs,$*)" FLOW_SDC=constraints/$(TOP_LEVEL)_func.sdc \
		HANDOFF_CORNER=$* HANDOFF_RULES=$(HANDOFF_RULES_$*) HANDOFF_WORK=$(HANDOFF_WORK)/$(TOP_LEVEL)_$* \
		HANDOFF_OUT=$@ $(TOOLS_PNR) flow/handoff_liberty.tcl > $(HANDOFF_WORK)/logs/$(@F).log 2>&1 \
		$(call handoff_fail,$(HANDOFF_WORK)/logs/$(@F).log)

$(HANDOFF_WORK)/stamps/$(TOP_LEVEL)_%.spef.inputs: $(HANDOFF_BLOCK_DIR)/final.odb flow-force
	$(call FLOW_STAMP,$(HANDOFF_TOP_INPUTS) flow/handoff_spef.tcl $(HANDOFF_RULES_$*),$*)

$(HANDOFF_TOP)/$(TOP_LEVEL)_%.spef: $(HANDOFF_WORK)/stamps/$(TOP_LEVEL)_%.spef.inputs | $(FLOW_LIBS_SS)
	$(HANDOFF_RUN)
	@$(HANDOFF_BLOCK_ENV) HANDOFF_RULES=$(HANDOFF_RULES_$*) HANDOFF_OUT=$@ $(TOOLS_PNR) flow/handoff_spef.tcl \
		> $(HANDOFF_WORK)/logs/$(@F).log 2>&1 $(call handoff_fail,$(HANDOFF_WORK)/logs/$(@F).log)

$(HANDOFF_WORK)/stamps/$(TOP_LEVEL)_%.sdc.inputs: $(HANDOFF_BLOCK_DIR)/final.odb flow-force
	$(call FLOW_STAMP,$(HANDOFF_TOP_INPUTS) flow/handoff_sdc.tcl,$* $(TOP_LIBS))

$(HANDOFF_TOP)/$(TOP_LEVEL)_%.sdc: $(HANDOFF_WORK)/stamps/$(TOP_LEVEL)_%.sdc.inputs | $(FLOW_LIBS_SS)
	$(HANDOFF_RUN)
	@$(HANDOFF_BLOCK_ENV) FLOW_SDC=constraints/$(TOP_LEVEL)_$*.sdc HANDOFF_RULES=$(HANDOFF_RULES_ss) HANDOFF_OUT=$@ \
		$(TOOLS_PNR) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/logs/$(@F).log 2>&1 \
		$(call handoff_fail,$(HANDOFF_WORK)/logs/$(@F).log)

# MBIST RESULTS
# The final-netlist simulations of memory BIST write these files, one with every macro sound and one with
# a stuck bit, both on the release's final netlist and expecting its IDCODE. Each check runs again on
# every call, since its netlists are rewritten only when their content changes, and an unset name, a file
# that the run did not write or a file with another IDCODE stops the hand-off.
HANDOFF_MBIST = $(HANDOFF_TOP)/mbist_results.txt $(HANDOFF_TOP)/mbist_fault_results.txt
HANDOFF_MBIST_SOURCE_mbist_results.txt = $(CHECK_MBIST_RESULTS)
HANDOFF_MBIST_SOURCE_mbist_fault_results.txt = $(CHECK_MBIST_FAULT_RESULTS)
HANDOFF_MBIST_CHECK_mbist_results.txt = check-mbist-netlist
HANDOFF_MBIST_CHECK_mbist_fault_results.txt = check-mbist-netlist-bad

$(HANDOFF_MBIST): $(HANDOFF_TOP)/%: flow-force
	@test -n "$(HANDOFF_MBIST_SOURCE_$*)" \
		|| { echo "handoff: FAIL no source for $*: the simulation's results file is not named"; exit 1; }
	@$(MAKE) --no-print-directory CHECK_TOP_STAGE=final CHECK_TOP_LEVEL_DIR=$(HANDOFF_BLOCK_DIR) \
		CHECK_IDCODE=$(HANDOFF_IDCODE) $(HANDOFF_MBIST_CHECK_$*)
	@test -s $(HANDOFF_MBIST_SOURCE_$*) \
		|| { echo "handoff: FAIL $(HANDOFF_MBIST_SOURCE_$*) is missing or empty after $(HANDOFF_MBIST_CHECK_$*)"; exit 1; }
	@grep -qx 'idcode 0x$(HANDOFF_IDCODE)' $(HANDOFF_MBIST_SOURCE_$*) \
		|| { echo "handoff: FAIL $(HANDOFF_MBIST_SOURCE_$*) does not read Release $(HANDOFF_BLOCK_RELEASE)'s IDCODE 0x$(HANDOFF_IDCODE)"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(HANDOFF_MBIST_SOURCE_$*) $@ || cp $(HANDOFF_MBIST_SOURCE_$*) $@

HANDOFF_TOP_FILES = $(addprefix $(HANDOFF_TOP)/$(TOP_LEVEL),.gds .lef .v _chains.txt \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_GRADE_MODES_TOP),_$(mode).sdc)) \
	$(HANDOFF_MBIST)

# FILE LISTS
$(HANDOFF_TILE)/README.txt: $(HANDOFF_TILE_FILES) flow/handoff_readme.tcl
	@tclsh flow/handoff_readme.tcl ring_tile $(@D) $(HANDOFF_TILE_RELEASE)

$(HANDOFF_TOP)/README.txt: $(HANDOFF_TOP_FILES) $(HANDOFF_BLOCK_STAMP) flow/handoff_readme.tcl
	@tclsh flow/handoff_readme.tcl $(TOP_LEVEL) $(@D) $(HANDOFF_BLOCK_RELEASE) $(TOP_SRAM)

# READ-BACK
# Each view is read again in a fresh session of the open tools and held to the netlist: pins and
# directions, the arcs of every timed port, the supply pins and sides of the abstract, and each SDC read
# alone with every port constrained.
HANDOFF_TIMER = sta -threads 1 -no_splash -exit
HANDOFF_LAYOUT = openroad -threads 1 -no_splash -exit
HANDOFF_JOBS ?= 4
HANDOFF_CHECK = python3 scripts/check_handoff.py --timer "$(HANDOFF_TIMER)" --layout "$(HANDOFF_LAYOUT)" \
	--tech-lef $(FLOW_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --jobs $(HANDOFF_JOBS)
HANDOFF_TILE_CHECK = $(HANDOFF_CHECK) --level ring_tile --folder $(HANDOFF_TILE) --settings $(FLOW_TILE_SETTINGS) \
	--modes $(HANDOFF_GRADE_MODES_TILE) $(foreach corner,$(HANDOFF_CORNERS),--libs $(corner) "$(FLOW_LIBS_$(FLOW_CORNER_$(corner)))")
HANDOFF_TOP_CHECK = $(HANDOFF_CHECK) --level $(TOP_LEVEL) --folder $(HANDOFF_TOP) --settings $(TOP_SETTINGS) \
	--modes $(HANDOFF_GRADE_MODES_TOP) --extra-files $(notdir $(HANDOFF_MBIST)) $(foreach corner,$(HANDOFF_CORNERS),--libs $(corner) \
	"$(FLOW_LIBS_$(FLOW_CORNER_$(corner))) $(TOP_SRAM_LIB) $(HANDOFF_TILE)/ring_tile_$(corner).lib")

.PHONY: handoff handoff-bad handoff-views handoff-block-views check-handoff check-handoff-block
.PHONY: check-handoff-bad check-handoff-bad-tile check-handoff-bad-block

# A make of the standard level writes and reads back the tile and the standard block, and a make of the
# derivative's level then does its block. Every level is read back before the verdict, so that a fault in
# one hides none in another.
handoff:
	@status=0; \
	$(MAKE) --no-print-directory $(call handoff_level,monkfish_ring) check-handoff || status=1; \
	$(MAKE) --no-print-directory $(call handoff_level,monkfish_ring_wide) check-handoff-block || status=1; \
	exit $$status

handoff-bad:
	@status=0; \
	$(MAKE) --no-print-directory $(call handoff_level,monkfish_ring) check-handoff-bad || status=1; \
	$(MAKE) --no-print-directory $(call handoff_level,monkfish_ring_wide) check-handoff-bad-block || status=1; \
	exit $$status

# The block's views hold the routed tile's, so that a build for the placed tile never reaches them. The
# chains file and the MBIST results of the block are named by the checks' level folder and block, which
# must be the level's own.
ifeq ($(TOP_TILE_STAGE),final)
ifneq ($(CHECK_TOP_LEVEL_DIR),$(HANDOFF_BLOCK_DIR))
HANDOFF_LEVEL_FAULT = the checks read $(CHECK_TOP_LEVEL_DIR), not Release $(HANDOFF_BLOCK_RELEASE)'s $(HANDOFF_BLOCK_DIR)
else ifneq ($(CHECK_MBIST_BLOCK),$(TOP_LEVEL))
HANDOFF_LEVEL_FAULT = the MBIST check runs on $(CHECK_MBIST_BLOCK), not on $(TOP_LEVEL)
endif

ifeq ($(HANDOFF_LEVEL_FAULT),)
handoff-views: $(HANDOFF_TILE)/README.txt $(HANDOFF_TOP)/README.txt
handoff-block-views: $(HANDOFF_TOP)/README.txt $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/ring_tile_$(corner).lib)
else
handoff-views handoff-block-views:
	@echo "handoff: $(HANDOFF_LEVEL_FAULT), which make handoff sets"
	@exit 1
endif

check-handoff: handoff-views | $(FLOW_LIBS_SS) $(FLOW_LIBS_TT) $(FLOW_LIBS_FF)
	@status=0; \
	$(HANDOFF_TILE_CHECK) --work $(HANDOFF_WORK)/check/ring_tile || status=1; \
	$(HANDOFF_TOP_CHECK) --work $(HANDOFF_WORK)/check/$(TOP_LEVEL) || status=1; \
	exit $$status

check-handoff-block: handoff-block-views | $(FLOW_LIBS_SS) $(FLOW_LIBS_TT) $(FLOW_LIBS_FF)
	@$(HANDOFF_TOP_CHECK) --work $(HANDOFF_WORK)/check/$(TOP_LEVEL)

# Each bad abstract is the level's own with one signal pin taken out, which the read-back must name alone.
HANDOFF_BAD = $(HANDOFF_WORK)/bad
HANDOFF_BAD_PIN = eng_in_tvalid
HANDOFF_BAD_BLOCK_PIN = eng0_in_tvalid

# $(1) level, $(2) abstract, $(3) read-back, $(4) pin, $(5) folder
define HANDOFF_BAD_CHECK
	@mkdir -p $(5)
	@awk '$$1 == "PIN" && $$2 == "$(4)" { skip = 1 } !skip { print } \
		$$1 == "END" && $$2 == "$(4)" { skip = 0 }' $(2) > $(5)/$(1).lef
	@test "$$(grep -c 'PIN $(4)$$' $(5)/$(1).lef)" = 0 \
		&& test "$$(grep -c 'PIN $(4)$$' $(2))" = 1 \
		|| { echo "handoff: the pin $(4) was not taken out of the abstract of $(1) once"; exit 1; }
	@if $(3) --work $(5)/check --lef $(5)/$(1).lef > $(5)/check.log 2>&1; then \
		cat $(5)/check.log; echo "handoff: the read-back passed an abstract of $(1) without $(4)"; exit 1; fi
	@grep 'FAIL' $(5)/check.log
	@grep -q '^handoff: $(1) lef pins: FAIL missing $(4)$$' $(5)/check.log \
		&& test "$$(grep -c ': FAIL' $(5)/check.log)" = 1 \
		|| { echo "handoff: the read-back failed the bad abstract of $(1) without naming $(4) alone"; exit 1; }
	@echo "handoff: the read-back refused the abstract of $(1) without $(4), as it must"
endef

check-handoff-bad: check-handoff-bad-tile check-handoff-bad-block

check-handoff-bad-tile: $(HANDOFF_TILE)/README.txt | $(FLOW_LIBS_SS) $(FLOW_LIBS_TT) $(FLOW_LIBS_FF)
	$(call HANDOFF_BAD_CHECK,ring_tile,$(HANDOFF_TILE)/ring_tile.lef,$(HANDOFF_TILE_CHECK),$(HANDOFF_BAD_PIN),$(HANDOFF_BAD))

check-handoff-bad-block: handoff-block-views | $(FLOW_LIBS_SS) $(FLOW_LIBS_TT) $(FLOW_LIBS_FF)
	$(call HANDOFF_BAD_CHECK,$(TOP_LEVEL),$(HANDOFF_TOP)/$(TOP_LEVEL).lef,$(HANDOFF_TOP_CHECK),$(HANDOFF_BAD_BLOCK_PIN),$(HANDOFF_BAD)/$(TOP_LEVEL))
else
handoff-views handoff-block-views check-handoff check-handoff-block check-handoff-bad check-handoff-bad-tile \
	check-handoff-bad-block:
	@echo "handoff: the block's views need TOP_TILE_STAGE=final, which make handoff sets"; exit 1
endif

# MODEL AGAINST THE ROUTED BLOCK
# The block's SS model is timed in a wrapper and the routed block in its own session, both with the
# functional budgets counted from the clock pins, and the slack of every engine, AHB and TAP port is
# compared: once with the global derates on the model, as a parent times it, and once without.
HANDOFF_COMPARE = $(HANDOFF_WORK)/compare_$(TOP_LEVEL)
HANDOFF_COMPARE_PORTS = eng* ahb_* tap_*

# $(1) name, $(2) derates on the model
define HANDOFF_MODEL_RUN
	@CHECK_PART=model CHECK_PORTS="$(HANDOFF_COMPARE_PORTS)" CHECK_TOP=$(TOP_LEVEL) CHECK_DERATES=$(2) \
		CHECK_LIBERTY=$(HANDOFF_TOP)/$(TOP_LEVEL)_ss.lib CHECK_NETLIST=$(HANDOFF_TOP)/$(TOP_LEVEL).v \
		CHECK_WRAPPER=$(HANDOFF_COMPARE)/wrapper.v CHECK_WRITTEN_SDC=$(HANDOFF_COMPARE)/routed.sdc \
		CHECK_OUT=$(HANDOFF_COMPARE)/$(1).txt $(TOOLS_PNR) scripts/check_handoff_timing.tcl \
		> $(HANDOFF_COMPARE)/$(1).log 2>&1 || { tail -20 $(HANDOFF_COMPARE)/$(1).log; exit 1; }
	@echo "handoff: SS model $(if $(filter 1,$(2)),with,without) the global derates, less the routed block, in ps"
	@python3 scripts/check_handoff_compare.py --routed $(HANDOFF_COMPARE)/routed.txt --model $(HANDOFF_COMPARE)/$(1).txt \
		| tee $(HANDOFF_COMPARE)/$(1)_compare.txt
endef

.PHONY: handoff-compare
ifeq ($(TOP_TILE_STAGE),final)
handoff-compare: $(HANDOFF_TOP)/$(TOP_LEVEL)_ss.lib $(HANDOFF_TOP)/$(TOP_LEVEL).v | $(FLOW_LIBS_SS)
	@mkdir -p $(HANDOFF_COMPARE)
	@$(HANDOFF_BLOCK_ENV) CHECK_PART=routed CHECK_PORTS="$(HANDOFF_COMPARE_PORTS)" CHECK_RULES=$(HANDOFF_RULES_ss) \
		CHECK_SDC=$(HANDOFF_WORK)/$(TOP_LEVEL)_ss/constraints/$(TOP_LEVEL)_func.sdc \
		CHECK_WRITTEN_SDC=$(HANDOFF_COMPARE)/routed.sdc CHECK_OUT=$(HANDOFF_COMPARE)/routed.txt \
		$(TOOLS_PNR) scripts/check_handoff_timing.tcl > $(HANDOFF_COMPARE)/routed.log 2>&1 \
		|| { tail -20 $(HANDOFF_COMPARE)/routed.log; exit 1; }
	$(call HANDOFF_MODEL_RUN,model_derated,1)
	$(call HANDOFF_MODEL_RUN,model,0)
else
handoff-compare:
	@echo "handoff: the block's views need TOP_TILE_STAGE=final"; exit 1
endif
