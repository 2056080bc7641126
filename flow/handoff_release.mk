ifndef HANDOFF_TILE
include flow/handoff.mk
endif

# EARLIER RELEASES
# An earlier release's abstracts and block SS model are built from its release commit in a worktree and
# build folder of their own under this build folder, such as release-1.2. The release's make runs
# without this make's flags and BUILD, since both would otherwise reach it through the environment and
# point it at this checkout's build. A dry run (-n) is passed on by hand, since the flags are not. Only
# the three views are asked for, not the whole hand-off.
RELEASE_COMMIT_1.0 = 042cddbaa11b704c7e39e14b45bdbb1f81f99654
RELEASE_COMMIT_1.1 = 0c97c5733e9db444c32709fe36e852add4854a4d
RELEASE_COMMIT_1.2 = ad1bd20901d41ca5acf992a50a087b49fac16cca
RELEASE_COMMIT_1.3 = e4956ab899f70d39c064aa03c3ff51ebeb2184f0
RELEASE_DRY_RUN = $(if $(findstring n,$(firstword -$(MAKEFLAGS))),-n)

release_dir = $(abspath $(FLOW_BUILD))/release-$(1)
release_handoff = $(call release_dir,$(1))/build/handoff
release_views = $(addprefix $(call release_handoff,$(1))/,ring_tile/ring_tile.lef monkfish_ring/monkfish_ring.lef \
	monkfish_ring/monkfish_ring_ss.lib)

# $(1) release
define RELEASE_VIEWS
$(call release_dir,$(1))/src/Makefile:
	@git worktree prune
	git worktree add --detach $(call release_dir,$(1))/src $(RELEASE_COMMIT_$(1))

.PHONY: release-views-$(1)
release-views-$(1): $(call release_dir,$(1))/src/Makefile
	@test "$$$$(git -C $(call release_dir,$(1))/src rev-parse HEAD)" = $(RELEASE_COMMIT_$(1)) \
		|| { echo "release: $(call release_dir,$(1))/src is not at $(RELEASE_COMMIT_$(1))"; exit 1; }
	@test -z "$$$$(git -C $(call release_dir,$(1))/src status --porcelain)" \
		|| { echo "release: $(call release_dir,$(1))/src has changes of its own"; \
			git -C $(call release_dir,$(1))/src status --short | head; exit 1; }
	@echo "release: $(1)'s abstracts and SS model in $(call release_dir,$(1))/build"
	@env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u BUILD $$(MAKE) -C $(call release_dir,$(1))/src --no-print-directory \
		$$(RELEASE_DRY_RUN) BUILD=$(call release_dir,$(1))/build TOOLS_THREADS=$$(TOOLS_THREADS) TOP_TILE_STAGE=final \
		CHECK_TILE_STAGE=final CHECK_TOP_STAGE=final $(call release_views,$(1)) > $(call release_dir,$(1))/build.log 2>&1 \
		|| { tail -20 $(call release_dir,$(1))/build.log; exit 1; }
endef

$(eval $(call RELEASE_VIEWS,1.0))
$(eval $(call RELEASE_VIEWS,1.1))
$(eval $(call RELEASE_VIEWS,1.2))
$(eval $(call RELEASE_VIEWS,1.3))

.PHONY: release-views
release-views: release-views-1.0 release-views-1.1 release-views-1.2 release-views-1.3

# The abstracts and the model are compared with those of the release before this one.
RELEASE_REFERENCE = 1.3
RELEASE_HANDOFF = $(call release_handoff,$(RELEASE_REFERENCE))

# ABSTRACTS AGAINST THE REFERENCE RELEASE
# Each level's LEF must equal the reference release's in outline and in every pin, supply pins included.
# An obstruction layer may change only when the list names it with a reason.
HANDOFF_OBSTRUCTIONS = flow/handoff_obstructions.txt
HANDOFF_LEF_COMPARE = python3 scripts/compare_lef.py --release $(RELEASE_REFERENCE)

