ifndef TOP_DIR
include flow/top.mk
endif

# TILE CLOCK OFFSET BY PART
# The tiles' flops against the block's own mean flop, at SS and at FF, taken apart into the shared trunk,
# the branches below the fork (wires, tree cells, aim cells) and the tile's own insertion, the latter from
# its view and from its routed database at the slew that each tile pin gets. Each corner has a session of
# its own at each level. A routed stage is read on extracted wires, an earlier one on estimates
# (OFFSET_PARASITICS=global_routing, as the tree stage aims the tiles).
OFFSET_STAGE ?= final
OFFSET_PARASITICS ?= extracted
OFFSET_TILE_STAGE ?= final
OFFSET_OUT ?= $(TOP_DIR)/offset/$(OFFSET_STAGE)_$(OFFSET_PARASITICS)
OFFSET_VIEW_SS = $(TOP_TILE_LIB)
OFFSET_VIEW_FF = $(TOP_TILE_LIB_FF)

# $(1) corner
define OFFSET_CORNER
	@$(TOP_ENV) FLOW_CORNERS=$(1) FLOW_LIBS_$(1)="$(TOP_LIBS_$(1))" OFFSET_STAGE=$(OFFSET_STAGE) \
		OFFSET_PARASITICS=$(OFFSET_PARASITICS) OFFSET_OUT=$(OFFSET_OUT) $(TOOLS_PNR) scripts/clock_offset_trace.tcl \
		> $(OFFSET_OUT)/block_$(1).log 2>&1 || { tail -20 $(OFFSET_OUT)/block_$(1).log; exit 1; }
	@$(FLOW_TILE_ENV) FLOW_SDC=$(FLOW_TILE_SDC)_views.sdc FLOW_CORNERS=$(1) FLOW_LIBS_$(1)="$(FLOW_LIBS_$(1))" \
		OFFSET_TILE_STAGE=$(OFFSET_TILE_STAGE) OFFSET_OUT=$(OFFSET_OUT) OFFSET_SLEWS=$(OFFSET_OUT)/slews_$(1).tsv \
		OFFSET_VIEW=$(OFFSET_VIEW_$(1)) $(TOOLS_PNR) scripts/clock_offset_tile.tcl \
		> $(OFFSET_OUT)/tile_$(1).log 2>&1 || { tail -20 $(OFFSET_OUT)/tile_$(1).log; exit 1; }

endef

.PHONY: top-clock-offset
top-clock-offset: | $(FLOW_LIBS_SS) $(FLOW_LIBS_FF)
	@test "$(TOP_TILE_STAGE)" = final || { echo "offset: the block needs TOP_TILE_STAGE=final"; exit 1; }
	@test -f $(TOP_DIR)/$(OFFSET_STAGE).odb || { echo "offset: no database $(TOP_DIR)/$(OFFSET_STAGE).odb"; exit 1; }
	@test -f $(FLOW_TILE_DIR)/$(OFFSET_TILE_STAGE).odb \
		|| { echo "offset: no database $(FLOW_TILE_DIR)/$(OFFSET_TILE_STAGE).odb"; exit 1; }
	@rm -rf $(OFFSET_OUT)
	@mkdir -p $(OFFSET_OUT)
	$(foreach corner,SS FF,$(call OFFSET_CORNER,$(corner)))
	@tclsh scripts/clock_offset_split.tcl $(OFFSET_OUT) > $(OFFSET_OUT)/split.log 2>&1 \
		|| { tail -5 $(OFFSET_OUT)/split.log; exit 1; }
	@grep -h "^offset" $(OFFSET_OUT)/block_SS.log $(OFFSET_OUT)/block_FF.log $(OFFSET_OUT)/tile_SS.log \
		$(OFFSET_OUT)/tile_FF.log $(OFFSET_OUT)/split.log > $(OFFSET_OUT)/report.txt
	@grep "^offset split" $(OFFSET_OUT)/report.txt
