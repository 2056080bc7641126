TB_TOP = monkfish_ring_tb
TB_BUILD ?= build/tb
TB_PERIOD_NS ?= 0.943
TB_SEED ?= 1
TB_THREADS ?= 1
TB_JOBS ?= 3

# SOURCES
# The hold monitors look inside the design, which sign-off's benches may not do, so only bench-verilator
# and bench-sim build them in. Each prints one HOLD line at the end of a run.
TB_HOLD_FILES = tb/crossing_hold.sv
TB_HOLD_MONITORS = 4

# The kit's sequential cell models give the clock gate's behaviour; both simulators take them as they are.
TB_FILES = model/ring_model_pkg.sv tb/monkfish_ring_tb.sv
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

# The block's two tops share their ports and body through include files in rtl/top. TB_DEFINES is set
# only by the derivative's targets below.
TB_INCLUDES = rtl/top
TB_DEFINES ?=

TB_VERILATOR_FLAGS = --binary --timing --threads $(TB_THREADS) -j $(TB_JOBS) --x-initial unique \
	-Wno-fatal -Wno-lint -Wno-style --top-module $(TB_TOP) $(addprefix -I,$(TB_INCLUDES)) \
	$(addprefix -D,$(TB_DEFINES))

# One line a run, then the summary. A run passes when it exits 0, prints no BENCH FAIL and its last BENCH
# line is BENCH PASS, since the simulators add lines of their own after $finish. Every hold monitor must
# also have reported, because a bind that finds no module is dropped without an error.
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
			[ "$$(grep -c '^HOLD .*, 0 violations$$' $$log)" = $(TB_HOLD_MONITORS) ]; then \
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
$(TB_BUILD)/verilator/V$(TB_TOP): $(TB_FILES) $(TB_HOLD_FILES) $(TB_RTL_FILES) $(TB_CELL_MODELS)
	@mkdir -p $(TB_BUILD)/verilator
	verilator $(TB_VERILATOR_FLAGS) --Mdir $(TB_BUILD)/verilator -o V$(TB_TOP) $(TB_FILES) $(TB_HOLD_FILES) $(TB_RTL_FILES) \
		$(TB_CELL_MODELS) \
		> $(TB_BUILD)/verilator/build.log 2>&1 || (tail -n 40 $(TB_BUILD)/verilator/build.log; false)

# Flops, memories and the bench's own variables start random, from the seed, unless TB_START is set empty.
TB_START ?= +verilator+rand+reset+2 +verilator+seed+$(TB_SEED)

.PHONY: bench-verilator
bench-verilator: $(TB_BUILD)/verilator/V$(TB_TOP)
	$(call TB_RUN_ALL,verilator,$(TB_BUILD)/verilator/V$(TB_TOP) $(TB_START))

# THE SIMULATOR
$(TB_BUILD)/sim/files.f: $(TB_FILES) $(TB_HOLD_FILES) $(TB_RTL_FILES) $(TB_CELL_MODELS)
	@mkdir -p $(TB_BUILD)/sim
	@printf '%s\n' $(addprefix -I,$(abspath $(TB_INCLUDES))) $(addprefix -D,$(TB_DEFINES)) > $@
	@printf '%s\n' $(abspath $(TB_FILES) $(TB_HOLD_FILES) $(TB_RTL_FILES)) >> $@
	@printf -- '-v %s\n' $(TB_CELL_MODELS) >> $@

.PHONY: bench-sim
bench-sim: $(TB_BUILD)/sim/files.f
	@if [ -z "$(TB_SIM)" ]; then echo "bench-sim: TB_SIM (the simulator's command) is not set"; false; fi
	$(call TB_RUN_ALL,sim,$(TB_SIM) -f $(TB_BUILD)/sim/files.f --top $(TB_TOP) --seed $(TB_SEED))

# THE DERIVATIVE ON THE 256-BIT MACRO
# MONKFISH_RING_WIDE makes the bench instantiate monkfish_ring_wide, in a build folder of its own. Its
# runs are the standard's, with the memory tests repeated so that each of the four macros fails alone in
# a TAP run (address 167, bit 221 stuck at 0) and in a run under traffic (address 88, bit 17 stuck at 1).
# One TAP run has no fault, so every macro must pass, and one faults all four at once.
TB_WIDE_BUILD ?= $(TB_BUILD)_wide
TB_WIDE_MACROS = 0 1 2 3
tb_wide_fault_upper = sram_fault=$(1)+sram_fault_address=167+sram_fault_bit=221+sram_fault_value=0
tb_wide_fault_lower = sram_fault=$(1)+sram_fault_address=88+sram_fault_bit=17+sram_fault_value=1
TB_WIDE_RUNS = $(filter-out test=trst+% test=mbist_traffic+%,$(TB_RUNS)) test=trst \
	test=trst+$(call tb_wide_fault_upper,u_sram.u_macro) \
	$(foreach bank,$(TB_WIDE_MACROS),test=trst+$(call tb_wide_fault_upper,u_bank$(bank).u_sram.u_macro)) \
	$(foreach bank,$(TB_WIDE_MACROS),test=mbist_traffic+$(call tb_wide_fault_lower,u_bank$(bank).u_sram.u_macro))

.PHONY: bench-verilator-wide bench-sim-wide
bench-verilator-wide bench-sim-wide: bench-%-wide:
	@$(MAKE) --no-print-directory TB_BUILD=$(TB_WIDE_BUILD) TB_DEFINES=MONKFISH_RING_WIDE TB_RUNS="$(TB_WIDE_RUNS)" \
		bench-$*
