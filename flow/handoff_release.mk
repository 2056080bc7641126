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
RELEASE_COMMIT_1.4 = b18bc04ffe20d855c2c75b54b3f6b8720bd95260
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
$(eval $(call RELEASE_VIEWS,1.4))

.PHONY: release-views
release-views: release-views-1.0 release-views-1.1 release-views-1.2 release-views-1.3

# The abstracts and the model are compared with those of the release before this one.
RELEASE_REFERENCE = 1.3
RELEASE_HANDOFF = $(call release_handoff,$(RELEASE_REFERENCE))

# ABSTRACTS AGAINST THE REFERENCE RELEASE
# Each level's LEF must equal the reference release's in outline and in every pin, supply pins included.
# An obstruction layer may change, and a pin may be added, only when a list names it with a reason.
HANDOFF_OBSTRUCTIONS = flow/handoff_obstructions.txt
HANDOFF_ADDED_PINS = flow/handoff_pins.txt
HANDOFF_LEF_COMPARE = python3 scripts/compare_lef.py --release $(RELEASE_REFERENCE) --added-pins $(HANDOFF_ADDED_PINS)

.PHONY: handoff-lef-compare handoff-lef-compare-bad handoff-lib-compare
handoff-lef-compare handoff-lef-compare-bad handoff-lib-compare:
	@$(MAKE) --no-print-directory TOP_LEVEL=monkfish_ring TOP_TILE_STAGE=final CHECK_TILE_STAGE=final CHECK_TOP_STAGE=final \
		$@-levels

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
# x, which the comparison with the reference release's must name alone. The second is the tile's own
# abstract held to the reference release's with an empty list of added pins, and the comparison must name
# each pin that the list gives for the tile, and no other. The third has the shape of the last
# obstruction layer taken out, and is held to the tile's own abstract with no layer listed, so that it
# fails whatever the list allows.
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
	@: > $(HANDOFF_LEF_BAD)/no_pins.txt
	@if python3 scripts/compare_lef.py --release $(RELEASE_REFERENCE) --added-pins $(HANDOFF_LEF_BAD)/no_pins.txt \
		--level ring_tile --obstructions $(HANDOFF_OBSTRUCTIONS) --reference $(RELEASE_HANDOFF)/ring_tile/ring_tile.lef \
		--candidate $(HANDOFF_TILE)/ring_tile.lef > $(HANDOFF_LEF_BAD)/added_pin.log 2>&1; then \
		cat $(HANDOFF_LEF_BAD)/added_pin.log; echo "handoff: the comparison passed the tile's added pins unlisted"; exit 1; fi
	@grep FAIL $(HANDOFF_LEF_BAD)/added_pin.log
	@pins=$$(awk '$$1 == "ring_tile" { print $$2 }' $(HANDOFF_ADDED_PINS)); test -n "$$pins" \
		|| { echo "handoff: $(HANDOFF_ADDED_PINS) lists no pin of the tile to take out"; exit 1; }; \
	for pin in $$pins; do grep -q "^lef: ring_tile FAIL pin $$pin: not in $(RELEASE_REFERENCE)$$" $(HANDOFF_LEF_BAD)/added_pin.log \
		|| { echo "handoff: the comparison did not name the unlisted pin $$pin"; exit 1; }; done; \
	test "$$(grep -c '^lef: ring_tile FAIL .*pin ' $(HANDOFF_LEF_BAD)/added_pin.log)" = "$$(echo $$pins | wc -w)" \
		|| { echo "handoff: the comparison failed pins other than the unlisted ones"; exit 1; }
	@echo "handoff: the comparison refused the tile's abstract with its added pins unlisted, as it must"
	@layer=$$(awk '$$1 == "OBS" { inside = 1 } inside && $$1 == "LAYER" { layer = $$2 } END { print layer }' \
		$(HANDOFF_TILE)/ring_tile.lef); \
	test -n "$$layer" || { echo "handoff: the tile's abstract has no obstruction layer"; exit 1; }; \
	awk -v layer=$$layer '$$1 == "OBS" { inside = 1 } inside && $$1 == "LAYER" { skip = ($$2 == layer) } \
		skip && $$1 != "END" { next } { print }' $(HANDOFF_TILE)/ring_tile.lef > $(HANDOFF_LEF_BAD)/obstruction.lef; \
	: > $(HANDOFF_LEF_BAD)/no_reasons.txt; \
	if python3 scripts/compare_lef.py --release $(RELEASE_REFERENCE) --added-pins $(HANDOFF_LEF_BAD)/no_reasons.txt \
		--level ring_tile --obstructions $(HANDOFF_LEF_BAD)/no_reasons.txt \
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
HANDOFF_LIB_INTERFACES = --interface engine 'eng*' --interface AHB 'ahb_*' --interface TAP 'tap_*' tck 'trst*'