.PHONY: handoff-lef-compare handoff-lef-compare-bad handoff-lib-compare
handoff-lef-compare handoff-lef-compare-bad handoff-lib-compare:
	@$(MAKE) --no-print-directory TOP_TILE_STAGE=final CHECK_TILE_STAGE=final CHECK_TOP_STAGE=final $@-levels

ifeq ($(TOP_TILE_STAGE),final)
.PHONY: handoff-lef-compare-levels
handoff-lef-compare-levels: $(HANDOFF_TILE)/ring_tile.lef $(HANDOFF_TOP)/monkfish_ring.lef release-views-$(RELEASE_REFERENCE)
	@status=0; \
	for level in ring_tile monkfish_ring; do \
		$(HANDOFF_LEF_COMPARE) --level $$level --obstructions $(HANDOFF_OBSTRUCTIONS) \
			--reference $(RELEASE_HANDOFF)/$$level/$$level.lef --candidate $(HANDOFF_DIR)/$$level/$$level.lef \
			|| status=1; \
	done; \
	exit $$status

# The first bad abstract is the tile's with the first shape of one signal pin moved by four M3 tracks in
# x, which the comparison with the reference release's must name alone. The second has the shape of the
# last obstruction layer taken out, and is held to the tile's own abstract with no layer listed, so that
# it fails whatever the list allows.
HANDOFF_LEF_BAD = $(HANDOFF_WORK)/lef_bad
HANDOFF_LEF_BAD_PIN = eng_in_tvalid
HANDOFF_LEF_BAD_STEP = 0.144

.PHONY: handoff-lef-compare-bad-levels
handoff-lef-compare-bad-levels: $(HANDOFF_TILE)/ring_tile.lef release-views-$(RELEASE_REFERENCE)
	@mkdir -p $(HANDOFF_LEF_BAD)
	@awk '$$1 == "PIN" { pin = $$2 } pin == "$(HANDOFF_LEF_BAD_PIN)" && $$1 == "RECT" && !moved \
		{ $$2 += $(HANDOFF_LEF_BAD_STEP); $$4 += $(HANDOFF_LEF_BAD_STEP); moved = 1; print "        " $$0; next } \
		{ print }' $(HANDOFF_TILE)/ring_tile.lef > $(HANDOFF_LEF_BAD)/moved_pin.lef
	@test "$$(diff $(HANDOFF_TILE)/ring_tile.lef $(HANDOFF_LEF_BAD)/moved_pin.lef | grep -c '^>')" = 1 \
		|| { echo "handoff: the pin $(HANDOFF_LEF_BAD_PIN) was not moved in exactly one line"; exit 1; }
	@if $(HANDOFF_LEF_COMPARE) --level ring_tile --obstructions $(HANDOFF_OBSTRUCTIONS) \
		--reference $(RELEASE_HANDOFF)/ring_tile/ring_tile.lef --candidate $(HANDOFF_LEF_BAD)/moved_pin.lef \
		> $(HANDOFF_LEF_BAD)/moved_pin.log 2>&1; then \
		cat $(HANDOFF_LEF_BAD)/moved_pin.log; echo "handoff: the comparison passed a moved $(HANDOFF_LEF_BAD_PIN)"; exit 1; fi
	@grep FAIL $(HANDOFF_LEF_BAD)/moved_pin.log
	@grep -q '^lef: ring_tile FAIL pin $(HANDOFF_LEF_BAD_PIN): ports differ' $(HANDOFF_LEF_BAD)/moved_pin.log \
		&& test "$$(grep -c '^lef: ring_tile FAIL .*pin ' $(HANDOFF_LEF_BAD)/moved_pin.log)" = 1 \
		|| { echo "handoff: the comparison failed the moved pin without naming $(HANDOFF_LEF_BAD_PIN) alone"; exit 1; }
	@echo "handoff: the comparison refused the abstract with $(HANDOFF_LEF_BAD_PIN) moved, as it must"
	@layer=$$(awk '$$1 == "OBS" { inside = 1 } inside && $$1 == "LAYER" { layer = $$2 } END { print layer }' \
		$(HANDOFF_TILE)/ring_tile.lef); \
	test -n "$$layer" || { echo "handoff: the tile's abstract has no obstruction layer"; exit 1; }; \
	awk -v layer=$$layer '$$1 == "OBS" { inside = 1 } inside && $$1 == "LAYER" { skip = ($$2 == layer) } \
		skip && $$1 != "END" { next } { print }' $(HANDOFF_TILE)/ring_tile.lef > $(HANDOFF_LEF_BAD)/obstruction.lef; \
	: > $(HANDOFF_LEF_BAD)/no_reasons.txt; \
	if $(HANDOFF_LEF_COMPARE) --level ring_tile --obstructions $(HANDOFF_LEF_BAD)/no_reasons.txt \
		--reference $(HANDOFF_TILE)/ring_tile.lef --candidate $(HANDOFF_LEF_BAD)/obstruction.lef \
		> $(HANDOFF_LEF_BAD)/obstruction.log 2>&1; then \
		cat $(HANDOFF_LEF_BAD)/obstruction.log; echo "handoff: the comparison passed an unlisted change of $$layer"; exit 1; fi; \
	grep FAIL $(HANDOFF_LEF_BAD)/obstruction.log; \
	grep -q "^lef: ring_tile FAIL obstruction $$layer: .*with no reason listed$$" $(HANDOFF_LEF_BAD)/obstruction.log \
		&& test "$$(grep -c '^lef: ring_tile FAIL' $(HANDOFF_LEF_BAD)/obstruction.log)" = 2 \
		|| { echo "handoff: the comparison failed the obstruction without naming $$layer alone"; exit 1; }; \
	echo "handoff: the comparison refused the abstract without its $$layer obstruction, as it must"

