ifndef CHAINS_TILE_FILE
include scripts/checks.mk
endif
ifndef ECO_BLOCK_DIR
include flow/eco.mk
endif

HANDOFF_DIR = $(FLOW_BUILD)/handoff
HANDOFF_TILE = $(HANDOFF_DIR)/ring_tile
HANDOFF_TOP = $(HANDOFF_DIR)/monkfish_ring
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
.PRECIOUS: $(HANDOFF_WORK)/stamps/monkfish_ring_%.lib.inputs $(HANDOFF_WORK)/stamps/monkfish_ring_%.spef.inputs
.PRECIOUS: $(HANDOFF_WORK)/stamps/monkfish_ring_%.sdc.inputs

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

# Each mode's SDC is written for both grades, the 1.2 GHz one as ring_tile_1200_MODE.sdc.
HANDOFF_GRADE_MODES_TILE = $(FLOW_TILE_MODES) $(addprefix 1200_,$(FLOW_TILE_MODES))
HANDOFF_GRADE_MODES_TOP = $(TOP_MODES) $(addprefix 1200_,$(TOP_MODES))
HANDOFF_TILE_FILES = $(addprefix $(HANDOFF_TILE)/ring_tile,.gds .lef .v _chains.txt \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_GRADE_MODES_TILE),_$(mode).sdc))

# BLOCK
# The block's views are those of the release that this tree builds, whose netlist reads that release's
# IDCODE in the MBIST run. The tile is the release's too.
HANDOFF_BLOCK_RELEASE = 1.4
HANDOFF_BLOCK_DIR = $(TOP_DIR)
HANDOFF_IDCODE = 24d52001

# The copies below take their sources by date, and the base's files are older than the revision's, so a
# change of release must renew them. This stamp changes only with the release.
HANDOFF_BLOCK_STAMP = $(HANDOFF_WORK)/stamps/monkfish_ring.release

$(HANDOFF_BLOCK_STAMP): flow-force
	@mkdir -p $(@D)
	@echo "$(HANDOFF_BLOCK_RELEASE) $(HANDOFF_BLOCK_DIR) $(HANDOFF_IDCODE)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: block views of Release $(HANDOFF_BLOCK_RELEASE)"; fi

# Each view is written from the release's final database, each corner's model with the tile's model of
# the same corner and the SRAM's typical view. The sessions take the level's environment with the
# release's folder as the level's folder, from which every script reads final.odb.
HANDOFF_BLOCK_ENV = $(TOP_ENV) FLOW_LEVEL_DIR=$(HANDOFF_BLOCK_DIR)

$(HANDOFF_TOP)/monkfish_ring.gds: $(HANDOFF_BLOCK_DIR)/final.gds $(HANDOFF_BLOCK_STAMP)
	$(HANDOFF_COPY)

$(HANDOFF_TOP)/monkfish_ring.v: $(HANDOFF_BLOCK_DIR)/final.v $(HANDOFF_BLOCK_STAMP)
	$(HANDOFF_COPY)

# The chains file is the one that make chains traces in the release's database, so the check's level
# folder must be the release's. make handoff sets it.
$(HANDOFF_TOP)/monkfish_ring_chains.txt: $(CHAINS_TOP_FILE) $(HANDOFF_BLOCK_STAMP)
	@test "$(CHECK_TOP_LEVEL_DIR)" = "$(HANDOFF_BLOCK_DIR)" \
		|| { echo "handoff: FAIL the chains are traced in $(CHECK_TOP_LEVEL_DIR), not in $(HANDOFF_BLOCK_DIR)"; exit 1; }
	$(HANDOFF_COPY)

HANDOFF_TOP_INPUTS = $(HANDOFF_BLOCK_DIR)/final.odb $(TOP_TILE_LEF) $(TOP_LAYOUT_SCRIPTS)

$(HANDOFF_WORK)/stamps/monkfish_ring.lef.inputs: $(HANDOFF_BLOCK_DIR)/final.odb flow-force
	$(call FLOW_STAMP,$(HANDOFF_TOP_INPUTS) flow/handoff_lef.tcl,$(TOP_LIBS))

