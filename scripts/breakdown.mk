ifndef TOP_DIR
include flow/top.mk
endif

# HOLD CELLS AND POWER BY CAUSE
# Both read a level's final database or its sign-off run and build nothing. The block's database and run
# default to the full configuration's and can be set to a revision's. The tile's run is the one whose
# power the block counts for each tile instance.
BREAKDOWN_DIR = $(FLOW_BUILD)/checks/breakdown
BREAKDOWN_TILE_DB ?= $(FLOW_TILE_DIR)/final.odb
BREAKDOWN_TOP_DB ?= $(TOP_DIR)/final.odb
# The standard block is read in its 1.2 GHz runs, and the derivative, which has one grade, in its own run
# with the standard tile's.
BREAKDOWN_TILE_CONFIG_monkfish_ring = ring_tile_1200
BREAKDOWN_TILE_CONFIG_monkfish_ring_wide = ring_tile
BREAKDOWN_TOP_CONFIG_monkfish_ring = monkfish_ring_1200
BREAKDOWN_TOP_CONFIG_monkfish_ring_wide = monkfish_ring_wide
BREAKDOWN_TILE_RUN ?= $(FLOW_BUILD)/signoff/$(BREAKDOWN_TILE_CONFIG_$(TOP_LEVEL))
BREAKDOWN_TOP_RUN ?= $(FLOW_BUILD)/signoff/$(BREAKDOWN_TOP_CONFIG_$(TOP_LEVEL))
BREAKDOWN_TILE_VIEWS ?= $(FLOW_TILE_VIEWS)
BREAKDOWN_JOBS ?= 3
BREAKDOWN_TILE_PARASITICS ?= $(BREAKDOWN_TILE_RUN)/parasitics/FF.spef
BREAKDOWN_TOP_PARASITICS ?= $(BREAKDOWN_TOP_RUN)/parasitics/FF.spef

# Stage databases can be read as the stage sees them: BREAKDOWN_*_PARASITICS=global_routing routes a
# database globally, and BREAKDOWN_WITH_SS=1 holds SS scenes in the session too.
BREAKDOWN_WITH_SS ?=

holdbuf-breakdown holdbuf-breakdown-bad $(CHECK_BAD_INPUTS)/ring_tile_hold_renamed.odb: TOOLS_THREADS = $(BREAKDOWN_JOBS)

# HOLD CELLS
# Every mode at FF, on the extracted parasitics of the level's sign-off run by default.
BREAKDOWN_TILE_HOLD = HOLD_LEVEL=ring_tile HOLD_DB=$(BREAKDOWN_TILE_DB) HOLD_PARASITICS=$(BREAKDOWN_TILE_PARASITICS) \
	HOLD_SETTINGS=$(FLOW_TILE_SETTINGS) HOLD_MODES="$(FLOW_TILE_MODES)" HOLD_LIBS="$(FLOW_LIBS_FF)" \
	$(if $(BREAKDOWN_WITH_SS),HOLD_LIBS_SS="$(FLOW_LIBS_SS)") HOLD_PLATFORM=$(FLOW_PLATFORM_DIR) \
	HOLD_LEFS="$(FLOW_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(FLOW_CELL_LEFS)"
BREAKDOWN_TOP_HOLD = HOLD_LEVEL=$(TOP_LEVEL) HOLD_DB=$(BREAKDOWN_TOP_DB) HOLD_PARASITICS=$(BREAKDOWN_TOP_PARASITICS) \
	HOLD_SETTINGS=$(TOP_SETTINGS) HOLD_MODES="$(TOP_MODES)" HOLD_PLATFORM=$(FLOW_PLATFORM_DIR) \
	$(if $(BREAKDOWN_WITH_SS),HOLD_LIBS_SS="$(FLOW_LIBS_SS) $(TOP_SRAM_LIB) $(BREAKDOWN_TILE_VIEWS)/ring_tile_ss.lib") \
	HOLD_LIBS="$(FLOW_LIBS_FF) $(TOP_SRAM_LIB) $(BREAKDOWN_TILE_VIEWS)/ring_tile_ff.lib" \
	HOLD_LEFS="$(FLOW_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(FLOW_CELL_LEFS) $(TOP_SRAM_LEF) $(BREAKDOWN_TILE_VIEWS)/ring_tile.lef"