.PHONY: handoff-lib-compare-levels
handoff-lib-compare-levels: $(HANDOFF_TOP)/monkfish_ring_ss.lib release-views-$(RELEASE_REFERENCE)
	@mkdir -p $(HANDOFF_LIB_RELEASE)
	@python3 scripts/compare_liberty.py --release $(RELEASE_REFERENCE) \
		--reference $(RELEASE_HANDOFF)/monkfish_ring/monkfish_ring_ss.lib --candidate $(HANDOFF_TOP)/monkfish_ring_ss.lib \
		$(HANDOFF_LIB_INTERFACES) --out $(HANDOFF_LIB_RELEASE)/monkfish_ring_ss.txt \
		> $(HANDOFF_LIB_RELEASE)/monkfish_ring_ss_summary.txt; \
	status=$$?; cat $(HANDOFF_LIB_RELEASE)/monkfish_ring_ss_summary.txt; exit $$status
	@echo "handoff: the full list is $(HANDOFF_LIB_RELEASE)/monkfish_ring_ss.txt"
else
handoff-lef-compare-levels handoff-lef-compare-bad-levels handoff-lib-compare-levels:
	@echo "handoff: the block's views need TOP_TILE_STAGE=final, which make $(@:-levels=) sets"; exit 1
endif

# DERIVATIVE AGAINST THE STANDARD BLOCK
# The derivative's abstract must equal the standard block's of this build, and that of each release in
# HANDOFF_WIDE_RELEASES (built from its release commit as above), in outline and in every pin, supply pins
# included. An obstruction layer may change only when the list names it for the derivative with a reason.
# Each level's views are written by a make of that level, the standard's first.
HANDOFF_STANDARD = $(HANDOFF_DIR)/monkfish_ring
HANDOFF_WIDE = $(HANDOFF_DIR)/monkfish_ring_wide
HANDOFF_WIDE_RELEASES ?= 1.4
HANDOFF_WIDE_LEF_COMPARE = python3 scripts/compare_lef.py --level monkfish_ring_wide --reference-level monkfish_ring \
	--obstructions $(HANDOFF_OBSTRUCTIONS) --added-pins $(HANDOFF_ADDED_PINS)

.PHONY: handoff-wide-lef-compare handoff-wide-lef-compare-bad handoff-wide-lib-compare
handoff-wide-lef-compare handoff-wide-lef-compare-bad:
	@$(MAKE) --no-print-directory $(call handoff_level,monkfish_ring) $(HANDOFF_STANDARD)/monkfish_ring.lef
	@$(MAKE) --no-print-directory $(call handoff_level,monkfish_ring_wide) $@-levels

handoff-wide-lib-compare:
	@$(MAKE) --no-print-directory $(call handoff_level,monkfish_ring) $(HANDOFF_STANDARD)/monkfish_ring_ss.lib
	@$(MAKE) --no-print-directory $(call handoff_level,monkfish_ring_wide) $@-levels

ifeq ($(TOP_LEVEL) $(TOP_TILE_STAGE),monkfish_ring_wide final)
.PHONY: handoff-wide-lef-compare-levels
handoff-wide-lef-compare-levels: $(HANDOFF_WIDE)/monkfish_ring_wide.lef $(HANDOFF_STANDARD)/monkfish_ring.lef \
		$(addprefix release-views-,$(HANDOFF_WIDE_RELEASES))
	@status=0; \
	$(HANDOFF_WIDE_LEF_COMPARE) --release monkfish_ring --reference $(HANDOFF_STANDARD)/monkfish_ring.lef \
		--candidate $(HANDOFF_WIDE)/monkfish_ring_wide.lef || status=1; \
	$(foreach release,$(HANDOFF_WIDE_RELEASES),$(HANDOFF_WIDE_LEF_COMPARE) --release $(release) \
		--reference $(call release_handoff,$(release))/monkfish_ring/monkfish_ring.lef \
		--candidate $(HANDOFF_WIDE)/monkfish_ring_wide.lef || status=1;) \
	exit $$status

# The bad abstracts are the derivative's with the first shape of one signal pin moved by four M3 tracks in
# x, and with that pin taken out. The comparison with the standard block's must name the pin alone.
HANDOFF_WIDE_LEF_BAD = $(HANDOFF_WORK)/lef_bad_wide
HANDOFF_WIDE_LEF_BAD_PIN = eng0_in_tvalid

# $(1) bad abstract, $(2) its fault, $(3) the comparison's words for it
define HANDOFF_WIDE_LEF_REFUSE
	@if $(HANDOFF_WIDE_LEF_COMPARE) --release monkfish_ring --reference $(HANDOFF_STANDARD)/monkfish_ring.lef \
		--candidate $(HANDOFF_WIDE_LEF_BAD)/$(1).lef > $(HANDOFF_WIDE_LEF_BAD)/$(1).log 2>&1; then \
		cat $(HANDOFF_WIDE_LEF_BAD)/$(1).log; \
		echo "handoff: the comparison passed the derivative's abstract with $(HANDOFF_WIDE_LEF_BAD_PIN) $(2)"; exit 1; fi
	@grep FAIL $(HANDOFF_WIDE_LEF_BAD)/$(1).log
	@grep -q '^lef: monkfish_ring_wide FAIL pin $(HANDOFF_WIDE_LEF_BAD_PIN): $(3)' $(HANDOFF_WIDE_LEF_BAD)/$(1).log \
		&& test "$$(grep -c '^lef: monkfish_ring_wide FAIL' $(HANDOFF_WIDE_LEF_BAD)/$(1).log)" = 2 \
		|| { echo "handoff: the comparison failed the $(2) pin without naming $(HANDOFF_WIDE_LEF_BAD_PIN) alone"; exit 1; }
	@echo "handoff: the comparison refused the derivative's abstract with $(HANDOFF_WIDE_LEF_BAD_PIN) $(2), as it must"
