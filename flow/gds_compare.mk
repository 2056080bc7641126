# BASE LAYERS OF A METAL-ONLY REVISION
# A metal-only revision must leave every layer under M1 as the release that it revises has it. The
# comparison reads both block GDS files as they stand and builds neither, so build the revision first
# (eco-trial-block). A missing or unreadable file fails it.
GDS_COMPARE_OLD ?= $(TOP_DIR)/final.gds
GDS_COMPARE_NEW ?= $(ECO_BLOCK_DIR)/final.gds
GDS_COMPARE_DIR = $(FLOW_BUILD)/gds_compare
GDS_COMPARE_JOBS ?= 4
GDS_COMPARE_REVISED_LAYERS ?= M1 M2 M3 M4 V1 V2 V3
GDS_COMPARE = python3 scripts/compare_gds_base.py --layer-properties $(FLOW_PLATFORM_DIR)/KLayout/asap7.lyp \
	--technology $(FLOW_PLATFORM_DIR)/KLayout/asap7.lyt --top monkfish_ring --jobs $(GDS_COMPARE_JOBS) \
	--expected "$(GDS_COMPARE_REVISED_LAYERS)"

.PHONY: gds-base-compare gds-base-compare-bad
gds-base-compare:
	@mkdir -p $(GDS_COMPARE_DIR)
	@$(GDS_COMPARE) --old $(GDS_COMPARE_OLD) --new $(GDS_COMPARE_NEW) > $(GDS_COMPARE_DIR)/compare.log 2>&1; \
		status=$$?; cat $(GDS_COMPARE_DIR)/compare.log; exit $$status

# The bad input is the old GDS with its lowest, leftmost logic cell moved by one site (0.054 um) in x.
# A plain copy written by the same script must pass first, so that the failure comes from the move. The
# comparison must then fail and name base layers that differ, and fail for no other reason.
GDS_COMPARE_BAD = $(GDS_COMPARE_DIR)/bad

gds-base-compare-bad:
	@mkdir -p $(GDS_COMPARE_BAD)
	@python3 tests/cases/bad_gds/move_cell.py --input $(GDS_COMPARE_OLD) --output $(GDS_COMPARE_BAD)/copy.gds --shift 0
	@$(GDS_COMPARE) --old $(GDS_COMPARE_OLD) --new $(GDS_COMPARE_BAD)/copy.gds > $(GDS_COMPARE_BAD)/copy.log 2>&1 \
		|| { cat $(GDS_COMPARE_BAD)/copy.log; echo "gds-compare: the plain copy did not pass"; exit 1; }
	@tail -1 $(GDS_COMPARE_BAD)/copy.log
	@python3 tests/cases/bad_gds/move_cell.py --input $(GDS_COMPARE_OLD) --output $(GDS_COMPARE_BAD)/moved_cell.gds
	@if $(GDS_COMPARE) --old $(GDS_COMPARE_OLD) --new $(GDS_COMPARE_BAD)/moved_cell.gds \
		> $(GDS_COMPARE_BAD)/moved_cell.log 2>&1; then \
		cat $(GDS_COMPARE_BAD)/moved_cell.log; echo "gds-compare: the comparison passed a moved cell"; exit 1; fi
	@grep FAIL $(GDS_COMPARE_BAD)/moved_cell.log
	@grep -q '^gds-compare: FAIL base layer .* differs in ' $(GDS_COMPARE_BAD)/moved_cell.log \
		&& ! grep '^gds-compare: FAIL' $(GDS_COMPARE_BAD)/moved_cell.log \
			| grep -v -e '^gds-compare: FAIL base layer .* differs in ' -e '^gds-compare: FAIL, [0-9]* of [0-9]* base layers differ$$' \
		|| { echo "gds-compare: the moved cell failed the comparison for another reason"; exit 1; }
	@echo "gds-compare: the comparison refused the moved cell on its base layers, as it must"