$(HANDOFF_TOP)/monkfish_ring.lef: $(HANDOFF_WORK)/stamps/monkfish_ring.lef.inputs | $(FLOW_LIBS_SS)
	$(HANDOFF_RUN)
	@$(HANDOFF_BLOCK_ENV) HANDOFF_OUT=$@ $(TOOLS_PNR) flow/handoff_lef.tcl > $(HANDOFF_WORK)/logs/$(@F).log 2>&1 \
		$(call handoff_fail,$(HANDOFF_WORK)/logs/$(@F).log)

handoff_top_libs = $(FLOW_LIBS_$(FLOW_CORNER_$(1))) $(TOP_SRAM_LIB) $(TOP_TILE_VIEWS)/ring_tile_$(1).lib

$(HANDOFF_WORK)/stamps/monkfish_ring_%.lib.inputs: $(HANDOFF_BLOCK_DIR)/final.odb $(TOP_TILE_VIEWS)/ring_tile_%.lib flow-force
	$(call FLOW_STAMP,$(HANDOFF_TOP_INPUTS) $(TOP_TILE_VIEWS)/ring_tile_$*.lib flow/handoff_liberty.tcl \
		$(HANDOFF_RULES_$*),$(call handoff_top_libs,$*))

$(HANDOFF_TOP)/monkfish_ring_%.lib: $(HANDOFF_WORK)/stamps/monkfish_ring_%.lib.inputs \
		| $(FLOW_LIBS_SS) $(FLOW_LIBS_TT) $(FLOW_LIBS_FF)
	$(HANDOFF_RUN)
	@$(HANDOFF_BLOCK_ENV) FLOW_LIBS="$(call handoff_top_libs,$*)" FLOW_SDC=constraints/monkfish_ring_func.sdc \
		HANDOFF_CORNER=$* HANDOFF_RULES=$(HANDOFF_RULES_$*) HANDOFF_WORK=$(HANDOFF_WORK)/monkfish_ring_$* \
		HANDOFF_OUT=$@ $(TOOLS_PNR) flow/handoff_liberty.tcl > $(HANDOFF_WORK)/logs/$(@F).log 2>&1 \
		$(call handoff_fail,$(HANDOFF_WORK)/logs/$(@F).log)

$(HANDOFF_WORK)/stamps/monkfish_ring_%.spef.inputs: $(HANDOFF_BLOCK_DIR)/final.odb flow-force
	$(call FLOW_STAMP,$(HANDOFF_TOP_INPUTS) flow/handoff_spef.tcl $(HANDOFF_RULES_$*),$*)

$(HANDOFF_TOP)/monkfish_ring_%.spef: $(HANDOFF_WORK)/stamps/monkfish_ring_%.spef.inputs | $(FLOW_LIBS_SS)
	$(HANDOFF_RUN)
	@$(HANDOFF_BLOCK_ENV) HANDOFF_RULES=$(HANDOFF_RULES_$*) HANDOFF_OUT=$@ $(TOOLS_PNR) flow/handoff_spef.tcl \
		> $(HANDOFF_WORK)/logs/$(@F).log 2>&1 $(call handoff_fail,$(HANDOFF_WORK)/logs/$(@F).log)

$(HANDOFF_WORK)/stamps/monkfish_ring_%.sdc.inputs: $(HANDOFF_BLOCK_DIR)/final.odb flow-force
	$(call FLOW_STAMP,$(HANDOFF_TOP_INPUTS) flow/handoff_sdc.tcl,$* $(TOP_LIBS))

$(HANDOFF_TOP)/monkfish_ring_%.sdc: $(HANDOFF_WORK)/stamps/monkfish_ring_%.sdc.inputs | $(FLOW_LIBS_SS)
	$(HANDOFF_RUN)
	@$(HANDOFF_BLOCK_ENV) FLOW_SDC=constraints/monkfish_ring_$*.sdc HANDOFF_RULES=$(HANDOFF_RULES_ss) HANDOFF_OUT=$@ \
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

HANDOFF_TOP_FILES = $(addprefix $(HANDOFF_TOP)/monkfish_ring,.gds .lef .v _chains.txt \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_GRADE_MODES_TOP),_$(mode).sdc)) \
	$(HANDOFF_MBIST)