# $(1) level, $(2) folder, $(3) settings. The derivative's constraints have no grade in their names.
BREAKDOWN_SDC_TAG_ring_tile = $(FLOW_GRADE_TAG)
BREAKDOWN_SDC_TAG_monkfish_ring = $(FLOW_GRADE_TAG)
BREAKDOWN_SDC_TAG_monkfish_ring_wide =

define BREAKDOWN_HOLD_JUDGE
( mkdir -p $(2) && $(3) HOLD_SDC_DIR=constraints HOLD_SDC_TAG=$(BREAKDOWN_SDC_TAG_$(1)) HOLD_OUT=$(2) $(TOOLS_PNR) scripts/hold_breakdown.tcl \
	> $(2)/hold.log 2>&1; status=$$?; \
	grep '^holdbuf: ' $(2)/hold.log || tail -5 $(2)/hold.log; \
	[ $$status -eq 0 ] && grep -q '^holdbuf: $(1) PASS$$' $(2)/hold.log )
endef

.PHONY: holdbuf-breakdown holdbuf-breakdown-tile holdbuf-breakdown-block
holdbuf-breakdown: holdbuf-breakdown-tile holdbuf-breakdown-block

holdbuf-breakdown-tile: | $(FLOW_LIBS_FF) $(FLOW_LIBS_SS)
	@echo "breakdown: hold cells of ring_tile ($(BREAKDOWN_TILE_DB))"
	@$(call BREAKDOWN_HOLD_JUDGE,ring_tile,$(BREAKDOWN_DIR)/ring_tile,$(BREAKDOWN_TILE_HOLD))

holdbuf-breakdown-block: | $(FLOW_LIBS_FF) $(FLOW_LIBS_SS)
	@echo "breakdown: hold cells of $(TOP_LEVEL) ($(BREAKDOWN_TOP_DB))"
	@$(call BREAKDOWN_HOLD_JUDGE,$(TOP_LEVEL),$(BREAKDOWN_DIR)/$(TOP_LEVEL),$(BREAKDOWN_TOP_HOLD))

# The bad tile has a spare buffer renamed as a hold cell. Its inputs are tied and it drives nothing, so
# no path can place it. The tile is also read once without its parasitics.
$(CHECK_BAD_INPUTS)/ring_tile_hold_renamed.odb: check-force
	@test -f $(BREAKDOWN_TILE_DB) || { echo "breakdown: no database $(BREAKDOWN_TILE_DB)"; exit 1; }
	@mkdir -p $(@D)
	@BAD_DB=$(BREAKDOWN_TILE_DB) BAD_OUT=$@ $(TOOLS_PNR) tests/cases/bad_holdbuf/rename_spare.tcl > $@.log 2>&1 \
		|| { tail -3 $@.log; echo "breakdown: no renamed copy of the tile"; exit 1; }
	@grep '^rename:' $@.log

.PHONY: holdbuf-breakdown-bad
holdbuf-breakdown-bad: $(CHECK_BAD_INPUTS)/ring_tile_hold_renamed.odb | $(FLOW_LIBS_FF)
	@if $(call BREAKDOWN_HOLD_JUDGE,ring_tile,$(BREAKDOWN_DIR)/bad_renamed,$(BREAKDOWN_TILE_HOLD) HOLD_DB=$<); then \
		echo "breakdown: the hold breakdown passed a hold cell that no path passes"; exit 1; fi
	@grep -q '^holdbuf: ring_tile FAIL, 1 hold cells on no timed path$$' $(BREAKDOWN_DIR)/bad_renamed/hold.log \
		|| { echo "breakdown: the hold breakdown failed the renamed cell for another reason"; exit 1; }
	@if $(call BREAKDOWN_HOLD_JUDGE,ring_tile,$(BREAKDOWN_DIR)/bad_spef,$(BREAKDOWN_TILE_HOLD) \
		HOLD_PARASITICS=$(BREAKDOWN_DIR)/bad_spef/missing.spef); then \
		echo "breakdown: the hold breakdown passed without parasitics"; exit 1; fi
	@grep -q '^holdbuf: ring_tile FAIL, missing .*missing.spef' $(BREAKDOWN_DIR)/bad_spef/hold.log \
		|| { echo "breakdown: the hold breakdown failed without parasitics for another reason"; exit 1; }
	@echo "breakdown: the hold breakdown refused the renamed cell and the missing parasitics, as it must"