# MODEL AGAINST THE REFERENCE RELEASE
# The block's SS model is listed against the reference release's on the engine, AHB and TAP ports, per
# port, arc and table.
HANDOFF_LIB_RELEASE = $(HANDOFF_WORK)/release

.PHONY: handoff-lib-compare-levels
handoff-lib-compare-levels: $(HANDOFF_TOP)/monkfish_ring_ss.lib release-views-$(RELEASE_REFERENCE)
	@mkdir -p $(HANDOFF_LIB_RELEASE)
	@python3 scripts/compare_liberty.py --release $(RELEASE_REFERENCE) \
		--reference $(RELEASE_HANDOFF)/monkfish_ring/monkfish_ring_ss.lib --candidate $(HANDOFF_TOP)/monkfish_ring_ss.lib --interface engine 'eng*' --interface AHB 'ahb_*' \
		--interface TAP 'tap_*' tck 'trst*' --out $(HANDOFF_LIB_RELEASE)/monkfish_ring_ss.txt \
		> $(HANDOFF_LIB_RELEASE)/monkfish_ring_ss_summary.txt; \
	status=$$?; cat $(HANDOFF_LIB_RELEASE)/monkfish_ring_ss_summary.txt; exit $$status
	@echo "handoff: the full list is $(HANDOFF_LIB_RELEASE)/monkfish_ring_ss.txt"
else
handoff-lef-compare-levels handoff-lef-compare-bad-levels handoff-lib-compare-levels:
	@echo "handoff: the block's views need TOP_TILE_STAGE=final, which make $(@:-levels=) sets"; exit 1
endif

# FROZEN PINS
# The block's west and east pins are placed from 1.0's abstract, which every later release keeps. make freeze-pins
# writes them again from 1.0's build.
.PHONY: freeze-pins
freeze-pins: release-views-1.0
	python3 scripts/freeze_pins.py --lef $(call release_handoff,1.0)/monkfish_ring/monkfish_ring.lef \
		--source "Release 1.0's abstract of monkfish_ring" --out flow/monkfish_ring_pins.tcl
