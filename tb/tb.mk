TB_TOP = monkfish_ring_tb
TB_BUILD ?= build/tb
TB_PERIOD_NS ?= 0.943
TB_SEED ?= 1
TB_THREADS ?= 1
TB_JOBS ?= 3

# SOURCES
# The kit's sequential cell models give the clock gate's behaviour; both simulators take them as they are.
TB_FILES = model/ring_model_pkg.sv tb/crossing_hold.sv tb/monkfish_ring_tb.sv
TB_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TB_RTL_FILES ?= $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/lib/sim/*.sv)) \
	$(sort $(wildcard rtl/tile/*.sv)) $(sort $(wildcard rtl/top/*.sv))

# RUNS
# A run is its plusargs joined by '+'. The case run lists every file in tests/cases, so that a new case
# is replayed without an edit here. Each memory test holds one SRAM cell stuck in four macros, the upper
# ones in the TAP run and the lower ones under traffic, so that every macro fails in exactly one of them.
TB_FAULT_UPPER = sram_fault=u_sram_hi.u_macro+sram_fault_address=167+sram_fault_bit=93+sram_fault_value=0
TB_FAULT_LOWER = sram_fault=u_sram_lo.u_macro+sram_fault_address=88+sram_fault_bit=17+sram_fault_value=1
TB_EMPTY :=
TB_SPACE := $(TB_EMPTY) $(TB_EMPTY)
TB_COMMA := ,
TB_CASES = $(subst $(TB_SPACE),$(TB_COMMA),$(strip $(sort $(wildcard tests/cases/*.txt))))
TB_RUNS = test=workload test=random_tready test=random_tready+seed=2 test=blocked_engine \
	test=starve_ring test=bank_collision test=reset test=reset_sweep test=registers \
	test=trst+$(TB_FAULT_UPPER) test=mbist_traffic+$(TB_FAULT_LOWER) test=cases+cases=$(TB_CASES)

# The simulator's command line comes from tools/tools.mk (compile and run in one step, four-state).
TB_SIM ?=

TB_VERILATOR_FLAGS = --binary --timing --threads $(TB_THREADS) -j $(TB_JOBS) --x-initial unique \
	-Wno-fatal -Wno-lint -Wno-style --top-module $(TB_TOP)

# One line a run, then the summary. A run passes when it exits 0, prints no BENCH FAIL and its last BENCH
# line is BENCH PASS, since the simulators add lines of their own after $finish. On the RTL every monitor of
# tb/crossing_hold.sv must be bound, since a bind that finds no module is silently dropped.
TB_HOLD_MONITORS = 4

define TB_RUN_ALL
	@mkdir -p $(TB_BUILD)/logs; \
	passed=0; failed=0; total_start=$$(date +%s%N); \
	for run in $(TB_RUNS); do \
		plusargs="+$$(echo $$run | sed 's/+/ +/g')"; \
		name=$$(echo $$run | cut -c1-40 | tr '=+/,' '_-__'); \
		log=$(TB_BUILD)/logs/$(1)_$$name.log; \
		start=$$(date +%s%N); \
		$(2) $$plusargs +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		last=$$(grep '^BENCH' $$log | tail -n 1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log && \
			grep -q '^BENCH NOTE crossing holds: $(TB_HOLD_MONITORS) monitors' $$log; then \
			passed=$$((passed + 1)); verdict=PASS; \
		else \
			failed=$$((failed + 1)); verdict=FAIL; \
		fi; \
		printf '%-44s %s %6d ms  %s\n' "$$run" $$verdict $$milliseconds $$log | cut -c1-160; \
	done; \
	echo "$(1): $$(( ($$(date +%s%N) - total_start) / 1000000 )) ms for all runs"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

# VERILATOR
$(TB_BUILD)/verilator/V$(TB_TOP): $(TB_FILES) $(TB_RTL_FILES) $(TB_CELL_MODELS)
	@mkdir -p $(TB_BUILD)/verilator
	verilator $(TB_VERILATOR_FLAGS) --Mdir $(TB_BUILD)/verilator -o V$(TB_TOP) $(TB_FILES) $(TB_RTL_FILES) \
		$(TB_CELL_MODELS) \
		> $(TB_BUILD)/verilator/build.log 2>&1 || (tail -n 40 $(TB_BUILD)/verilator/build.log; false)

# Flops, memories and the bench's own variables start random, from the seed, unless TB_START is set empty.
TB_START ?= +verilator+rand+reset+2 +verilator+seed+$(TB_SEED)

.PHONY: bench-verilator
bench-verilator: $(TB_BUILD)/verilator/V$(TB_TOP)
	$(call TB_RUN_ALL,verilator,$(TB_BUILD)/verilator/V$(TB_TOP) $(TB_START))

# THE SIMULATOR
$(TB_BUILD)/sim/files.f: $(TB_FILES) $(TB_RTL_FILES) $(TB_CELL_MODELS)
	@mkdir -p $(TB_BUILD)/sim
	@printf '%s\n' $(abspath $(TB_FILES) $(TB_RTL_FILES)) > $@
	@printf -- '-v %s\n' $(TB_CELL_MODELS) >> $@

.PHONY: bench-sim
bench-sim: $(TB_BUILD)/sim/files.f
	@if [ -z "$(TB_SIM)" ]; then echo "bench-sim: TB_SIM (the simulator's command) is not set"; false; fi
	$(call TB_RUN_ALL,sim,$(TB_SIM) -f $(TB_BUILD)/sim/files.f --top $(TB_TOP) --seed $(TB_SEED))
