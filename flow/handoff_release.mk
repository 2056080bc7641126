ifndef HANDOFF_TILE
include flow/handoff.mk
endif

# RELEASE 1.0
# 1.0's abstracts and the block's SS model are built from the release commit in a worktree and build
# folder of their own under this build folder. The release's make runs without this make's flags and
# BUILD, since both would otherwise reach it through the environment and point it at this checkout's
# build. A dry run (-n) is passed on by hand, since the flags are not. Only the three views are asked
# for, not the whole hand-off.
RELEASE_COMMIT = 042cddbaa11b704c7e39e14b45bdbb1f81f99654
RELEASE_DIR = $(abspath $(FLOW_BUILD))/release-1.0
RELEASE_SRC = $(RELEASE_DIR)/src
RELEASE_BUILD = $(RELEASE_DIR)/build
RELEASE_HANDOFF = $(RELEASE_BUILD)/handoff
RELEASE_VIEWS = $(RELEASE_HANDOFF)/ring_tile/ring_tile.lef $(RELEASE_HANDOFF)/monkfish_ring/monkfish_ring.lef \
	$(RELEASE_HANDOFF)/monkfish_ring/monkfish_ring_ss.lib
RELEASE_DRY_RUN = $(if $(findstring n,$(firstword -$(MAKEFLAGS))),-n)

$(RELEASE_SRC)/Makefile:
	@git worktree prune
	git worktree add --detach $(RELEASE_SRC) $(RELEASE_COMMIT)

.PHONY: release-views
release-views: $(RELEASE_SRC)/Makefile
	@test "$$(git -C $(RELEASE_SRC) rev-parse HEAD)" = $(RELEASE_COMMIT) \
		|| { echo "release: $(RELEASE_SRC) is not at $(RELEASE_COMMIT)"; exit 1; }
	@test -z "$$(git -C $(RELEASE_SRC) status --porcelain)" \
		|| { echo "release: $(RELEASE_SRC) has changes of its own"; git -C $(RELEASE_SRC) status --short | head; exit 1; }
	@echo "release: 1.0's abstracts and SS model in $(RELEASE_BUILD)"
	@env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u BUILD $(MAKE) -C $(RELEASE_SRC) --no-print-directory $(RELEASE_DRY_RUN) \
		BUILD=$(RELEASE_BUILD) TOOLS_THREADS=$(TOOLS_THREADS) TOP_TILE_STAGE=final CHECK_TILE_STAGE=final \
		CHECK_TOP_STAGE=final $(RELEASE_VIEWS) > $(RELEASE_DIR)/build.log 2>&1 \
		|| { tail -20 $(RELEASE_DIR)/build.log; exit 1; }

# ABSTRACTS AGAINST 1.0
# Each level's LEF must equal 1.0's in outline and in every pin, supply pins included. An obstruction
# layer may change only when the list names it with a reason.
HANDOFF_OBSTRUCTIONS = flow/handoff_obstructions.txt
HANDOFF_LEF_COMPARE = python3 scripts/compare_lef.py

.PHONY: handoff-lef-compare handoff-lef-compare-bad handoff-lib-compare
handoff-lef-compare handoff-lef-compare-bad handoff-lib-compare:
	@$(MAKE) --no-print-directory TOP_TILE_STAGE=final CHECK_TILE_STAGE=final CHECK_TOP_STAGE=final $@-levels

ifeq ($(TOP_TILE_STAGE),final)
.PHONY: handoff-lef-compare-levels
handoff-lef-compare-levels: $(HANDOFF_TILE)/ring_tile.lef $(HANDOFF_TOP)/monkfish_ring.lef release-views
	@status=0; \
	for level in ring_tile monkfish_ring; do \
		$(HANDOFF_LEF_COMPARE) --level $$level --obstructions $(HANDOFF_OBSTRUCTIONS) \
			--reference $(RELEASE_HANDOFF)/$$level/$$level.lef --candidate $(HANDOFF_DIR)/$$level/$$level.lef \
			|| status=1; \
	done; \
	exit $$status

# The first bad abstract is the tile's with the first shape of one signal pin moved by four M3 tracks in
# x, which the comparison with 1.0's must name alone. The second has the shape of the last obstruction
# layer taken out, and is held to the tile's own abstract with no layer listed, so that it fails
# whatever the list allows.
HANDOFF_LEF_BAD = $(HANDOFF_WORK)/lef_bad
HANDOFF_LEF_BAD_PIN = eng_in_tvalid
HANDOFF_LEF_BAD_STEP = 0.144

.PHONY: handoff-lef-compare-bad-levels
handoff-lef-compare-bad-levels: $(HANDOFF_TILE)/ring_tile.lef release-views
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

# MODEL AGAINST 1.0
# The block's SS model is listed against 1.0's on the engine, AHB and TAP ports, per port, arc and table.
HANDOFF_LIB_RELEASE = $(HANDOFF_WORK)/release

.PHONY: handoff-lib-compare-levels
handoff-lib-compare-levels: $(HANDOFF_TOP)/monkfish_ring_ss.lib release-views
	@mkdir -p $(HANDOFF_LIB_RELEASE)
	@python3 scripts/compare_liberty.py --reference $(RELEASE_HANDOFF)/monkfish_ring/monkfish_ring_ss.lib \
		--candidate $(HANDOFF_TOP)/monkfish_ring_ss.lib --interface engine 'eng*' --interface AHB 'ahb_*' \
		--interface TAP 'tap_*' tck 'trst*' --out $(HANDOFF_LIB_RELEASE)/monkfish_ring_ss.txt \
		> $(HANDOFF_LIB_RELEASE)/monkfish_ring_ss_summary.txt; \
	status=$$?; cat $(HANDOFF_LIB_RELEASE)/monkfish_ring_ss_summary.txt; exit $$status
	@echo "handoff: the full list is $(HANDOFF_LIB_RELEASE)/monkfish_ring_ss.txt"
else
handoff-lef-compare-levels handoff-lef-compare-bad-levels handoff-lib-compare-levels:
	@echo "handoff: the block's views need TOP_TILE_STAGE=final, which make $(@:-levels=) sets"; exit 1
endif
