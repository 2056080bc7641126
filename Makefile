BUILD ?= build
export BUILD

include tools/tools.mk
include flow/flow.mk
include flow/top.mk
include tb/tb.mk
include scripts/checks.mk
include scripts/clock_tree.mk
include scripts/clock_offset.mk
include scripts/breakdown.mk
include scripts/path_classes.mk
include flow/eco.mk
include flow/handoff.mk
include flow/handoff_release.mk
include flow/gds_compare.mk
include tb/eco_bench.mk
include tb/ring_tile_bench.mk
include tb/reset_split.mk
include tests/mutant_proofs/mutant_proofs.mk
include protocol/protocol.mk

.DEFAULT_GOAL := help
SIGNOFF_JOBS ?= 4
SIGNOFF_WHOLE_JOBS ?= 10
SIGNOFF_ARGS ?=
SIGNOFF_OUT = $(BUILD)/signoff

.PHONY: help
help:
	@echo "model           protocol models (outside CI)"
	@echo "bench           testbench runs in Verilator"
	@echo "flow-place      ring_tile through placement; top-place for the block"
	@echo "eco-trial       the metal-only ECO trials at both levels; signoff-eco-tile, signoff-eco-block"
	@echo "gds-base-compare the layers under M1 of the block's ECO GDS against the frozen block's GDS"
	@echo "eco-bench-old-netlist  the revision's bench on 1.1's final netlist, which must fail on ID and IDCODE"
	@echo "checks          own checks: scan shift, MBIST and reset X on netlists, throughput by depth"
	@echo "holdbuf-breakdown, power-breakdown  hold buffers and power of the final levels by cause"
	@echo "ci              what CI runs on every landing"

.PHONY: bench
bench: bench-verilator

# SIGN-OFF, PARTIAL RUNS
# Each partial run has its own folder, since a run empties the folder that it writes. Sign-off reads the
# revision tree's design files, which make writes.
.PHONY: signoff-function signoff-mutants-top signoff-mutants-wide signoff-mutants-tile signoff-early-tile signoff-early-top
.PHONY: top-check-wide
signoff-function: tree
	signoff run signoff/monkfish_ring.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) \
		--out $(SIGNOFF_OUT)/function_monkfish_ring
	signoff run signoff/ring_tile.toml --only lock,design,coverage -j $(SIGNOFF_JOBS) \
		--out $(SIGNOFF_OUT)/function_ring_tile
	signoff run signoff/monkfish_ring_wide.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) \
		--out $(SIGNOFF_OUT)/function_monkfish_ring_wide

signoff-mutants-top: tree
	signoff run signoff/monkfish_ring.toml --only mutants -j $(SIGNOFF_JOBS) \
		--out $(SIGNOFF_OUT)/mutants_monkfish_ring

signoff-mutants-wide: tree
	signoff run signoff/monkfish_ring_wide.toml --only mutants -j $(SIGNOFF_JOBS) \
		--out $(SIGNOFF_OUT)/mutants_monkfish_ring_wide

signoff-mutants-tile: tree
	signoff run signoff/ring_tile.toml --only mutants -j $(SIGNOFF_JOBS) \
		--out $(SIGNOFF_OUT)/mutants_ring_tile

signoff-early-tile: $(FLOW_TILE_DIR)/place.odb tree
	signoff run signoff/ring_tile.toml --early $(FLOW_TILE_DIR)/place.def -j $(SIGNOFF_JOBS) \
		--out $(SIGNOFF_OUT)/early_ring_tile

signoff-early-top: $(TOP_DIR)/place.odb top-views tree
	signoff run signoff/monkfish_ring.toml --early $(TOP_DIR)/place.def -j $(SIGNOFF_JOBS) \
		-D tile_views=$(TOP_TILE_VIEWS) --out $(SIGNOFF_OUT)/early_monkfish_ring

# SIGN-OFF, WHOLE RUNS
# make signoff builds both levels to GDS from the revision tree, the block with the routed tile's views and
# GDS, and runs sign-off on the tile and then on the block, the tile first, since the block's levels check
# reads the tile's verdict. Our own checks then run on the final netlists and databases. It goes on past a
# failure (make -k), so that every miss is seen, and fails if anything failed. SIGNOFF_ARGS=--release
# applies the release bars to both whole runs.
# The wide-memory derivative is built and signed off after the standard block, in a make of its own level
# (TOP_LEVEL=monkfish_ring_wide) with the standard-grade tile's run, and then gets the block's own checks.
.PHONY: signoff signoff-levels signoff-tile signoff-top signoff-own signoff-tile-standard signoff-tile-1200 \
	signoff-top-standard signoff-top-1200 signoff-top-wide signoff-wide-own
