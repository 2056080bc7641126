ifndef TB_FILES
include tb/tb.mk
endif

# TILE ALONE
# ring_tile under its own bench, with ring reset pulses of 1 to 3 cycles and MBIST sessions of 4 to 20
# cycles against records in flight. The tile's assertions are built in, and a run fails on any of them, so
# the Verilator build adds --assert. TILE_TB_DEFINES=PRE_ENG_RST builds the bench on a tile whose port list
# predates eng_rst_early.
TILE_TB_TOP = ring_tile_tb
TILE_TB_BUILD ?= $(TB_BUILD)_tile
TILE_TB_FILES = tb/ring_tile_tb.sv
TILE_TB_RTL_FILES ?= $(sort $(wildcard rtl/tile/*.sv)) rtl/lib/clock_gate.sv
TILE_TB_DEFINES ?=
TILE_TB_RUNS = test=link test=traffic test=traffic+seed=2 test=traffic+seed=3 test=session \
	test=session+seed=2

TILE_TB_VERILATOR_FLAGS = $(subst --top-module $(TB_TOP),--top-module $(TILE_TB_TOP),$(TB_VERILATOR_FLAGS)) --assert \
	$(addprefix -D,$(TILE_TB_DEFINES))

# One line a run, then the summary. A run passes when it exits 0 and its last BENCH line is BENCH PASS.
define TILE_TB_RUN_ALL
	@mkdir -p $(TILE_TB_BUILD)/logs; \
	passed=0; failed=0; \
	for run in $(TILE_TB_RUNS); do \
		plusargs="+$$(echo $$run | sed 's/+/ +/g')"; \
		name=$$(echo $$run | tr '=+' '_-'); \
		log=$(TILE_TB_BUILD)/logs/$(1)_$$name.log; \
		start=$$(date +%s%N); \
		$(2) $$plusargs +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		last=$$(grep '^BENCH' $$log | tail -n 1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
			passed=$$((passed + 1)); verdict=PASS; \
		else \
			failed=$$((failed + 1)); verdict=FAIL; \
		fi; \
		printf '%-28s %s %6d ms  %s\n' "$$run" $$verdict $$milliseconds $$log; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

$(TILE_TB_BUILD)/verilator/V$(TILE_TB_TOP): $(TILE_TB_FILES) $(TILE_TB_RTL_FILES) $(TB_CELL_MODELS)
	@mkdir -p $(@D)
	verilator $(TILE_TB_VERILATOR_FLAGS) --Mdir $(@D) -o V$(TILE_TB_TOP) $(TILE_TB_FILES) $(TILE_TB_RTL_FILES) \
		$(TB_CELL_MODELS) > $(@D)/build.log 2>&1 || (tail -n 40 $(@D)/build.log; false)

.PHONY: bench-tile-verilator bench-tile-sim
bench-tile-verilator: $(TILE_TB_BUILD)/verilator/V$(TILE_TB_TOP)
	$(call TILE_TB_RUN_ALL,verilator,$< $(TB_START))

$(TILE_TB_BUILD)/sim/files.f: $(TILE_TB_FILES) $(TILE_TB_RTL_FILES) $(TB_CELL_MODELS)
	@mkdir -p $(@D)
	@printf '%s\n' $(addprefix -D,$(TILE_TB_DEFINES)) $(abspath $(TILE_TB_FILES) $(TILE_TB_RTL_FILES)) > $@
	@printf -- '-v %s\n' $(TB_CELL_MODELS) >> $@

bench-tile-sim: $(TILE_TB_BUILD)/sim/files.f
	$(call TILE_TB_RUN_ALL,sim,$(TOOLS_SIM) -f $< --top $(TILE_TB_TOP) --seed $(TB_SEED))
