ifndef TOP_DIR
include flow/top.mk
endif
ifndef TB_FILES
include tb/tb.mk
endif

CHECK_DIR = $(FLOW_BUILD)/checks
CHECK_JOBS ?= 3
CHECK_SEED ?= 1
CHECK_TIMEOUT_S ?= 900
CHECK_TILE_STAGE ?= place
CHECK_TOP_STAGE ?= place
CHECK_SRAM_MODEL = rtl/lib/sim/fakeram_256x128.sv

# The netlist writer and the simulator take their thread counts from the tools' include.
check-reset-x check-reset-x-bad $(CHECK_DIR)/netlist/ring_tile.v $(CHECK_DIR)/netlist/monkfish_ring.v: \
	TOOLS_THREADS = $(CHECK_JOBS)

# CELL MODELS
# The kit's combinational models are used as they are. Its LVT cells have no models of their own, so
# the RVT ones are copied under the LVT names, and the UDP tables that several files repeat are dropped
# from the copies. The sequential cells come from scripts/sim_cells.v instead of the kit's tables.
CHECK_KIT_MODELS = $(filter-out %_SEQ_RVT_TT_220101.v,$(wildcard $(FLOW_PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
CHECK_CELLS = $(CHECK_DIR)/cells

$(CHECK_CELLS)/models.f: $(CHECK_KIT_MODELS) scripts/sim_cells.v
	@test -n "$(CHECK_KIT_MODELS)" || { echo "checks: no cell models in $(FLOW_PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for model in $(CHECK_KIT_MODELS); do \
		name=$$(basename $$model); \
		awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $$model > $(@D)/$$name; \
		sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(@D)/$$name > $(@D)/$$(echo $$name | sed 's/_RVT_/_LVT_/'); \
	done
	@printf '%s\n' $(abspath $(@D))/*.v $(abspath scripts/sim_cells.v) > $@

# NETLISTS
# Each is written from the level's database by the flow's own netlist script, without taps and fill.
# The checks never build a layout. The netlist is written again on every call and replaces the old one
# only when it differs, so that the simulations are rebuilt only for a changed netlist.
CHECK_TILE_DB = $(FLOW_TILE_DIR)/$(CHECK_TILE_STAGE).odb
CHECK_TOP_DB = $(TOP_DIR)/$(CHECK_TOP_STAGE).odb

.PHONY: check-force
check-force:

# $(1) database, $(2) the level's environment, $(3) stage, $(4) netlist
define CHECK_NETLIST
	@test -f $(1) || { echo "checks: no database $(1); build the level through that stage first"; exit 1; }
	@mkdir -p $(dir $(4))
	@$(2) FLOW_STAGE=$(3) FLOW_OUT=$(4).new $(TOOLS_PNR) flow/netlist.tcl > $(4).log 2>&1 \
		|| { tail $(4).log; rm -f $(4).new; exit 1; }
	@if cmp -s $(4).new $(4); then rm $(4).new; else mv $(4).new $(4); echo "checks: new netlist $(4)"; fi
endef

$(CHECK_DIR)/netlist/ring_tile.v: check-force
	$(call CHECK_NETLIST,$(CHECK_TILE_DB),$(FLOW_TILE_ENV),$(CHECK_TILE_STAGE),$@)

$(CHECK_DIR)/netlist/monkfish_ring.v: check-force
	$(call CHECK_NETLIST,$(CHECK_TOP_DB),$(TOP_ENV),$(CHECK_TOP_STAGE),$@)

CHECK_TILE_NETLIST = $(CHECK_DIR)/netlist/ring_tile.v
CHECK_TOP_NETLIST = $(CHECK_DIR)/netlist/monkfish_ring.v
CHECK_BLOCK_FILES = $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) $(CHECK_SRAM_MODEL)

# Scan flops in a netlist, one instance a line.
check_scan_flops = $$(grep -cE '^ +SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+ ' $(1))

# SIMULATION
# Verilator builds a testbench and the netlists into its folder. A run starts every flop and memory at
# random from the seed, is stopped after CHECK_TIMEOUT_S, and must print its verdict line.
CHECK_VERILATOR = verilator --binary --timing -j $(CHECK_JOBS) --x-initial unique -Wno-fatal -Wno-lint \
	-Wno-style
CHECK_START = +verilator+rand+reset+2 +verilator+seed+$(CHECK_SEED)

# $(1) folder, $(2) top, $(3) sources, $(4) defines
define CHECK_BUILD
	@rm -rf $(1)
	@mkdir -p $(1)
	@$(CHECK_VERILATOR) $(4) --top-module $(2) --Mdir $(1) -o sim $(3) -f $(CHECK_CELLS)/models.f \
		> $(1)/build.log 2>&1 || { grep -m 20 '%Error' $(1)/build.log; echo "checks: $(2) did not build"; exit 1; }
endef

# $(1) folder, $(2) verdict word, $(3) plusargs; the run's log is $(1)/run.log. One shell command, like
# the judges below.
define CHECK_RUN
timeout $(CHECK_TIMEOUT_S) $(1)/sim $(CHECK_START) $(3) > $(1)/run.log 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then echo "checks: $(1) timed out after $(CHECK_TIMEOUT_S) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then tail $(1)/run.log; echo "checks: $(1) exited with $$status"; exit 1; fi; \
	grep -q '^$(2) \(PASS\|FAIL\)' $(1)/run.log || { tail $(1)/run.log; echo "checks: $(1) gave no verdict"; exit 1; }
endef

# SCAN SHIFT
# Every chain of the tile and of the block shifts a pattern with a marker in test mode. A chain passes
# when every bit after the flush comes out after as many cycles as the chain has flops, inverted when
# that count is odd. The passing chains of a level must hold every scan flop of its netlist.
CHECK_SCAN_TILE = $(CHECK_DIR)/scan_tile
CHECK_SCAN_BLOCK = $(CHECK_DIR)/scan_block

$(CHECK_SCAN_TILE)/sim: scripts/scan_shift_tb.sv $(CHECK_TILE_NETLIST) $(CHECK_CELLS)/models.f
	$(call CHECK_BUILD,$(@D),scan_shift_tb,scripts/scan_shift_tb.sv $(CHECK_TILE_NETLIST),)

$(CHECK_SCAN_BLOCK)/sim: scripts/scan_shift_tb.sv $(CHECK_BLOCK_FILES) $(CHECK_CELLS)/models.f
	$(call CHECK_BUILD,$(@D),scan_shift_tb,scripts/scan_shift_tb.sv $(CHECK_BLOCK_FILES),-DSCAN_BLOCK)

# $(1) folder, $(2) scan flops expected
define CHECK_SCAN_JUDGE
( $(call CHECK_RUN,$(1),SCAN,+flops=$(2)); \
	grep '^scan: chain' $(1)/run.log | awk '$$4 == "length" { print $$5 }' | sort -n | uniq -c \
		| awk '{ printf "scan: %d chain%s of %d flops\n", $$1, $$1 == 1 ? "" : "s", $$2 }'; \
	grep '^SCAN \|^scan: .*FAIL' $(1)/run.log; \
	grep -q '^SCAN PASS' $(1)/run.log )
endef

.PHONY: check-scan-shift check-scan-shift-tile check-scan-shift-block
check-scan-shift: check-scan-shift-tile check-scan-shift-block

check-scan-shift-tile: $(CHECK_SCAN_TILE)/sim
	@echo "checks: scan shift of ring_tile ($(CHECK_TILE_STAGE))"
	@$(call CHECK_SCAN_JUDGE,$(CHECK_SCAN_TILE),$(call check_scan_flops,$(CHECK_TILE_NETLIST)))

check-scan-shift-block: $(CHECK_SCAN_BLOCK)/sim
	@echo "checks: scan shift of monkfish_ring ($(CHECK_TOP_STAGE), tiles $(CHECK_TILE_STAGE))"
	@$(call CHECK_SCAN_JUDGE,$(CHECK_SCAN_BLOCK),$$(( $(call check_scan_flops,$(CHECK_TOP_NETLIST)) \
		+ 8 * $(call check_scan_flops,$(CHECK_TILE_NETLIST)) )))

# The bad tile skips the first flop of chain 0: its scan input goes straight to the second flop.
CHECK_SCAN_BAD = $(CHECK_DIR)/scan_bad
CHECK_BAD_INPUTS = $(CHECK_DIR)/bad_inputs

$(CHECK_BAD_INPUTS)/ring_tile.v: $(CHECK_TILE_NETLIST)
	@mkdir -p $(@D)
	@first=$$(grep -B4 '^ *\.SI(scan_in\[0\]));' $< | sed -n 's/^ *\.QN(\(.*\)),$$/\1/p'); \
	test -n "$$first" || { echo "checks: no flop takes scan_in[0]"; exit 1; }; \
	awk -v net="$$first" '{ \
		if (match($$0, /^ *\.SI\(/) && substr($$0, RLENGTH + 1) == net "));") { \
			print "    .SI(scan_in[0]));"; moved++; next } \
		print } \
		END { exit moved != 1 }' $< > $@.part \
		|| { echo "checks: the flop after $$first was not found once"; exit 1; }; \
	mv $@.part $@

$(CHECK_SCAN_BAD)/sim: scripts/scan_shift_tb.sv $(CHECK_BAD_INPUTS)/ring_tile.v $(CHECK_CELLS)/models.f
	$(call CHECK_BUILD,$(@D),scan_shift_tb,scripts/scan_shift_tb.sv $(CHECK_BAD_INPUTS)/ring_tile.v,)

.PHONY: check-scan-shift-bad
check-scan-shift-bad: $(CHECK_SCAN_BAD)/sim
	@if $(call CHECK_SCAN_JUDGE,$(CHECK_SCAN_BAD),$(call check_scan_flops,$(CHECK_TILE_NETLIST))) \
		> $(CHECK_SCAN_BAD)/judge.log 2>&1; then \
		cat $(CHECK_SCAN_BAD)/judge.log; echo "checks: the scan shift check passed a tile with a flop left out"; exit 1; fi
	@cat $(CHECK_SCAN_BAD)/judge.log
	@echo "checks: the scan shift check refused the tile with a flop left out, as it must"

# MEMORY BIST THROUGH THE TAP
# The testbench starts March C- with MBIST_CTRL and polls MBIST_STATUS, with tck at 20 ns and ring_clk at
# 0.943 ns. It fails on a failing macro and above 20,000 ring cycles.
CHECK_MBIST = $(CHECK_DIR)/mbist

$(CHECK_MBIST)/sim: scripts/mbist_tb.sv $(CHECK_BLOCK_FILES) $(CHECK_CELLS)/models.f
	$(call CHECK_BUILD,$(@D),mbist_tb,scripts/mbist_tb.sv $(CHECK_BLOCK_FILES),)

# $(1) folder
define CHECK_MBIST_JUDGE
( $(call CHECK_RUN,$(1),MBIST); \
	grep '^mbist:\|^FIGURE\|^MBIST' $(1)/run.log; \
	grep -q '^MBIST PASS' $(1)/run.log )
endef

.PHONY: check-mbist-netlist
check-mbist-netlist: $(CHECK_MBIST)/sim
	@echo "checks: memory BIST through the TAP on monkfish_ring ($(CHECK_TOP_STAGE))"
	@$(call CHECK_MBIST_JUDGE,$(CHECK_MBIST))

# The bad block has macro 5 (bank 2, bits 255:128) replaced by a copy of the model whose bit 77 is
# stuck at 1. Exactly that macro must fail, first at address 0, whose read of the zero background
# follows the first write pass.
CHECK_MBIST_BAD = $(CHECK_DIR)/mbist_bad

$(CHECK_BAD_INPUTS)/monkfish_ring_stuck.v: $(CHECK_TOP_NETLIST) $(CHECK_SRAM_MODEL)
	@mkdir -p $(@D)
	@sed -e "s/^module fakeram_256x128 /module fakeram_256x128_stuck /" \
		-e "s/memory\[addr_in\] <= wd_in;/memory[addr_in] <= wd_in | (128'd1 << 77);/" \
		$(CHECK_SRAM_MODEL) > $(@D)/fakeram_256x128_stuck.sv
	@grep -q "128'd1 << 77" $(@D)/fakeram_256x128_stuck.sv && grep -q "^module fakeram_256x128_stuck " \
		$(@D)/fakeram_256x128_stuck.sv || { echo "checks: the stuck bit did not go into the SRAM model"; exit 1; }
	@sed 's/^ fakeram_256x128 \(\\u_bank2\.u_sram_hi\.u_macro \)/ fakeram_256x128_stuck \1/' $< > $@.part
	@test "$$(grep -c '^ fakeram_256x128_stuck ' $@.part)" = 1 || { echo "checks: macro 5 was not found once"; exit 1; }
	@mv $@.part $@

$(CHECK_MBIST_BAD)/sim: scripts/mbist_tb.sv $(CHECK_BAD_INPUTS)/monkfish_ring_stuck.v $(CHECK_CELLS)/models.f
	$(call CHECK_BUILD,$(@D),mbist_tb,scripts/mbist_tb.sv $(CHECK_BAD_INPUTS)/monkfish_ring_stuck.v \
		$(CHECK_BAD_INPUTS)/fakeram_256x128_stuck.sv $(CHECK_TILE_NETLIST) $(CHECK_SRAM_MODEL),)

.PHONY: check-mbist-netlist-bad
check-mbist-netlist-bad: $(CHECK_MBIST_BAD)/sim
	@if $(call CHECK_MBIST_JUDGE,$(CHECK_MBIST_BAD)) > $(CHECK_MBIST_BAD)/judge.log 2>&1; then \
		cat $(CHECK_MBIST_BAD)/judge.log; echo "checks: MBIST passed a block with a stuck SRAM bit"; exit 1; fi
	@cat $(CHECK_MBIST_BAD)/judge.log
	@test "$$(grep -c '^mbist: macro [0-9] FAIL' $(CHECK_MBIST_BAD)/run.log)" = 1 \
		&& grep -q '^mbist: macro 5 FAIL, first failing address 0$$' $(CHECK_MBIST_BAD)/run.log \
		|| { echo "checks: MBIST did not name macro 5 alone, failing at address 0"; exit 1; }
	@echo "checks: MBIST reported macro 5 failing at address 0 and no other macro, as it must"

# RESET FROM X
# The simulator runs the block from X in four states: the three resets, then a record, a bus read and
# a TAP walk. No control output may be unknown from the end of the reset's minimum length on.
CHECK_RESET_X = $(CHECK_DIR)/reset_x

# $(1) folder, $(2) block netlist
define CHECK_RESET_X_JUDGE
( rm -rf $(1)/work && mkdir -p $(1)/work && \
	printf '%s\n' $(abspath scripts/reset_x_tb.sv $(2) $(CHECK_TILE_NETLIST) $(CHECK_SRAM_MODEL)) > $(1)/files.f && \
	cat $(CHECK_CELLS)/models.f >> $(1)/files.f && \
	cd $(1)/work && timeout $(CHECK_TIMEOUT_S) $(TOOLS_SIM) -f ../files.f --top reset_x_tb \
		--seed $(CHECK_SEED) > ../run.log 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then echo "checks: $(1) timed out after $(CHECK_TIMEOUT_S) s"; exit 1; fi; \
	grep -q '^RESETX \(PASS\|FAIL\)' ../run.log || { tail ../run.log; echo "checks: $(1) gave no verdict"; exit 1; }; \
	grep '^resetx:\|^RESETX' ../run.log; \
	[ $$status -eq 0 ] || { echo "checks: $(1) exited with $$status"; exit 1; }; \
	grep -q '^RESETX PASS' ../run.log )
endef

.PHONY: check-reset-x
check-reset-x: $(CHECK_BLOCK_FILES) $(CHECK_CELLS)/models.f scripts/reset_x_tb.sv
	@echo "checks: four-state reset of monkfish_ring ($(CHECK_TOP_STAGE))"
	@$(call CHECK_RESET_X_JUDGE,$(CHECK_RESET_X),$(CHECK_TOP_NETLIST))

# The bad block has the input of the cell that drives ahb_hresp left open.
CHECK_RESET_X_BAD = $(CHECK_DIR)/reset_x_bad

$(CHECK_BAD_INPUTS)/monkfish_ring_open.v: $(CHECK_TOP_NETLIST)
	@mkdir -p $(@D)
	@awk '{ line[NR] = $$0 } /\.Y\(ahb_hresp\)/ { driver = NR; drivers++ } \
		END { \
			for (first = driver; first > 0 && line[first] !~ /^ [A-Za-z\\]/; first--) ; \
			for (row = first; row <= driver && !opened; row++) opened = sub(/\.A\([^)]*\)/, ".A(check_open)", line[row]); \
			for (row = 1; row <= NR; row++) print line[row]; \
			exit drivers != 1 || !opened }' $< > $@.part \
		|| { echo "checks: the driver of ahb_hresp was not found once"; exit 1; }
	@mv $@.part $@

.PHONY: check-reset-x-bad
check-reset-x-bad: $(CHECK_BAD_INPUTS)/monkfish_ring_open.v $(CHECK_TILE_NETLIST) $(CHECK_CELLS)/models.f scripts/reset_x_tb.sv
	@mkdir -p $(CHECK_RESET_X_BAD)
	@if $(call CHECK_RESET_X_JUDGE,$(CHECK_RESET_X_BAD),$(CHECK_BAD_INPUTS)/monkfish_ring_open.v) \
		> $(CHECK_RESET_X_BAD)/judge.log 2>&1; then \
		cat $(CHECK_RESET_X_BAD)/judge.log; echo "checks: the reset check passed an open input on ahb_hresp"; exit 1; fi
	@cat $(CHECK_RESET_X_BAD)/judge.log
	@grep -q '^resetx: ahb_hresp is' $(CHECK_RESET_X_BAD)/run.log \
		|| { echo "checks: the reset check failed without naming ahb_hresp"; exit 1; }
	@echo "checks: the reset check refused the block with ahb_hresp unknown, as it must"

# THROUGHPUT BY SLOT DEPTH
# The bench cannot set parameters, so the RTL is copied with the tile's default SLOT_DEPTH changed, and
# the bench's workload run is built on the copy. Its throughput_pct must reach 99 at every depth, and
# the run must pass.
CHECK_DEPTHS ?= 4 7
CHECK_THROUGHPUT = $(CHECK_DIR)/throughput
CHECK_THROUGHPUT_MIN = 99

# $(1) folder, $(2) depth, $(3) a change of the copy after the depth
define CHECK_THROUGHPUT_JUDGE
( rm -rf $(1) && mkdir -p $(1) && cp -r rtl $(1)/rtl && \
	sed -i -e 's/^\( *parameter int SLOT_DEPTH = \)[0-9]\+/\1$(2)/' $(1)/rtl/tile/ring_tile.sv && \
	grep -q '^ *parameter int SLOT_DEPTH = $(2)$$' $(1)/rtl/tile/ring_tile.sv \
		|| { echo "checks: SLOT_DEPTH of the copy is not $(2)"; exit 1; }; \
	$(3) \
	$(CHECK_VERILATOR) --top-module $(TB_TOP) --Mdir $(1)/obj -o bench $(TB_FILES) \
		$(patsubst rtl/%,$(1)/rtl/%,$(TB_RTL_FILES)) $(TB_CELL_MODELS) > $(1)/build.log 2>&1 \
		|| { grep -m 20 '%Error' $(1)/build.log; echo "checks: the bench did not build at depth $(2)"; exit 1; }; \
	timeout $(CHECK_TIMEOUT_S) $(1)/obj/bench +test=workload +period_ns=$(TB_PERIOD_NS) > $(1)/run.log 2>&1; \
	status=$$?; [ $$status -ne 124 ] || { echo "checks: the workload run timed out at depth $(2)"; exit 1; }; \
	figure=$$(sed -n 's/^FIGURE throughput_pct \([0-9.]*\)$$/\1/p' $(1)/run.log | tail -1); \
	verdict=$$(grep '^BENCH' $(1)/run.log | tail -1); \
	echo "throughput: SLOT_DEPTH $(2), throughput_pct $${figure:-missing}, $${verdict:-no verdict}, exit $$status"; \
	[ -n "$$figure" ] || { echo "checks: no throughput_pct at depth $(2)"; exit 1; }; \
	awk -v figure=$$figure 'BEGIN { exit !(figure >= $(CHECK_THROUGHPUT_MIN)) }' \
		|| { echo "checks: throughput $$figure% at depth $(2) is below $(CHECK_THROUGHPUT_MIN)%"; exit 1; }; \
	[ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] || { echo "checks: the workload run failed at depth $(2)"; exit 1; } )
endef

.PHONY: check-throughput $(addprefix check-throughput-depth,$(CHECK_DEPTHS))
check-throughput: $(addprefix check-throughput-depth,$(CHECK_DEPTHS))

$(addprefix check-throughput-depth,$(CHECK_DEPTHS)): check-throughput-depth%:
	@$(call CHECK_THROUGHPUT_JUDGE,$(CHECK_THROUGHPUT)/depth$*,$*,)

# The bad copy makes the injection queue drop tready for a cycle after every transfer.
CHECK_THROUGHPUT_BAD = $(CHECK_THROUGHPUT)/bad
CHECK_HALF_RATE = sed -i -e 's/ready_q <= not_full | ~push;/ready_q <= not_full \& ~push;/' \
	-e 's/ready_q <= two_free | (not_full & ~push);/ready_q <= not_full \& ~push;/' \
	$(CHECK_THROUGHPUT_BAD)/rtl/tile/ring_injection_queue.sv; \
	test "$$(grep -c 'ready_q <= not_full & ~push;' $(CHECK_THROUGHPUT_BAD)/rtl/tile/ring_injection_queue.sv)" = 2 \
		|| { echo "checks: the injection queue of the bad copy was not changed"; exit 1; };

.PHONY: check-throughput-bad
check-throughput-bad:
	@mkdir -p $(CHECK_DIR)
	@if $(call CHECK_THROUGHPUT_JUDGE,$(CHECK_THROUGHPUT_BAD),7,$(CHECK_HALF_RATE)) \
		> $(CHECK_DIR)/throughput_bad.log 2>&1; then \
		cat $(CHECK_DIR)/throughput_bad.log; echo "checks: the throughput check passed a half-rate ingress"; exit 1; fi
	@cat $(CHECK_DIR)/throughput_bad.log
	@echo "checks: the throughput check refused the half-rate ingress, as it must"

# ALL CHECKS
.PHONY: checks checks-bad
checks: check-scan-shift check-mbist-netlist check-reset-x check-throughput
checks-bad: check-scan-shift-bad check-mbist-netlist-bad check-reset-x-bad check-throughput-bad