endef

.PHONY: handoff-wide-lef-compare-bad-levels
handoff-wide-lef-compare-bad-levels: $(HANDOFF_WIDE)/monkfish_ring_wide.lef $(HANDOFF_STANDARD)/monkfish_ring.lef
	@mkdir -p $(HANDOFF_WIDE_LEF_BAD)
	@awk '$$1 == "PIN" { pin = $$2 } pin == "$(HANDOFF_WIDE_LEF_BAD_PIN)" && $$1 == "RECT" && !moved \
		{ $$2 += $(HANDOFF_LEF_BAD_STEP); $$4 += $(HANDOFF_LEF_BAD_STEP); moved = 1; print "        " $$0; next } \
		{ print }' $< > $(HANDOFF_WIDE_LEF_BAD)/moved_pin.lef
	@test "$$(diff $< $(HANDOFF_WIDE_LEF_BAD)/moved_pin.lef | grep -c '^>')" = 1 \
		|| { echo "handoff: the pin $(HANDOFF_WIDE_LEF_BAD_PIN) was not moved in exactly one line"; exit 1; }
	$(call HANDOFF_WIDE_LEF_REFUSE,moved_pin,moved,ports differ)
	@awk '$$1 == "PIN" && $$2 == "$(HANDOFF_WIDE_LEF_BAD_PIN)" { skip = 1 } !skip { print } \
		$$1 == "END" && $$2 == "$(HANDOFF_WIDE_LEF_BAD_PIN)" { skip = 0 }' $< > $(HANDOFF_WIDE_LEF_BAD)/missing_pin.lef
	@test "$$(grep -c 'PIN $(HANDOFF_WIDE_LEF_BAD_PIN)$$' $(HANDOFF_WIDE_LEF_BAD)/missing_pin.lef)" = 0 \
		&& test "$$(grep -c 'PIN $(HANDOFF_WIDE_LEF_BAD_PIN)$$' $<)" = 1 \
		|| { echo "handoff: the pin $(HANDOFF_WIDE_LEF_BAD_PIN) was not taken out of the abstract once"; exit 1; }
	$(call HANDOFF_WIDE_LEF_REFUSE,missing_pin,missing,missing$$)

# The derivative's SS model is listed against the standard block's of this build on the engine, AHB and TAP
# ports, per port, arc and table, with only the values and tables that differ in the list.
HANDOFF_WIDE_LIB = $(HANDOFF_WORK)/wide

.PHONY: handoff-wide-lib-compare-levels
handoff-wide-lib-compare-levels: $(HANDOFF_WIDE)/monkfish_ring_wide_ss.lib $(HANDOFF_STANDARD)/monkfish_ring_ss.lib
	@mkdir -p $(HANDOFF_WIDE_LIB)
	@python3 scripts/compare_liberty.py --release monkfish_ring --reference $(HANDOFF_STANDARD)/monkfish_ring_ss.lib \
		--candidate $< $(HANDOFF_LIB_INTERFACES) --differing --out $(HANDOFF_WIDE_LIB)/monkfish_ring_wide_ss.txt \
		> $(HANDOFF_WIDE_LIB)/monkfish_ring_wide_ss_summary.txt; \
	status=$$?; cat $(HANDOFF_WIDE_LIB)/monkfish_ring_wide_ss_summary.txt; exit $$status
	@echo "handoff: the values that differ are listed in $(HANDOFF_WIDE_LIB)/monkfish_ring_wide_ss.txt"
else
handoff-wide-lef-compare-levels handoff-wide-lef-compare-bad-levels handoff-wide-lib-compare-levels:
	@echo "handoff: the derivative's comparisons need TOP_LEVEL=monkfish_ring_wide and TOP_TILE_STAGE=final, which make $(@:-levels=) sets"
	@exit 1
endif

# FROZEN PINS
# The block's west and east pins are placed from 1.0's abstract, which every later release keeps. make freeze-pins
# writes them again from 1.0's build.
.PHONY: freeze-pins
freeze-pins: release-views-1.0
	python3 scripts/freeze_pins.py --lef $(call release_handoff,1.0)/monkfish_ring/monkfish_ring.lef \
		--source "Release 1.0's abstract of monkfish_ring" --out flow/monkfish_ring_pins.tcl