# FILE LISTS
$(HANDOFF_TILE)/README.txt: $(HANDOFF_TILE_FILES) flow/handoff_readme.tcl
	@tclsh flow/handoff_readme.tcl ring_tile $(@D) $(HANDOFF_BLOCK_RELEASE)

$(HANDOFF_TOP)/README.txt: $(HANDOFF_TOP_FILES) $(HANDOFF_BLOCK_STAMP) flow/handoff_readme.tcl
	@tclsh flow/handoff_readme.tcl monkfish_ring $(@D) $(HANDOFF_BLOCK_RELEASE) $(TOP_SRAM)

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
HANDOFF_TOP_CHECK = $(HANDOFF_CHECK) --level monkfish_ring --folder $(HANDOFF_TOP) --settings $(TOP_SETTINGS) \
	--modes $(HANDOFF_GRADE_MODES_TOP) --extra-files $(notdir $(HANDOFF_MBIST)) $(foreach corner,$(HANDOFF_CORNERS),--libs $(corner) \
	"$(FLOW_LIBS_$(FLOW_CORNER_$(corner))) $(TOP_SRAM_LIB) $(HANDOFF_TILE)/ring_tile_$(corner).lib")

.PHONY: handoff handoff-views check-handoff check-handoff-bad
handoff:
	@$(MAKE) --no-print-directory TOP_TILE_STAGE=final CHECK_TILE_STAGE=final CHECK_TOP_STAGE=final \
		CHECK_TOP_LEVEL_DIR=$(HANDOFF_BLOCK_DIR) CHECK_IDCODE=$(HANDOFF_IDCODE) check-handoff

# The block's views hold the routed tile's, so that a build for the placed tile never reaches them. The
# chains file of the block is named by the checks' level folder, which must be the release's.
ifeq ($(TOP_TILE_STAGE),final)
ifeq ($(CHECK_TOP_LEVEL_DIR),$(HANDOFF_BLOCK_DIR))
handoff-views: $(HANDOFF_TILE)/README.txt $(HANDOFF_TOP)/README.txt
else
handoff-views:
	@echo "handoff: the checks read $(CHECK_TOP_LEVEL_DIR), not Release $(HANDOFF_BLOCK_RELEASE)'s $(HANDOFF_BLOCK_DIR), which make handoff sets"
	@exit 1
endif

# Both levels are read back before the verdict, so that a fault in the tile hides none in the block.
check-handoff: handoff-views | $(FLOW_LIBS_SS) $(FLOW_LIBS_TT) $(FLOW_LIBS_FF)
	@status=0; \
	$(HANDOFF_TILE_CHECK) --work $(HANDOFF_WORK)/check/ring_tile || status=1; \
	$(HANDOFF_TOP_CHECK) --work $(HANDOFF_WORK)/check/monkfish_ring || status=1; \
	exit $$status

# The bad abstract is the tile's with one signal pin taken out, which the read-back must name.
HANDOFF_BAD = $(HANDOFF_WORK)/bad
HANDOFF_BAD_PIN = eng_in_tvalid

check-handoff-bad: $(HANDOFF_TILE)/README.txt | $(FLOW_LIBS_SS) $(FLOW_LIBS_TT) $(FLOW_LIBS_FF)
	@mkdir -p $(HANDOFF_BAD)
	@awk '$$1 == "PIN" && $$2 == "$(HANDOFF_BAD_PIN)" { skip = 1 } !skip { print } \
		$$1 == "END" && $$2 == "$(HANDOFF_BAD_PIN)" { skip = 0 }' $(HANDOFF_TILE)/ring_tile.lef > $(HANDOFF_BAD)/ring_tile.lef
	@test "$$(grep -c 'PIN $(HANDOFF_BAD_PIN)$$' $(HANDOFF_BAD)/ring_tile.lef)" = 0 \
		&& test "$$(grep -c 'PIN $(HANDOFF_BAD_PIN)$$' $(HANDOFF_TILE)/ring_tile.lef)" = 1 \
		|| { echo "handoff: the pin $(HANDOFF_BAD_PIN) was not taken out of the abstract once"; exit 1; }
	@if $(HANDOFF_TILE_CHECK) --work $(HANDOFF_BAD)/check --lef $(HANDOFF_BAD)/ring_tile.lef > $(HANDOFF_BAD)/check.log 2>&1; then \
		cat $(HANDOFF_BAD)/check.log; echo "handoff: the read-back passed an abstract without $(HANDOFF_BAD_PIN)"; exit 1; fi
	@grep 'FAIL' $(HANDOFF_BAD)/check.log
	@grep -q '^handoff: ring_tile lef pins: FAIL missing $(HANDOFF_BAD_PIN)$$' $(HANDOFF_BAD)/check.log \
		&& test "$$(grep -c ': FAIL' $(HANDOFF_BAD)/check.log)" = 1 \
		|| { echo "handoff: the read-back failed the bad abstract without naming $(HANDOFF_BAD_PIN) alone"; exit 1; }
	@echo "handoff: the read-back refused the abstract without $(HANDOFF_BAD_PIN), as it must"
