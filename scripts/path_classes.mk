# WORST PATHS BY CLASS
# The worst setup paths of each class of scripts/LEVEL_classes.txt in mode func at SS, with their levels,
# cell and wire delay, largest fanout and launch clock, on the placed (CLASS_STAGE=place) or routed
# (CLASS_STAGE=final) database. The block's classes serve both of its levels (TOP_LEVEL), whose macros
# differ only in their wrapper's name.
CLASS_STAGE ?= place
CLASS_PATHS ?= 3

.PHONY: path-classes-tile path-classes-block
path-classes-tile: $(FLOW_TILE_DIR)/classes_$(CLASS_STAGE).txt
path-classes-block: $(TOP_DIR)/classes_$(CLASS_STAGE).txt

$(FLOW_TILE_DIR)/classes_$(CLASS_STAGE).txt: $(FLOW_TILE_DIR)/$(CLASS_STAGE).odb scripts/path_classes.tcl \
		scripts/ring_tile_classes.txt $(FLOW_LAYOUT_SCRIPTS) | $(FLOW_LIBS_SS)
	@$(FLOW_TILE_ENV) FLOW_MODE=func CLASS_STAGE=$(CLASS_STAGE) CLASS_PATHS=$(CLASS_PATHS) \
		CLASS_FILE=scripts/ring_tile_classes.txt $(TOOLS_PNR) scripts/path_classes.tcl > $@.log 2>&1 \
		|| { tail -20 $@.log; exit 1; }
	@grep "^class" $@.log > $@
	@cat $@

$(TOP_DIR)/classes_$(CLASS_STAGE).txt: $(TOP_DIR)/$(CLASS_STAGE).odb scripts/path_classes.tcl \
		scripts/monkfish_ring_classes.txt $(TOP_LAYOUT_SCRIPTS) | $(FLOW_LIBS_SS)
	@$(TOP_ENV) FLOW_MODE=func CLASS_TOP=1 CLASS_STAGE=$(CLASS_STAGE) CLASS_PATHS=$(CLASS_PATHS) \
		CLASS_FILE=scripts/monkfish_ring_classes.txt $(TOOLS_PNR) scripts/path_classes.tcl > $@.log 2>&1 \
		|| { tail -20 $@.log; exit 1; }
	@grep "^class" $@.log > $@
	@cat $@
