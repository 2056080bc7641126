# CLOCK TREE OF THE BLOCK
# The ring_clk tree of one stage's database, level by level and leaf by leaf, with the ends under the
# hold margin. With TREE_HOLD_BEFORE, the hold_cells.txt of an earlier stage, the new hold buffers are
# followed to the pins that they pad.
TREE_STAGE ?= cts
TREE_PARASITICS ?= placement
TREE_SCRIPT ?= scripts/clock_tree_report.tcl
TREE_OUT ?= $(TOP_DIR)/tree/$(TREE_STAGE)_$(TREE_PARASITICS)

.PHONY: top-clock-tree
top-clock-tree: | $(FLOW_LIBS_SS) $(FLOW_LIBS_FF)
	@test "$(TOP_TILE_STAGE)" = final || { echo "tree: the block needs TOP_TILE_STAGE=final"; exit 1; }
	@test -f $(TOP_DIR)/$(TREE_STAGE).odb || { echo "tree: no database $(TOP_DIR)/$(TREE_STAGE).odb"; exit 1; }
	@mkdir -p $(TREE_OUT)
	@$(TOP_ENV) $(TOP_CORNERS_ENV) TREE_STAGE=$(TREE_STAGE) TREE_PARASITICS=$(TREE_PARASITICS) TREE_OUT=$(TREE_OUT) \
		$(if $(TREE_HOLD_BEFORE),TREE_HOLD_BEFORE=$(TREE_HOLD_BEFORE)) $(TOOLS_PNR) $(TREE_SCRIPT) \
		> $(TREE_OUT)/report.log 2>&1 || { tail -20 $(TREE_OUT)/report.log; exit 1; }
	@grep "^tree " $(TREE_OUT)/report.log > $(TREE_OUT)/report.txt || { echo "tree: no report lines"; exit 1; }
	@cat $(TREE_OUT)/report.txt