else
handoff-views check-handoff check-handoff-bad:
	@echo "handoff: the block's views need TOP_TILE_STAGE=final, which make handoff sets"; exit 1
endif

# MODEL AGAINST THE ROUTED BLOCK
# The block's SS model is timed in a wrapper and the routed block in its own session, both with the
# functional budgets counted from the clock pins, and the slack of every engine, AHB and TAP port is
# compared: once with the global derates on the model, as a parent times it, and once without.
HANDOFF_COMPARE = $(HANDOFF_WORK)/compare
HANDOFF_COMPARE_PORTS = eng* ahb_* tap_*

# $(1) name, $(2) derates on the model
define HANDOFF_MODEL_RUN
	@CHECK_PART=model CHECK_PORTS="$(HANDOFF_COMPARE_PORTS)" CHECK_TOP=monkfish_ring CHECK_DERATES=$(2) \
		CHECK_LIBERTY=$(HANDOFF_TOP)/monkfish_ring_ss.lib CHECK_NETLIST=$(HANDOFF_TOP)/monkfish_ring.v \
		CHECK_WRAPPER=$(HANDOFF_COMPARE)/wrapper.v CHECK_WRITTEN_SDC=$(HANDOFF_COMPARE)/routed.sdc \
		CHECK_OUT=$(HANDOFF_COMPARE)/$(1).txt $(TOOLS_PNR) scripts/check_handoff_timing.tcl \
		> $(HANDOFF_COMPARE)/$(1).log 2>&1 || { tail -20 $(HANDOFF_COMPARE)/$(1).log; exit 1; }
	@echo "handoff: SS model $(if $(filter 1,$(2)),with,without) the global derates, less the routed block, in ps"
	@python3 scripts/check_handoff_compare.py --routed $(HANDOFF_COMPARE)/routed.txt --model $(HANDOFF_COMPARE)/$(1).txt \
		| tee $(HANDOFF_COMPARE)/$(1)_compare.txt
endef

.PHONY: handoff-compare
ifeq ($(TOP_TILE_STAGE),final)
handoff-compare: $(HANDOFF_TOP)/monkfish_ring_ss.lib $(HANDOFF_TOP)/monkfish_ring.v | $(FLOW_LIBS_SS)
	@mkdir -p $(HANDOFF_COMPARE)
	@$(HANDOFF_BLOCK_ENV) CHECK_PART=routed CHECK_PORTS="$(HANDOFF_COMPARE_PORTS)" CHECK_RULES=$(HANDOFF_RULES_ss) \
		CHECK_SDC=$(HANDOFF_WORK)/monkfish_ring_ss/constraints/monkfish_ring_func.sdc \
		CHECK_WRITTEN_SDC=$(HANDOFF_COMPARE)/routed.sdc CHECK_OUT=$(HANDOFF_COMPARE)/routed.txt \
		$(TOOLS_PNR) scripts/check_handoff_timing.tcl > $(HANDOFF_COMPARE)/routed.log 2>&1 \
		|| { tail -20 $(HANDOFF_COMPARE)/routed.log; exit 1; }
	$(call HANDOFF_MODEL_RUN,model_derated,1)
	$(call HANDOFF_MODEL_RUN,model,0)
else
handoff-compare:
	@echo "handoff: the block's views need TOP_TILE_STAGE=final"; exit 1
endif
