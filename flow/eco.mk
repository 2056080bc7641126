# METAL-ONLY ECO
# An ECO starts from the frozen final database that make builds, and writes its own database, DEF,
# netlist and GDS into its own folder. eco/NAME.tcl describes the change, and eco/NAME/*.patch, if any,
# the RTL and test change, which is applied to a copy of rtl/ and tb/ and never to the tree itself.
ECO_TILE ?= tile_inverter_pair
ECO_BLOCK ?= block_inverter_pair
ECO_TILE_DIR = $(FLOW_BUILD)/eco/ring_tile
ECO_BLOCK_DIR = $(FLOW_BUILD)/eco/monkfish_ring
ECO_SIGNOFF_CHECKS = frozen,equiv,routing,drc,lvs,slack
ECO_SIGNOFF_OUT = $(FLOW_BUILD)/signoff_eco

# PATCHED COPY
# The copy is made afresh from the revision tree whenever the patches or the tree change. With no patch the frozen synthesized
# netlist stays the reference for equivalence. With patches the copy is synthesized as the level is, in a
# folder of its own, and its netlist becomes the reference.
define ECO_COPY
$(1)/tree.stamp: eco/$(2).tcl $$(wildcard eco/$(2)/*.patch) $$(TOP_TREE)/tree.stamp
	@rm -rf $(1)/tree
	@mkdir -p $(1)/tree
	@cp -r $$(TOP_TREE)/rtl $$(TOP_TREE)/tb $(1)/tree/
	@for patch in $$(sort $$(wildcard eco/$(2)/*.patch)); do \
		echo "eco: applying $$$$patch"; patch -p1 -d $(1)/tree < $$$$patch || exit 1; done
	@touch $$@
endef

$(eval $(call ECO_COPY,$(ECO_TILE_DIR),$(ECO_TILE)))
$(eval $(call ECO_COPY,$(ECO_BLOCK_DIR),$(ECO_BLOCK)))

ifeq ($(wildcard eco/$(ECO_TILE)/*.patch),)
$(ECO_TILE_DIR)/synth/ring_tile.v: $(FLOW_TILE_DIR)/synth/ring_tile.v $(ECO_TILE_DIR)/tree.stamp
	@mkdir -p $(@D)
	@cp $< $@
else
$(ECO_TILE_DIR)/synth/ring_tile.v: $(ECO_TILE_DIR)/tree.stamp
	@$(MAKE) --no-print-directory FLOW_TILE_DIR=$(ECO_TILE_DIR)/patched \
		FLOW_TILE_RTL="$(addprefix $(ECO_TILE_DIR)/tree/,$(FLOW_TILE_RTL))" $(ECO_TILE_DIR)/patched/synth/ring_tile.v
	@mkdir -p $(@D)
	@cp $(ECO_TILE_DIR)/patched/synth/ring_tile.v $@
endif

ifeq ($(wildcard eco/$(ECO_BLOCK)/*.patch),)
$(ECO_BLOCK_DIR)/synth/monkfish_ring.v: $(TOP_DIR)/synth/monkfish_ring.v $(ECO_BLOCK_DIR)/tree.stamp
	@mkdir -p $(@D)
	@cp $< $@
else
$(ECO_BLOCK_DIR)/synth/monkfish_ring.v: $(ECO_BLOCK_DIR)/tree.stamp
	@$(MAKE) --no-print-directory TOP_TILE_STAGE=final TOP_DIR=$(ECO_BLOCK_DIR)/patched \
		TOP_RTL="$(addprefix $(ECO_BLOCK_DIR)/tree/,$(TOP_RTL_SOURCES))" $(ECO_BLOCK_DIR)/patched/synth/monkfish_ring.v
	@mkdir -p $(@D)
	@cp $(ECO_BLOCK_DIR)/patched/synth/monkfish_ring.v $@
endif

# The design file of the patched copy, in the layout's grade, which the block's ECO configuration names.
$(ECO_BLOCK_DIR)/monkfish_ring.json: designs/monkfish_ring.json $(ECO_BLOCK_DIR)/tree.stamp flow/eco_design.py
	@python3 flow/eco_design.py $< $(ECO_BLOCK_DIR)/tree $@ $(FLOW_GRADE)

# The bench on the patched copy, with the tree's model and cases.
.PHONY: eco-bench-tile eco-bench-block
eco-bench-tile: $(ECO_TILE_DIR)/tree.stamp
	@$(MAKE) --no-print-directory TB_BUILD=$(ECO_TILE_DIR)/tb TB_FILES="$(patsubst tb/%,$(ECO_TILE_DIR)/tree/tb/%,$(TB_FILES))" \
		TB_HOLD_FILES="$(patsubst tb/%,$(ECO_TILE_DIR)/tree/tb/%,$(TB_HOLD_FILES))" \
		TB_RTL_FILES="$(addprefix $(ECO_TILE_DIR)/tree/,$(TB_RTL_FILES))" bench-verilator

eco-bench-block: $(ECO_BLOCK_DIR)/tree.stamp
	@$(MAKE) --no-print-directory TB_BUILD=$(ECO_BLOCK_DIR)/tb TB_FILES="$(patsubst tb/%,$(ECO_BLOCK_DIR)/tree/tb/%,$(TB_FILES))" \
		TB_HOLD_FILES="$(patsubst tb/%,$(ECO_BLOCK_DIR)/tree/tb/%,$(TB_HOLD_FILES))" \
		TB_RTL_FILES="$(addprefix $(ECO_BLOCK_DIR)/tree/,$(TB_RTL_FILES))" bench-verilator

# LAYOUT
# Four steps, each with its own output. The first maps the change onto spares and reconnects them in the
# frozen database, and writes it as the patched DEF with the changed nets unrouted. The second routes
# those nets in a scratch session in which every other net is held, and the third splices their wiring
# into the patched DEF and fails on any other difference from the start. The last reads the result as
# the ECO's database and times the moved pins again.
ECO_TECH_LEF = $(FLOW_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
ECO_SCRIPTS = flow/eco_metal.tcl flow/eco_timing.tcl flow/eco_route.tcl flow/eco_splice.py flow/eco_final.tcl

define ECO_LAYOUT
$(1)/eco_patched.def: $(1)/eco.inputs | $$(FLOW_LIBS_SS) $$(FLOW_LIBS_FF)
	@echo "flow: ECO $(2) on $(3)"
	@$(5) FLOW_LEVEL_DIR=$(1) ECO_START=$(4)/final.odb ECO_CHANGE=eco/$(2).tcl \
		$$(TOOLS_PNR) flow/eco_metal.tcl > $(1)/eco.log 2>&1 \
		|| { rm -f $$@; grep "^eco:" $(1)/eco.log; tail -5 $(1)/eco.log; exit 1; }
	@grep "^eco:" $(1)/eco.log

$(1)/eco_routed.def: $(1)/eco_patched.def
	@echo "flow: routing of the ECO's nets on $(3), every other net held"
	@$(5) FLOW_LEVEL_DIR=$(1) ECO_TOP_LAYER=$(6) $$(TOOLS_PNR) flow/eco_route.tcl > $(1)/eco_route.log 2>&1 \
		|| { rm -f $$@; grep "^eco:" $(1)/eco_route.log; tail -5 $(1)/eco_route.log; exit 1; }
	@grep "^eco:" $(1)/eco_route.log

$(1)/final.def: $(1)/eco_routed.def
	@python3 flow/eco_splice.py $(4)/final.def $(1)/eco_patched.def $(1)/eco_routed.def $(1)/eco_nets.txt \
		$$(ECO_TECH_LEF) $(6) $$@.new $(1)/eco_wiring.txt \
		|| { rm -f $$@.new; exit 1; }
	@mv $$@.new $$@

$(1)/final.odb: $(1)/final.def
	@$(5) FLOW_LEVEL_DIR=$(1) $$(TOOLS_PNR) flow/eco_final.tcl > $(1)/eco_final.log 2>&1 \
		|| { rm -f $$@; grep "^eco:" $(1)/eco_final.log; tail -5 $(1)/eco_final.log; exit 1; }
	@grep "^eco:" $(1)/eco_final.log
endef

# The block's fix keeps to M1 to M4 and V1 to V3, so that it needs the fewest masks. The tile's trial
# may use every signal layer of the tile.
ECO_BLOCK_TOP_LAYER = M4
ECO_TILE_TOP_LAYER = M6

# TILE
$(ECO_TILE_DIR)/eco.inputs: $(FLOW_TILE_DIR)/final.odb flow-force
	$(call FLOW_STAMP,$(FLOW_TILE_DIR)/final.odb eco/$(ECO_TILE).tcl $(ECO_SCRIPTS) $(FLOW_LAYOUT_SCRIPTS),$(FLOW_LIBS_SS) $(FLOW_LIBS_FF))

$(eval $(call ECO_LAYOUT,$(ECO_TILE_DIR),$(ECO_TILE),ring_tile,$(FLOW_TILE_DIR),$(FLOW_TILE_ENV) $(FLOW_TILE_CORNERS_ENV),$(ECO_TILE_TOP_LAYER)))

$(ECO_TILE_DIR)/final.v: $(ECO_TILE_DIR)/final.odb flow/netlist.tcl
	@$(FLOW_TILE_ENV) FLOW_LEVEL_DIR=$(ECO_TILE_DIR) FLOW_STAGE=final FLOW_OUT=$@ $(TOOLS_PNR) flow/netlist.tcl \
		> $@.log 2>&1 || { tail $@.log; exit 1; }

$(ECO_TILE_DIR)/final.gds: $(ECO_TILE_DIR)/final.odb flow/gds.py
	@echo "flow: GDS of the ECO on ring_tile"
	@$(FLOW_KLAYOUT) -r flow/gds.py -rd technology_file=$(FLOW_PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lef_files="$(abspath $(FLOW_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(FLOW_CELL_LEFS))" \
		-rd cell_gds_files="$(abspath $(FLOW_CELL_GDS))" -rd def_file=$(abspath $(ECO_TILE_DIR)/final.def) \
		-rd top_name=ring_tile -rd empty_cells="" -rd merged_cells="" -rd gds_file=$@ > $@.log 2>&1 \
		|| { rm -f $@; tail $@.log; exit 1; }
	@grep "^gds:" $@.log

# The stage must refuse a change that asks for a kind of spare that the tile lacks.
.PHONY: eco-trial-bad
eco-trial-bad: $(FLOW_TILE_DIR)/final.odb | $(FLOW_LIBS_SS) $(FLOW_LIBS_FF)
	@mkdir -p $(FLOW_BUILD)/eco/bad
	@if $(FLOW_TILE_ENV) $(FLOW_TILE_CORNERS_ENV) FLOW_LEVEL_DIR=$(FLOW_BUILD)/eco/bad ECO_START=$(FLOW_TILE_DIR)/final.odb \
		ECO_CHANGE=tests/cases/bad_eco/change.tcl $(TOOLS_PNR) flow/eco_metal.tcl > $(FLOW_BUILD)/eco/bad/eco.log 2>&1; then \
		echo "eco: the stage took a change with no spare to map it on"; exit 1; fi
	@grep -q "no free spare of kind mux2" $(FLOW_BUILD)/eco/bad/eco.log \
		|| { tail -5 $(FLOW_BUILD)/eco/bad/eco.log; echo "eco: the stage failed for another reason"; exit 1; }
	@echo "eco: the stage refused a change with no spare of its kind, as it must"

# BLOCK
# The block's ECO reads the routed tile's views and merges its GDS, as the block's final stages do.
$(ECO_BLOCK_DIR)/eco.inputs: $(TOP_DIR)/final.odb flow-force
	$(call FLOW_STAMP,$(TOP_DIR)/final.odb eco/$(ECO_BLOCK).tcl $(ECO_SCRIPTS) $(TOP_LAYOUT_SCRIPTS) $(TOP_TILE_LIB) $(TOP_TILE_LIB_FF),$(TOP_LIBS) $(FLOW_LIBS_FF))

$(eval $(call ECO_LAYOUT,$(ECO_BLOCK_DIR),$(ECO_BLOCK),monkfish_ring,$(TOP_DIR),$(TOP_ENV) $(TOP_CORNERS_ENV),$(ECO_BLOCK_TOP_LAYER)))

$(ECO_BLOCK_DIR)/final.v: $(ECO_BLOCK_DIR)/final.odb flow/netlist.tcl
	@$(TOP_ENV) FLOW_LEVEL_DIR=$(ECO_BLOCK_DIR) FLOW_STAGE=final FLOW_OUT=$@ $(TOOLS_PNR) flow/netlist.tcl \
		> $@.log 2>&1 || { tail $@.log; exit 1; }

$(ECO_BLOCK_DIR)/final.gds: $(ECO_BLOCK_DIR)/final.odb flow/gds.py $(TOP_TILE_GDS)
	@echo "flow: GDS of the ECO on monkfish_ring"
	@$(FLOW_KLAYOUT) -r flow/gds.py -rd technology_file=$(FLOW_PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lef_files="$(abspath $(FLOW_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(TOP_LEFS))" \
		-rd cell_gds_files="$(abspath $(FLOW_CELL_GDS) $(TOP_TILE_GDS))" -rd def_file=$(abspath $(ECO_BLOCK_DIR)/final.def) \
		-rd top_name=monkfish_ring -rd empty_cells="$(TOP_GDS_EMPTY)" -rd merged_cells="$(if $(TOP_TILE_GDS),ring_tile)" \
		-rd gds_file=$@ > $@.log 2>&1 || { rm -f $@; tail $@.log; exit 1; }
	@grep "^gds:" $@.log

# TARGETS
# The trials build each level's ECO from its frozen database and sign it off with the ECO's own
# configuration, in a folder of its own. make signoff leaves them out.
.PHONY: eco-trial eco-trial-tile eco-trial-block eco-tile-files eco-block-files signoff-eco-tile signoff-eco-block
eco-trial: eco-trial-tile eco-trial-block

eco-trial-tile: eco-tile-files

eco-tile-files: $(ECO_TILE_DIR)/final.odb $(ECO_TILE_DIR)/final.v $(ECO_TILE_DIR)/final.gds $(ECO_TILE_DIR)/synth/ring_tile.v

eco-trial-block:
	@$(MAKE) --no-print-directory TOP_TILE_STAGE=final eco-block-files

eco-block-files: $(ECO_BLOCK_DIR)/monkfish_ring.json $(ECO_BLOCK_DIR)/final.odb $(ECO_BLOCK_DIR)/final.v $(ECO_BLOCK_DIR)/final.gds \
		$(ECO_BLOCK_DIR)/synth/monkfish_ring.v flow-views

signoff-eco-tile: eco-trial-tile tree
	signoff run signoff/ring_tile_eco.toml --only $(ECO_SIGNOFF_CHECKS) -j $(SIGNOFF_JOBS) -D build=$(FLOW_BUILD) \
		--out $(ECO_SIGNOFF_OUT)/ring_tile

signoff-eco-block: eco-trial-block
	signoff run signoff/monkfish_ring_eco.toml --only $(ECO_SIGNOFF_CHECKS) -j $(SIGNOFF_JOBS) -D build=$(FLOW_BUILD) \
		--out $(ECO_SIGNOFF_OUT)/monkfish_ring

# The splice must refuse a fix on a layer above the level's ECO layer, and a patched DEF in which a net
# outside the change has moved. The second copy shifts the first wire of the first routed net that the
# change does not touch by one database unit.
ECO_SPLICE_BAD = $(FLOW_BUILD)/eco/splice_bad

.PHONY: eco-splice-bad
eco-splice-bad: $(ECO_BLOCK_DIR)/final.def
	@mkdir -p $(ECO_SPLICE_BAD)
	@if python3 flow/eco_splice.py $(TOP_DIR)/final.def $(ECO_BLOCK_DIR)/eco_patched.def $(ECO_BLOCK_DIR)/eco_routed.def \
		$(ECO_BLOCK_DIR)/eco_nets.txt $(ECO_TECH_LEF) M3 $(ECO_SPLICE_BAD)/low.def $(ECO_SPLICE_BAD)/low.txt \
		> $(ECO_SPLICE_BAD)/low.log 2>&1; then echo "eco: the splice took a fix on M4 with M3 as the top layer"; exit 1; fi
	@grep -q "^eco: the change touches V3, M4, above M3$$" $(ECO_SPLICE_BAD)/low.log \
		|| { tail -3 $(ECO_SPLICE_BAD)/low.log; echo "eco: the splice failed for another reason"; exit 1; }
	@awk -v changed=$(ECO_BLOCK_DIR)/eco_nets.txt 'BEGIN { while ((getline name < changed) > 0) skip[name] = 1 } \
		/^NETS / { nets = 1 } /^END NETS/ { nets = 0 } \
		nets && /^ *- / { name = $$2 } \
		nets && !done && !(name in skip) && /\+ ROUTED M[0-9] \( [0-9]+ / { sub(/\+ ROUTED M[0-9] \( [0-9]+/, "&1"); done = 1; print name > "/dev/stderr" } \
		{ print }' $(ECO_BLOCK_DIR)/eco_patched.def > $(ECO_SPLICE_BAD)/moved.def 2> $(ECO_SPLICE_BAD)/moved_net.txt
	@test -s $(ECO_SPLICE_BAD)/moved_net.txt || { echo "eco: no net was moved in the bad copy"; exit 1; }
	@if python3 flow/eco_splice.py $(TOP_DIR)/final.def $(ECO_SPLICE_BAD)/moved.def $(ECO_BLOCK_DIR)/eco_routed.def \
		$(ECO_BLOCK_DIR)/eco_nets.txt $(ECO_TECH_LEF) $(ECO_BLOCK_TOP_LAYER) $(ECO_SPLICE_BAD)/moved_out.def \
		$(ECO_SPLICE_BAD)/moved.txt > $(ECO_SPLICE_BAD)/moved.log 2>&1; then \
		echo "eco: the splice took a patched DEF with net $$(cat $(ECO_SPLICE_BAD)/moved_net.txt) moved"; exit 1; fi
	@grep -q "^eco: net $$(cat $(ECO_SPLICE_BAD)/moved_net.txt) outside the change differs from the start$$" $(ECO_SPLICE_BAD)/moved.log \
		|| { tail -3 $(ECO_SPLICE_BAD)/moved.log; echo "eco: the splice failed for another reason"; exit 1; }
	@echo "eco: the splice refused the fix above M3 and the moved net $$(cat $(ECO_SPLICE_BAD)/moved_net.txt), as it must"

# The block's ECO area, with the changed nets selected over the frozen wiring of M1 to M4.
ECO_PICTURE_AREA ?= 85 90 175 115

$(ECO_BLOCK_DIR)/monkfish_ring_eco.png: $(ECO_BLOCK_DIR)/final.def flow/picture_eco.tcl
	@QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_OUT=$@ FLOW_WIDTH=1200 FLOW_AREA="$(ECO_PICTURE_AREA)" \
		ECO_NETS=$(ECO_BLOCK_DIR)/eco_nets.txt FLOW_LEFS="$(FLOW_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(TOP_LEFS)" \
		$(TOOLS_OPENROAD) flow/picture_eco.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }

.PHONY: eco-picture
eco-picture: $(ECO_BLOCK_DIR)/monkfish_ring_eco.png