# POWER
# The saturated window's power of each level's run by group. The block's groups include its SRAMs at the
# configuration's figure and each tile at its own run's.
BREAKDOWN_MACRO_LIMITS = signoff/$(TOP_LEVEL).limits.toml

# The hold buffers are split by class when the level's hold breakdown has been run.
breakdown_hold_cells = $(if $(wildcard $(BREAKDOWN_DIR)/$(1)/hold_cells.tsv),--hold-cells $(BREAKDOWN_DIR)/$(1)/hold_cells.tsv)

# $(1) folder, $(2) arguments, $(3) log name
define BREAKDOWN_POWER_JUDGE
( mkdir -p $(1) && python3 scripts/power_breakdown.py $(2) > $(1)/$(3).log 2>&1; status=$$?; \
	cat $(1)/$(3).log; [ $$status -eq 0 ] )
endef

.PHONY: power-breakdown
power-breakdown:
	@echo "breakdown: power of ring_tile ($(BREAKDOWN_TILE_RUN)) and $(TOP_LEVEL) ($(BREAKDOWN_TOP_RUN))"
	@$(call BREAKDOWN_POWER_JUDGE,$(BREAKDOWN_DIR),--level ring_tile --run $(BREAKDOWN_TILE_RUN) \
		$(call breakdown_hold_cells,ring_tile),power_ring_tile)
	@$(call BREAKDOWN_POWER_JUDGE,$(BREAKDOWN_DIR),--level $(TOP_LEVEL) --run $(BREAKDOWN_TOP_RUN) \
		--tile-run $(BREAKDOWN_TILE_RUN) --limits $(BREAKDOWN_MACRO_LIMITS) $(call breakdown_hold_cells,$(TOP_LEVEL)),power_$(TOP_LEVEL))

# The bad runs are copies of the real ones with one row of the instance table dropped: the tile's costliest
# clock buffer and one SRAM of the block. Their groups no longer add up to the run's total.
BREAKDOWN_BAD = $(BREAKDOWN_DIR)/bad_power

# $(1) run, $(2) copy, $(3) awk condition on the row to drop
define BREAKDOWN_DROP_ROW
	@rm -rf $(2) && mkdir -p $(2)/power
	@cp $(1)/report.json $(2)/
	@cp $(1)/power/clocks.log $(2)/power/
	@awk -F'\t' 'NR == 1 || dropped || !($(3)) { print; next } { dropped = 1 } END { exit !dropped }' \
		$(1)/power/instances.tsv > $(2)/power/instances.tsv || { echo "breakdown: no row to drop in $(1)"; exit 1; }
endef

.PHONY: power-breakdown-bad
power-breakdown-bad:
	$(call BREAKDOWN_DROP_ROW,$(BREAKDOWN_TILE_RUN),$(BREAKDOWN_BAD)/ring_tile,$$1 == "clkbuf_0_ring_clk")
	$(call BREAKDOWN_DROP_ROW,$(BREAKDOWN_TOP_RUN),$(BREAKDOWN_BAD)/$(TOP_LEVEL),$$2 ~ /^fakeram/)
	@if $(call BREAKDOWN_POWER_JUDGE,$(BREAKDOWN_BAD),--level ring_tile --run $(BREAKDOWN_BAD)/ring_tile,ring_tile); then \
		echo "breakdown: the power breakdown passed a tile table with a row dropped"; exit 1; fi
	@grep -q '^power: ring_tile FAIL, the groups add up to ' $(BREAKDOWN_BAD)/ring_tile.log \
		|| { echo "breakdown: the power breakdown failed the tile for another reason"; exit 1; }
	@if $(call BREAKDOWN_POWER_JUDGE,$(BREAKDOWN_BAD),--level $(TOP_LEVEL) --run $(BREAKDOWN_BAD)/$(TOP_LEVEL) \
		--tile-run $(BREAKDOWN_TILE_RUN) --limits $(BREAKDOWN_MACRO_LIMITS),$(TOP_LEVEL)); then \
		echo "breakdown: the power breakdown passed a block table with an SRAM dropped"; exit 1; fi
	@grep -q '^power: $(TOP_LEVEL) FAIL, the groups add up to ' $(BREAKDOWN_BAD)/$(TOP_LEVEL).log \
		|| { echo "breakdown: the power breakdown failed the block for another reason"; exit 1; }
	@echo "breakdown: the power breakdown refused both tables with a row dropped, as it must"