SIGNOFF_FINAL = TOP_TILE_STAGE=final CHECK_TILE_STAGE=final CHECK_TOP_STAGE=final
signoff:
	$(MAKE) -k $(SIGNOFF_FINAL) signoff-levels signoff-own signoff-own-bad signoff-top-wide signoff-wide-own

signoff-levels: signoff-tile signoff-top

# One layout per level serves both grades, so each level is signed off in two configurations: the
# standard grade (1.06 GHz) and the 1.2 GHz grade, whose block reads the 1.2 GHz tile's verdict. make -k
# runs the second configuration of a level even where the first fails.
signoff-tile: signoff-tile-standard signoff-tile-1200

signoff-tile-standard signoff-tile-1200: flow-route flow-gds flow-views flow-final-report tree
	signoff run signoff/$(SIGNOFF_CONFIG_$@).toml -j $(SIGNOFF_WHOLE_JOBS) -D build=$(BUILD) $(SIGNOFF_ARGS) \
		--out $(SIGNOFF_OUT)/$(SIGNOFF_CONFIG_$@)

signoff-top: signoff-top-standard signoff-top-1200

signoff-top-standard: signoff-tile-standard
signoff-top-1200: signoff-tile-1200
signoff-top-standard signoff-top-1200: top-eco top-gds top-final-report tree
	@test "$(TOP_TILE_STAGE)" = final || { echo "signoff-top: the block needs TOP_TILE_STAGE=final"; exit 1; }
	signoff run signoff/$(SIGNOFF_CONFIG_$@).toml -j $(SIGNOFF_WHOLE_JOBS) -D build=$(BUILD) $(SIGNOFF_ARGS) \
		--out $(SIGNOFF_OUT)/$(SIGNOFF_CONFIG_$@)

signoff-top-wide: signoff-tile-standard
	$(MAKE) -k $(SIGNOFF_FINAL) TOP_LEVEL=monkfish_ring_wide signoff-top-level

.PHONY: signoff-top-level
signoff-top-level: top-eco top-gds top-final-report tree
	@test "$(TOP_TILE_STAGE)" = final || { echo "signoff-top: the block needs TOP_TILE_STAGE=final"; exit 1; }
	signoff run signoff/$(TOP_LEVEL).toml -j $(SIGNOFF_WHOLE_JOBS) -D build=$(BUILD) $(SIGNOFF_ARGS) \
		--out $(SIGNOFF_OUT)/$(TOP_LEVEL)

# The derivative's own checks are the block's, on its final netlist and database, with their bad inputs.
signoff-wide-own:
	$(MAKE) -k $(SIGNOFF_FINAL) TOP_LEVEL=monkfish_ring_wide signoff-own-block signoff-own-block-bad \
		check-sram-derate check-sram-derate-bad

SIGNOFF_CONFIG_signoff-tile-standard = ring_tile
SIGNOFF_CONFIG_signoff-tile-1200 = ring_tile_1200
SIGNOFF_CONFIG_signoff-top-standard = monkfish_ring
SIGNOFF_CONFIG_signoff-top-1200 = monkfish_ring_1200

# Our own checks on the final netlists and databases, and each one seen to refuse a bad input.
.PHONY: signoff-own-bad
signoff-own: checks chains check-cell-shares check-ir-shift check-flat-timing check-flat-timing-standard-grade

signoff-own-bad: checks-bad chains-bad check-cell-shares-bad check-ir-shift-bad check-flat-timing-bad

# The derivative's floorplan check, in a make of its level.
top-check-wide:
	$(MAKE) --no-print-directory TOP_LEVEL=monkfish_ring_wide top-check

# CI
.PHONY: ci
ci: signoff-function bench-sim bench-sim-wide bench-tile-sim signoff-mutants-top signoff-mutants-wide \
	signoff-mutants-tile flow-ci top-check top-check-bad top-check-wide reset-split check-flat-timing-placed \
	eqcheck-tile signoff-early-tile signoff-early-top
