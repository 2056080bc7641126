# REVISION BENCH ON RELEASE 1.1'S NETLIST
# The revision's bench patch expects the new ID and IDCODE. On 1.1's final netlist, which still holds the
# old values, every run that reads them must therefore fail, and fail only on ID and IDCODE checks. The
# target passes only then. It takes the final netlists that the flow wrote and never builds a layout.
# ECO_OLD_PATCH= runs the unpatched bench instead, which passes those runs, so the target must fail.
ECO_OLD_DIR = $(FLOW_BUILD)/eco/old_netlist
ECO_OLD_PATCH ?= eco/block_revision_id/tb.patch
ECO_OLD_TOP_NETLIST ?= $(TOP_DIR)/final.v
ECO_OLD_TILE_NETLIST ?= $(FLOW_TILE_DIR)/final.v
ECO_OLD_ID = 4d4b5201
ECO_OLD_IDCODE = 14d52001

# Runs that read ID over AHB, and runs that read IDCODE through the TAP
ECO_OLD_ID_RUNS = test=registers test=reset test=reset_sweep
ECO_OLD_IDCODE_RUNS = test=trst+$(TB_FAULT_UPPER) test=reset test=reset_sweep
ECO_OLD_RUNS = $(sort $(ECO_OLD_ID_RUNS) $(ECO_OLD_IDCODE_RUNS))

# The bench's own messages for a read of the old values. Every BENCH ERROR line of a run must be one of
# them, and the run's error count must equal its lines, since the bench prints only its first 40 errors.
ECO_OLD_ID_MESSAGES = ^BENCH ERROR .*: (ID .*\(0x000\) reads 0x$(ECO_OLD_ID),|read of ID in the first cycle after the fabric reset: 0x$(ECO_OLD_ID),|back-to-back read [0-9]+ of 0x000 gave 0x$(ECO_OLD_ID),)
ECO_OLD_IDCODE_MESSAGES = ^BENCH ERROR .*: IDCODE .*(reads 0x$(ECO_OLD_IDCODE)$$|gave 0x[0-9a-f]{8}$(ECO_OLD_IDCODE)$$)

.PHONY: eco-bench-old-netlist
eco-bench-old-netlist: $(CHECK_CELLS)/models.f
	@for netlist in $(ECO_OLD_TOP_NETLIST) $(ECO_OLD_TILE_NETLIST); do \
		test -f $$netlist || { echo "eco-bench: no netlist $$netlist"; exit 1; }; done
	@rm -rf $(ECO_OLD_DIR)
	@mkdir -p $(ECO_OLD_DIR)/tree
	@cp -r tb $(ECO_OLD_DIR)/tree/
	@if [ -n "$(ECO_OLD_PATCH)" ]; then echo "eco-bench: applying $(ECO_OLD_PATCH)"; \
		patch -p1 -d $(ECO_OLD_DIR)/tree -i $(abspath $(ECO_OLD_PATCH)) || exit 1; \
	else echo "eco-bench: no patch, the bench as it is"; fi
	@printf '%s\n' $(abspath $(patsubst tb/%,$(ECO_OLD_DIR)/tree/tb/%,$(TB_FILES)) $(ECO_OLD_TOP_NETLIST) \
		$(ECO_OLD_TILE_NETLIST) $(CHECK_SRAM_MODEL)) > $(ECO_OLD_DIR)/files.f
	@cat $(CHECK_CELLS)/models.f >> $(ECO_OLD_DIR)/files.f
	@echo "eco-bench: $(ECO_OLD_TOP_NETLIST) with $(ECO_OLD_TILE_NETLIST)"
	@failed=0; \
	for run in $(ECO_OLD_RUNS); do \
		name=$$(echo $$run | cut -c1-40 | tr '=+/,' '_-__'); \
		folder=$(ECO_OLD_DIR)/$$name; \
		plusargs="+$$(echo $$run | sed 's/+/ +/g')"; \
		mkdir -p $$folder; \
		start=$$(date +%s%N); \
		( cd $$folder && timeout $(CHECK_TIMEOUT_S) $(TOOLS_SIM_NETLIST) -f ../files.f --top $(TB_TOP) \
			--seed $(CHECK_SEED) $$plusargs +period_ns=$(TB_PERIOD_NS) > run.log 2>&1 ); \
		status=$$?; \
		milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		log=$$folder/run.log; \
		last=$$(grep '^BENCH \(PASS\|FAIL\)' $$log 2>/dev/null | tail -n 1); \
		errors=$$(grep -c '^BENCH ERROR' $$log 2>/dev/null); \
		counted=$$(sed -n 's/^BENCH FAIL (\([0-9]*\) errors)$$/\1/p' $$log 2>/dev/null | tail -n 1); \
		id=$$(grep -cE '$(ECO_OLD_ID_MESSAGES)' $$log 2>/dev/null); \
		idcode=$$(grep -cE '$(ECO_OLD_IDCODE_MESSAGES)' $$log 2>/dev/null); \
		printf 'eco-bench: %-44s exit %3d, %s, %s ID and %s IDCODE of %s errors, %6d ms\n' "$$(echo $$run | cut -c1-44)" \
			$$status "$${last:-no verdict}" "$${id:-no}" "$${idcode:-no}" "$${errors:-no}" $$milliseconds; \
		if [ ! -s $$log ] || [ -z "$$last" ] || [ $$status -eq 124 ]; then \
			echo "eco-bench: $$run was not built or gave no verdict ($$log)"; failed=1; continue; fi; \
		if [ "$$last" = "BENCH PASS" ] && [ $$status -eq 0 ]; then \
			echo "eco-bench: $$run passed on the old netlist"; failed=1; continue; fi; \
		if [ "$$errors" -eq 0 ] || [ $$(( id + idcode )) -ne "$$errors" ] || [ "$${counted:-0}" -ne "$$errors" ]; then \
			echo "eco-bench: $$run failed on more than ID and IDCODE"; grep '^BENCH ERROR' $$log | head -5; failed=1; fi; \
		case " $(ECO_OLD_ID_RUNS) " in *" $$run "*) [ "$$id" -gt 0 ] \
			|| { echo "eco-bench: $$run shows no failure on ID"; failed=1; };; esac; \
		case " $(ECO_OLD_IDCODE_RUNS) " in *" $$run "*) [ "$$idcode" -gt 0 ] \
			|| { echo "eco-bench: $$run shows no failure on IDCODE"; failed=1; };; esac; \
	done; \
	if [ $$failed -ne 0 ]; then echo "eco-bench: not every run was built and failed on ID and IDCODE alone"; exit 1; fi
	@echo "eco-bench: every run failed on ID and IDCODE alone, as the revision's bench must on 1.1's netlist"
