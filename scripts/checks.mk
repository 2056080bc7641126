ifndef TOP_DIR
include flow/top.mk
endif
ifndef TB_FILES
include tb/tb.mk
endif

# LEVEL
# The standard block's checks and the tile's own write to CHECK_TILE_DIR. A make of the derivative's
# level (TOP_LEVEL=monkfish_ring_wide) writes the block's checks to a folder of its own below it, and
# reads the tile's results from the standard's folders, since both blocks hold the same tile.
CHECK_TILE_DIR = $(FLOW_BUILD)/checks
CHECK_DIR = $(CHECK_TILE_DIR)$(if $(filter-out monkfish_ring,$(TOP_LEVEL)),/$(TOP_LEVEL))
CHECK_LEVEL_DEFINES = $(if $(filter monkfish_ring_wide,$(TOP_LEVEL)),-DMONKFISH_RING_WIDE)
CHECK_JOBS ?= 3
CHECK_SEED ?= 1
CHECK_TIMEOUT_S ?= 900
CHECK_TILE_STAGE ?= place
CHECK_TOP_STAGE ?= place
CHECK_TOP_LEVEL_DIR ?= $(TOP_DIR)
CHECK_IDCODE ?= 24d52001
CHECK_SRAM_MODEL = rtl/lib/sim/$(TOP_SRAM).sv
CHECK_TILE_NETLIST = $(CHECK_DIR)/netlist/ring_tile.v
CHECK_TOP_NETLIST = $(CHECK_DIR)/netlist/$(TOP_LEVEL).v

# The netlist writer and the simulator take their thread counts from the tools' include.
check-reset-x check-reset-x-bad $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST) \
	check-scan-shift-tile check-scan-shift-block check-scan-shift-bad check-scan-shift-block-bad \
	check-mbist-netlist check-mbist-netlist-bad \
	check-throughput-depth4 check-throughput-depth5 check-throughput-depth6 check-throughput-depth7 \
	check-throughput-bad: TOOLS_THREADS = $(CHECK_JOBS)

# CELL MODELS
# The kit's combinational models are used as they are. Its LVT and SLVT cells have no models of their own,
# so the RVT ones are copied under their names, and the UDP tables that several files repeat are dropped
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
		sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(@D)/$$name > $(@D)/$$(echo $$name | sed 's/_RVT_/_SLVT_/'); \
	done
	@printf '%s\n' $(abspath $(@D))/*.v $(abspath scripts/sim_cells.v) > $@

# NETLISTS
# Each is written from the level's database by the flow's own netlist script, without taps and fill.
# The checks never build a layout. The netlist is written again on every call and replaces the old one
# only when it differs, so that the simulations are rebuilt only for a changed netlist.
CHECK_TILE_DB = $(FLOW_TILE_DIR)/$(CHECK_TILE_STAGE).odb
CHECK_TOP_DB = $(CHECK_TOP_LEVEL_DIR)/$(CHECK_TOP_STAGE).odb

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

$(CHECK_TILE_NETLIST): check-force
	$(call CHECK_NETLIST,$(CHECK_TILE_DB),$(FLOW_TILE_ENV),$(CHECK_TILE_STAGE),$@)

$(CHECK_TOP_NETLIST): check-force
	$(call CHECK_NETLIST,$(CHECK_TOP_DB),$(TOP_ENV) FLOW_LEVEL_DIR=$(CHECK_TOP_LEVEL_DIR),$(CHECK_TOP_STAGE),$@)

CHECK_BLOCK_FILES = $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) $(CHECK_SRAM_MODEL)

# Scan flops in a netlist, one instance a line. Spare flops are on no chain and are left out.
check_scan_flops = $$(grep -E '^ +SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+ ' $(abspath $(1)) | grep -cv ' spare_')

# SIMULATION
# The simulator compiles a testbench with its netlists and runs it in one step, in four states, so that
# every flop and memory of the netlist starts unknown. The folder's files.f lists the sources, the cell
# models and the defines. A run is stopped after CHECK_TIMEOUT_S and must print its verdict line.

# $(1) folder, $(2) sources, $(3) defines
define CHECK_FILES
	@rm -rf $(1)
	@mkdir -p $(1)
	@printf '%s\n' $(3) $(abspath $(2)) > $(1)/files.f.part
	@cat $(CHECK_CELLS)/models.f >> $(1)/files.f.part
	@mv $(1)/files.f.part $(1)/files.f
endef

# $(1) folder, $(2) verdict word, $(3) plusargs, $(4) top; the run's log is $(1)/run.log. One shell
# command, like the judges below.
define CHECK_RUN
( cd $(1) && timeout $(CHECK_TIMEOUT_S) $(TOOLS_SIM_NETLIST) -f files.f --top $(4) --seed $(CHECK_SEED) $(3) \
	> run.log 2>&1 ); status=$$?; \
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

$(CHECK_SCAN_TILE)/files.f: scripts/scan_shift_tb.sv $(CHECK_TILE_NETLIST) $(CHECK_CELLS)/models.f
	$(call CHECK_FILES,$(@D),scripts/scan_shift_tb.sv $(CHECK_TILE_NETLIST),)

$(CHECK_SCAN_BLOCK)/files.f: scripts/scan_shift_tb.sv $(CHECK_BLOCK_FILES) $(CHECK_CELLS)/models.f
	$(call CHECK_FILES,$(@D),scripts/scan_shift_tb.sv $(CHECK_BLOCK_FILES),-DSCAN_BLOCK $(CHECK_LEVEL_DEFINES))

# $(1) folder, $(2) scan flops expected
define CHECK_SCAN_JUDGE
( $(call CHECK_RUN,$(1),SCAN,+flops=$(2),scan_shift_tb); \
	grep '^scan: chain' $(1)/run.log | awk '$$4 == "length" { print $$5 }' | sort -n | uniq -c \
		| awk '{ printf "scan: %d chain%s of %d flops\n", $$1, $$1 == 1 ? "" : "s", $$2 }'; \
	grep '^SCAN \|^scan: .*FAIL' $(1)/run.log; \
	grep -q '^SCAN PASS' $(1)/run.log )
endef

.PHONY: check-scan-shift check-scan-shift-tile check-scan-shift-block
check-scan-shift: check-scan-shift-tile check-scan-shift-block

check-scan-shift-tile: $(CHECK_SCAN_TILE)/files.f
	@echo "checks: scan shift of ring_tile ($(CHECK_TILE_STAGE))"
	@$(call CHECK_SCAN_JUDGE,$(CHECK_SCAN_TILE),$(call check_scan_flops,$(CHECK_TILE_NETLIST)))

check-scan-shift-block: $(CHECK_SCAN_BLOCK)/files.f
	@echo "checks: scan shift of $(TOP_LEVEL) ($(CHECK_TOP_STAGE), tiles $(CHECK_TILE_STAGE))"
	@$(call CHECK_SCAN_JUDGE,$(CHECK_SCAN_BLOCK),$(CHECK_SCAN_BLOCK_FLOPS))

CHECK_SCAN_BLOCK_FLOPS = $$(( $(call check_scan_flops,$(CHECK_TOP_NETLIST)) + 8 * $(call check_scan_flops,$(CHECK_TILE_NETLIST)) ))

# The bad tile leaves one scan flop out of its chain: the flop after it takes the skipped one's scan input.
CHECK_SCAN_BAD = $(CHECK_DIR)/scan_bad
CHECK_BAD_INPUTS = $(CHECK_DIR)/bad_inputs

$(CHECK_BAD_INPUTS)/ring_tile.v: $(CHECK_TILE_NETLIST) tests/cases/bad_scan_shift/skip_flop.tcl
	@mkdir -p $(@D)
	@tclsh tests/cases/bad_scan_shift/skip_flop.tcl $< $@.part || { rm -f $@.part; exit 1; }
	@mv $@.part $@

$(CHECK_SCAN_BAD)/files.f: scripts/scan_shift_tb.sv $(CHECK_BAD_INPUTS)/ring_tile.v $(CHECK_CELLS)/models.f
	$(call CHECK_FILES,$(@D),scripts/scan_shift_tb.sv $(CHECK_BAD_INPUTS)/ring_tile.v,)

.PHONY: check-scan-shift-bad
check-scan-shift-bad: $(CHECK_SCAN_BAD)/files.f
	@if $(call CHECK_SCAN_JUDGE,$(CHECK_SCAN_BAD),$(call check_scan_flops,$(CHECK_TILE_NETLIST))) \
		> $(CHECK_SCAN_BAD)/judge.log 2>&1; then \
		cat $(CHECK_SCAN_BAD)/judge.log; echo "checks: the scan shift check passed a tile with a flop left out"; exit 1; fi
	@cat $(CHECK_SCAN_BAD)/judge.log
	@echo "checks: the scan shift check refused the tile with a flop left out, as it must"

# The bad block leaves one of its own scan flops out of its chain in the same way, with the tiles intact.
CHECK_SCAN_BLOCK_BAD = $(CHECK_DIR)/scan_block_bad
CHECK_SCAN_SKIPPED = $(CHECK_BAD_INPUTS)/$(TOP_LEVEL)_skip_flop.v

$(CHECK_SCAN_SKIPPED): $(CHECK_TOP_NETLIST) tests/cases/bad_scan_shift/skip_flop.tcl
	@mkdir -p $(@D)
	@tclsh tests/cases/bad_scan_shift/skip_flop.tcl $< $@.part || { rm -f $@.part; exit 1; }
	@mv $@.part $@

$(CHECK_SCAN_BLOCK_BAD)/files.f: scripts/scan_shift_tb.sv $(CHECK_SCAN_SKIPPED) $(CHECK_TILE_NETLIST) $(CHECK_CELLS)/models.f
	$(call CHECK_FILES,$(@D),scripts/scan_shift_tb.sv $(CHECK_SCAN_SKIPPED) $(CHECK_TILE_NETLIST) $(CHECK_SRAM_MODEL),\
		-DSCAN_BLOCK $(CHECK_LEVEL_DEFINES))

.PHONY: check-scan-shift-block-bad
check-scan-shift-block-bad: $(CHECK_SCAN_BLOCK_BAD)/files.f
	@if $(call CHECK_SCAN_JUDGE,$(CHECK_SCAN_BLOCK_BAD),$(CHECK_SCAN_BLOCK_FLOPS)) > $(CHECK_SCAN_BLOCK_BAD)/judge.log 2>&1; then \
		cat $(CHECK_SCAN_BLOCK_BAD)/judge.log; echo "checks: the scan shift check passed $(TOP_LEVEL) with a flop left out"; exit 1; fi
	@cat $(CHECK_SCAN_BLOCK_BAD)/judge.log
	@echo "checks: the scan shift check refused $(TOP_LEVEL) with a flop left out, as it must"

# MEMORY BIST THROUGH THE TAP
# The testbench starts March C- with MBIST_CTRL and polls MBIST_STATUS, with tck at 20 ns and ring_clk at
# 0.943 ns. It first reads IDCODE after Test-Logic-Reset, which must be CHECK_IDCODE (0x14D5_2001 in
# 1.0 and 1.1, 0x24D5_2001 from 1.2 on). It fails on a wrong IDCODE, a failing macro and above 20,000
# ring cycles. Each session writes a results file
# with the TAP scans in order, the ring cycles and each macro's pass flag and first failing address. A
# file without a line for every macro and the run's own verdict fails the judge, so that no stale or
# cut-off file is handed off.
#
# CHECK_MBIST_BLOCK = monkfish_ring_wide runs the check on the derivative instead, in folders of its own:
# four fakeram7_256x256 macros, a 38-bit MBIST_STATUS and IDCODE 0x14D5_7001. In a make of the
# standard's level its netlist is the synthesized one, and CHECK_WIDE_NETLIST names another. A make of
# the derivative's level takes its netlist of CHECK_TOP_STAGE.
CHECK_MBIST_BLOCK ?= $(TOP_LEVEL)

ifeq ($(CHECK_MBIST_BLOCK),monkfish_ring_wide)
CHECK_WIDE_SYNTH_NETLIST = $(FLOW_BUILD)/monkfish_ring_wide/synth/monkfish_ring_wide.v
CHECK_WIDE_NETLIST ?= $(if $(filter monkfish_ring_wide,$(TOP_LEVEL)),$(CHECK_TOP_NETLIST),$(CHECK_WIDE_SYNTH_NETLIST))
CHECK_MBIST_NETLIST = $(CHECK_WIDE_NETLIST)
CHECK_MBIST_TAG = _wide
CHECK_MBIST_DEFINES = -DMONKFISH_RING_WIDE
CHECK_MBIST_SRAM = fakeram7_256x256
CHECK_MBIST_SRAM_BITS = 256
CHECK_MBIST_MACROS = 4
CHECK_MBIST_IDCODE = 14d57001
CHECK_MBIST_IDCODE_OTHER = 24d52001
CHECK_MBIST_IDCODE_OTHER_NAME = the standard block's IDCODE
else ifeq ($(CHECK_MBIST_BLOCK),monkfish_ring)
ifneq ($(TOP_LEVEL),monkfish_ring)
$(error CHECK_MBIST_BLOCK = monkfish_ring needs a make of the standard's level, not of $(TOP_LEVEL))
endif
CHECK_MBIST_NETLIST = $(CHECK_TOP_NETLIST)
CHECK_MBIST_TAG =
CHECK_MBIST_DEFINES =
CHECK_MBIST_SRAM = fakeram_256x128
CHECK_MBIST_SRAM_BITS = 128
CHECK_MBIST_MACROS = 8
CHECK_MBIST_IDCODE = $(CHECK_IDCODE)
CHECK_MBIST_IDCODE_OTHER = $(if $(filter 14d52001,$(CHECK_IDCODE)),24d52001,14d52001)
CHECK_MBIST_IDCODE_OTHER_NAME = the other release's IDCODE
else
$(error CHECK_MBIST_BLOCK must be monkfish_ring or monkfish_ring_wide, not $(CHECK_MBIST_BLOCK))
endif

CHECK_MBIST_SRAM_MODEL = rtl/lib/sim/$(CHECK_MBIST_SRAM).sv
CHECK_MBIST_FILES = $(CHECK_MBIST_NETLIST) $(CHECK_TILE_NETLIST) $(CHECK_MBIST_SRAM_MODEL)
CHECK_MBIST = $(CHECK_DIR)/mbist$(CHECK_MBIST_TAG)
CHECK_MBIST_RESULTS = $(CHECK_MBIST)/mbist_results.txt

$(CHECK_MBIST)/files.f: scripts/mbist_tb.sv $(CHECK_MBIST_FILES) $(CHECK_CELLS)/models.f
	$(call CHECK_FILES,$(@D),scripts/mbist_tb.sv $(CHECK_MBIST_FILES),$(CHECK_MBIST_DEFINES))

# $(1) folder, $(2) results file, $(3) the IDCODE that the netlist must read
define CHECK_MBIST_JUDGE
( rm -f $(2); \
	$(call CHECK_RUN,$(1),MBIST,+results=$(abspath $(2)) +idcode=$(3),mbist_tb); \
	grep '^mbist:\|^FIGURE\|^MBIST' $(1)/run.log; \
	test -f $(2) || { echo "checks: no results file $(2)"; exit 1; }; \
	test "$$(grep -c '^macro [0-7] \(pass\|FAIL\) first_failing_address ' $(2))" = $(CHECK_MBIST_MACROS) \
		&& test "$$(sed -n 's/^verdict //p' $(2))" = "$$(grep '^MBIST \(PASS\|FAIL\)' $(1)/run.log)" \
		|| { echo "checks: the results file $(2) does not hold the $(CHECK_MBIST_MACROS) macros and the run's verdict"; exit 1; }; \
	echo "checks: results in $(2)"; \
	grep -q '^MBIST PASS' $(1)/run.log )
endef

.PHONY: check-mbist-netlist
check-mbist-netlist: $(CHECK_MBIST)/files.f
	@echo "checks: memory BIST through the TAP on $(CHECK_MBIST_BLOCK) ($(if $(filter $(TOP_LEVEL),$(CHECK_MBIST_BLOCK)),$(CHECK_TOP_STAGE),$(CHECK_MBIST_NETLIST)))"
	@$(call CHECK_MBIST_JUDGE,$(CHECK_MBIST),$(CHECK_MBIST_RESULTS),$(CHECK_MBIST_IDCODE))

# The bad block has one macro replaced by a copy of the model with one bit stuck at 1: in the standard
# block macro 5 (bank 2, bits 255:128) with bit 77, in the derivative macro 2 (bank 2) with bit 205.
# Exactly that macro must fail, first at address 0, whose read of the zero background follows the first
# write pass.
ifeq ($(CHECK_MBIST_BLOCK),monkfish_ring_wide)
CHECK_MBIST_BAD_MACRO = 2
CHECK_MBIST_BAD_INSTANCE = u_bank2\.u_sram\.u_macro
CHECK_MBIST_BAD_BIT = 205
else
CHECK_MBIST_BAD_MACRO = 5
CHECK_MBIST_BAD_INSTANCE = u_bank2\.u_sram_hi\.u_macro
CHECK_MBIST_BAD_BIT = 77
endif

CHECK_MBIST_BAD = $(CHECK_DIR)/mbist$(CHECK_MBIST_TAG)_bad
CHECK_MBIST_FAULT_RESULTS = $(CHECK_MBIST_BAD)/mbist_results.txt
CHECK_MBIST_STUCK = $(CHECK_BAD_INPUTS)/$(CHECK_MBIST_BLOCK)_stuck.v
CHECK_MBIST_STUCK_SRAM = $(CHECK_BAD_INPUTS)/$(CHECK_MBIST_SRAM)_stuck.sv
CHECK_MBIST_STUCK_VALUE = $(CHECK_MBIST_SRAM_BITS)'d1 << $(CHECK_MBIST_BAD_BIT)

# The synthesized netlist indents its instances by two spaces, the netlists from a database by one.
$(CHECK_MBIST_STUCK): $(CHECK_MBIST_NETLIST) $(CHECK_MBIST_SRAM_MODEL)
	@mkdir -p $(@D)
	@sed -e "s/^module $(CHECK_MBIST_SRAM) /module $(CHECK_MBIST_SRAM)_stuck /" \
		-e "s/memory\[addr_in\] <= wd_in;/memory[addr_in] <= wd_in | ($(CHECK_MBIST_STUCK_VALUE));/" \
		$(CHECK_MBIST_SRAM_MODEL) > $(CHECK_MBIST_STUCK_SRAM)
	@grep -q "$(CHECK_MBIST_STUCK_VALUE)" $(CHECK_MBIST_STUCK_SRAM) && grep -q "^module $(CHECK_MBIST_SRAM)_stuck " \
		$(CHECK_MBIST_STUCK_SRAM) || { echo "checks: the stuck bit did not go into the SRAM model"; exit 1; }
	@sed 's/^\( \+\)$(CHECK_MBIST_SRAM) \(\\$(CHECK_MBIST_BAD_INSTANCE) \)/\1$(CHECK_MBIST_SRAM)_stuck \2/' $< > $@.part
	@test "$$(grep -c '^ \+$(CHECK_MBIST_SRAM)_stuck ' $@.part)" = 1 \
		|| { echo "checks: macro $(CHECK_MBIST_BAD_MACRO) was not found once"; exit 1; }
	@mv $@.part $@

$(CHECK_MBIST_BAD)/files.f: scripts/mbist_tb.sv $(CHECK_MBIST_STUCK) $(CHECK_CELLS)/models.f
	$(call CHECK_FILES,$(@D),scripts/mbist_tb.sv $(CHECK_MBIST_STUCK) $(CHECK_MBIST_STUCK_SRAM) \
		$(CHECK_TILE_NETLIST) $(CHECK_MBIST_SRAM_MODEL),$(CHECK_MBIST_DEFINES))

.PHONY: check-mbist-netlist-bad
check-mbist-netlist-bad: $(CHECK_MBIST_BAD)/files.f
	@if $(call CHECK_MBIST_JUDGE,$(CHECK_MBIST_BAD),$(CHECK_MBIST_FAULT_RESULTS),$(CHECK_MBIST_IDCODE)) > $(CHECK_MBIST_BAD)/judge.log 2>&1; then \
		cat $(CHECK_MBIST_BAD)/judge.log; echo "checks: MBIST passed a block with a stuck SRAM bit"; exit 1; fi
	@cat $(CHECK_MBIST_BAD)/judge.log
	@test "$$(grep -c '^mbist: macro [0-9] FAIL' $(CHECK_MBIST_BAD)/run.log)" = 1 \
		&& grep -q '^mbist: macro $(CHECK_MBIST_BAD_MACRO) FAIL, first failing address 0$$' $(CHECK_MBIST_BAD)/run.log \
		|| { echo "checks: MBIST did not name macro $(CHECK_MBIST_BAD_MACRO) alone, failing at address 0"; exit 1; }
	@test "$$(grep -c '^macro [0-7] pass first_failing_address none$$' $(CHECK_MBIST_FAULT_RESULTS))" = $$(( $(CHECK_MBIST_MACROS) - 1 )) \
		&& grep -q '^macro $(CHECK_MBIST_BAD_MACRO) FAIL first_failing_address 0$$' $(CHECK_MBIST_FAULT_RESULTS) \
		|| { echo "checks: the results file does not show macro $(CHECK_MBIST_BAD_MACRO) alone, failing at address 0"; exit 1; }
	@echo "checks: MBIST reported macro $(CHECK_MBIST_BAD_MACRO) failing at address 0 and no other macro, as it must"

# The same run on the same netlist, told to expect another IDCODE, must fail on it: the other release's
# in the standard block, and the standard block's in the derivative.
CHECK_MBIST_IDCODE_BAD = $(CHECK_DIR)/mbist$(CHECK_MBIST_TAG)_idcode_bad

$(CHECK_MBIST_IDCODE_BAD)/files.f: scripts/mbist_tb.sv $(CHECK_MBIST_FILES) $(CHECK_CELLS)/models.f
	$(call CHECK_FILES,$(@D),scripts/mbist_tb.sv $(CHECK_MBIST_FILES),$(CHECK_MBIST_DEFINES))

.PHONY: check-mbist-idcode-bad
check-mbist-idcode-bad: $(CHECK_MBIST_IDCODE_BAD)/files.f
	@if $(call CHECK_MBIST_JUDGE,$(CHECK_MBIST_IDCODE_BAD),$(CHECK_MBIST_IDCODE_BAD)/mbist_results.txt,$(CHECK_MBIST_IDCODE_OTHER)) \
		> $(CHECK_MBIST_IDCODE_BAD)/judge.log 2>&1; then \
		cat $(CHECK_MBIST_IDCODE_BAD)/judge.log; echo "checks: MBIST passed a netlist whose IDCODE is not 0x$(CHECK_MBIST_IDCODE_OTHER)"; exit 1; fi
	@grep '^mbist: IDCODE\|^MBIST' $(CHECK_MBIST_IDCODE_BAD)/run.log
	@grep -q '^MBIST FAIL IDCODE reads 0x$(CHECK_MBIST_IDCODE), expected 0x$(CHECK_MBIST_IDCODE_OTHER)$$' $(CHECK_MBIST_IDCODE_BAD)/run.log \
		|| { echo "checks: MBIST failed the wrong IDCODE for another reason"; exit 1; }
	@echo "checks: MBIST refused the netlist against $(CHECK_MBIST_IDCODE_OTHER_NAME), as it must"

# RESET FROM X
# The simulator runs the block from X in four states: the three resets, then a record, a bus read and
# a TAP walk. No control output may be unknown from the end of the reset's minimum length on.
CHECK_RESET_X = $(CHECK_DIR)/reset_x

# $(1) folder, $(2) block netlist
define CHECK_RESET_X_JUDGE
( rm -rf $(1)/work && mkdir -p $(1)/work && \
	printf '%s\n' $(CHECK_LEVEL_DEFINES) $(abspath scripts/reset_x_tb.sv $(2) $(CHECK_TILE_NETLIST) $(CHECK_SRAM_MODEL)) \
		> $(1)/files.f && \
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
	@echo "checks: four-state reset of $(TOP_LEVEL) ($(CHECK_TOP_STAGE))"
	@$(call CHECK_RESET_X_JUDGE,$(CHECK_RESET_X),$(CHECK_TOP_NETLIST))

# The bad block has the input of the cell that drives ahb_hresp left open.
CHECK_RESET_X_BAD = $(CHECK_DIR)/reset_x_bad

CHECK_RESET_X_OPEN = $(CHECK_BAD_INPUTS)/$(TOP_LEVEL)_open.v

$(CHECK_RESET_X_OPEN): $(CHECK_TOP_NETLIST)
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
check-reset-x-bad: $(CHECK_RESET_X_OPEN) $(CHECK_TILE_NETLIST) $(CHECK_CELLS)/models.f scripts/reset_x_tb.sv
	@mkdir -p $(CHECK_RESET_X_BAD)
	@if $(call CHECK_RESET_X_JUDGE,$(CHECK_RESET_X_BAD),$(CHECK_RESET_X_OPEN)) \
		> $(CHECK_RESET_X_BAD)/judge.log 2>&1; then \
		cat $(CHECK_RESET_X_BAD)/judge.log; echo "checks: the reset check passed an open input on ahb_hresp"; exit 1; fi
	@cat $(CHECK_RESET_X_BAD)/judge.log
	@grep -q '^resetx: ahb_hresp is' $(CHECK_RESET_X_BAD)/run.log \
		|| { echo "checks: the reset check failed without naming ahb_hresp"; exit 1; }
	@echo "checks: the reset check refused the block with ahb_hresp unknown, as it must"

# THROUGHPUT BY SLOT DEPTH
# The bench cannot set parameters, so the RTL is copied with the tile's default SLOT_DEPTH changed, and
# the bench's workload run is simulated on the copy. Its throughput_pct must reach 99 at every depth, and
# the run must pass.
CHECK_DEPTHS ?= 4 5 6 7
CHECK_THROUGHPUT = $(CHECK_DIR)/throughput
CHECK_THROUGHPUT_MIN = 99

# $(1) folder, $(2) depth, $(3) a change of the copy after the depth
define CHECK_THROUGHPUT_JUDGE
( rm -rf $(1) && mkdir -p $(1) && cp -r rtl $(1)/rtl && \
	sed -i -e 's/^\( *parameter int SLOT_DEPTH = \)[0-9]\+/\1$(2)/' $(1)/rtl/tile/ring_tile.sv && \
	grep -q '^ *parameter int SLOT_DEPTH = $(2)$$' $(1)/rtl/tile/ring_tile.sv \
		|| { echo "checks: SLOT_DEPTH of the copy is not $(2)"; exit 1; }; \
	$(3) \
	printf '%s\n' $(abspath $(TB_FILES)) $(abspath $(patsubst rtl/%,$(1)/rtl/%,$(TB_RTL_FILES))) > $(1)/files.f && \
	printf -- '-v %s\n' $(TB_CELL_MODELS) >> $(1)/files.f && \
	( cd $(1) && timeout $(CHECK_TIMEOUT_S) $(TOOLS_SIM) -f files.f --top $(TB_TOP) --seed $(CHECK_SEED) \
		+test=workload +period_ns=$(TB_PERIOD_NS) > run.log 2>&1 ); \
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
# FINAL DATABASES
# The share and drop checks read each level's routed database. Like the other checks, they never build
# a layout, and a missing database fails them.
CHECK_FINAL_TILE_DB ?= $(FLOW_TILE_DIR)/final.odb
CHECK_FINAL_TOP_DB ?= $(CHECK_TOP_LEVEL_DIR)/final.odb

check-cell-shares check-cell-shares-bad check-cell-shares-block check-cell-shares-block-bad check-ir-shift \
	check-ir-shift-bad check-ir-shift-block check-ir-shift-block-bad $(CHECK_BAD_INPUTS)/ring_tile_slvt.odb \
	$(CHECK_BAD_INPUTS)/$(TOP_LEVEL)_slvt.odb: \
	TOOLS_THREADS = $(CHECK_JOBS)

# CELL SHARES
# SLVT cells at most 32% of the cells, and hold buffers under 8% of the cell area, at each level, and
# Release 1.3's target of at most 3.0% hold buffers. At the block they count the spine's own cells,
# without the tiles and SRAMs.
CHECK_SHARES = $(CHECK_DIR)/shares

# $(1) level, $(2) database, $(3) settings, $(4) log name
define CHECK_SHARES_JUDGE
( mkdir -p $(CHECK_SHARES) && \
	SHARES_LEVEL=$(1) SHARES_DB=$(2) $(3) $(TOOLS_PNR) scripts/cell_shares.tcl > $(CHECK_SHARES)/$(4).log 2>&1; \
	status=$$?; grep '^shares:' $(CHECK_SHARES)/$(4).log || tail -5 $(CHECK_SHARES)/$(4).log; \
	[ $$status -eq 0 ] && [ "$$(grep -c '^shares: $(1) .* PASS$$' $(CHECK_SHARES)/$(4).log)" = 3 ] )
endef

.PHONY: check-cell-shares
check-cell-shares:
	@echo "checks: SLVT and hold buffer shares of the final databases"
	@$(call CHECK_SHARES_JUDGE,ring_tile,$(CHECK_FINAL_TILE_DB),,ring_tile); tile=$$?; \
	$(call CHECK_SHARES_JUDGE,$(TOP_LEVEL),$(CHECK_FINAL_TOP_DB),,$(TOP_LEVEL)); block=$$?; \
	[ $$tile -eq 0 ] && [ $$block -eq 0 ]

.PHONY: check-cell-shares-block
check-cell-shares-block:
	@echo "checks: SLVT and hold buffer shares of the final $(TOP_LEVEL) database"
	@$(call CHECK_SHARES_JUDGE,$(TOP_LEVEL),$(CHECK_FINAL_TOP_DB),,$(TOP_LEVEL))

# The bad tile has two in five of its regular-Vt cells swapped to their SLVT twins. The hold share is
# judged against a limit of 1% and a target of 0.5% instead.
CHECK_SLVT_LEF = $(FLOW_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(FLOW_LEF_TAG_SLVT)_1x_220121a.lef

$(CHECK_BAD_INPUTS)/ring_tile_slvt.odb: check-force
	@test -f $(CHECK_FINAL_TILE_DB) || { echo "checks: no database $(CHECK_FINAL_TILE_DB)"; exit 1; }
	@mkdir -p $(@D)
	@SHARES_DB=$(CHECK_FINAL_TILE_DB) SHARES_SLVT_LEF=$(CHECK_SLVT_LEF) SHARES_BAD_DB=$@ $(TOOLS_PNR) \
		scripts/cell_shares_bad.tcl > $@.log 2>&1 || { tail $@.log; echo "checks: no SLVT copy of the tile"; exit 1; }
	@grep '^shares:' $@.log

.PHONY: check-cell-shares-bad
check-cell-shares-bad: $(CHECK_BAD_INPUTS)/ring_tile_slvt.odb
	@if $(call CHECK_SHARES_JUDGE,ring_tile,$<,,ring_tile_slvt); then \
		echo "checks: the share check passed a tile with SLVT above its limit"; exit 1; fi
	@grep -q '^shares: ring_tile SLVT .* FAIL$$' $(CHECK_SHARES)/ring_tile_slvt.log \
		|| { echo "checks: the share check failed the SLVT tile for another reason"; exit 1; }
	@if $(call CHECK_SHARES_JUDGE,ring_tile,$(CHECK_FINAL_TILE_DB),SHARES_HOLD_MAX_PCT=1,ring_tile_hold); then \
		echo "checks: the share check passed hold buffers above a limit of 1%"; exit 1; fi
	@grep -q '^shares: ring_tile hold buffers .* FAIL$$' $(CHECK_SHARES)/ring_tile_hold.log \
		|| { echo "checks: the share check failed the hold limit of 1% for another reason"; exit 1; }
	@if $(call CHECK_SHARES_JUDGE,ring_tile,$(CHECK_FINAL_TILE_DB),SHARES_HOLD_TARGET_PCT=0.5,ring_tile_target); then \
		echo "checks: the share check passed hold buffers above a target of 0.5%"; exit 1; fi
	@grep -q '^shares: ring_tile hold target .* FAIL$$' $(CHECK_SHARES)/ring_tile_target.log \
		|| { echo "checks: the share check failed the hold target of 0.5% for another reason"; exit 1; }
	@echo "checks: the share check refused the SLVT tile and the tightened hold limit and target, as it must"

# The block's bad inputs are the same three on the block's own cells.
$(CHECK_BAD_INPUTS)/$(TOP_LEVEL)_slvt.odb: check-force
	@test -f $(CHECK_FINAL_TOP_DB) || { echo "checks: no database $(CHECK_FINAL_TOP_DB)"; exit 1; }
	@mkdir -p $(@D)
	@SHARES_DB=$(CHECK_FINAL_TOP_DB) SHARES_SLVT_LEF=$(CHECK_SLVT_LEF) SHARES_BAD_DB=$@ $(TOOLS_PNR) \
		scripts/cell_shares_bad.tcl > $@.log 2>&1 || { tail $@.log; echo "checks: no SLVT copy of $(TOP_LEVEL)"; exit 1; }
	@grep '^shares:' $@.log

.PHONY: check-cell-shares-block-bad
check-cell-shares-block-bad: $(CHECK_BAD_INPUTS)/$(TOP_LEVEL)_slvt.odb
	@if $(call CHECK_SHARES_JUDGE,$(TOP_LEVEL),$<,,$(TOP_LEVEL)_slvt); then \
		echo "checks: the share check passed $(TOP_LEVEL) with SLVT above its limit"; exit 1; fi
	@grep -q '^shares: $(TOP_LEVEL) SLVT .* FAIL$$' $(CHECK_SHARES)/$(TOP_LEVEL)_slvt.log \
		|| { echo "checks: the share check failed the SLVT copy of $(TOP_LEVEL) for another reason"; exit 1; }
	@if $(call CHECK_SHARES_JUDGE,$(TOP_LEVEL),$(CHECK_FINAL_TOP_DB),SHARES_HOLD_MAX_PCT=1,$(TOP_LEVEL)_hold); then \
		echo "checks: the share check passed hold buffers of $(TOP_LEVEL) above a limit of 1%"; exit 1; fi
	@grep -q '^shares: $(TOP_LEVEL) hold buffers .* FAIL$$' $(CHECK_SHARES)/$(TOP_LEVEL)_hold.log \
		|| { echo "checks: the share check failed the hold limit of 1% for another reason"; exit 1; }
	@if $(call CHECK_SHARES_JUDGE,$(TOP_LEVEL),$(CHECK_FINAL_TOP_DB),SHARES_HOLD_TARGET_PCT=0.5,$(TOP_LEVEL)_target); then \
		echo "checks: the share check passed hold buffers of $(TOP_LEVEL) above a target of 0.5%"; exit 1; fi
	@grep -q '^shares: $(TOP_LEVEL) hold target .* FAIL$$' $(CHECK_SHARES)/$(TOP_LEVEL)_target.log \
		|| { echo "checks: the share check failed the hold target of 0.5% for another reason"; exit 1; }
	@rm -f $<
	@echo "checks: the share check refused the SLVT copy of $(TOP_LEVEL) and the tightened hold limit and target, as it must"

# IR DROP IN SCAN SHIFT
# Static drop per rail with every register toggling in each shift cycle, at the corner of sign-off's
# power. The tile is fed over its M6 straps and the block at its bumps, where each tile instance draws
# the tile's own shift power. Each level is held to its share of the drop in its sign-off limits.
CHECK_IR = $(CHECK_DIR)/ir_shift
CHECK_IR_CORNER ?= TT
CHECK_IR_VIEW_SS = ss
CHECK_IR_VIEW_TT = tt
CHECK_IR_VIEW_FF = ff
CHECK_IR_TILE_LIBS = $(FLOW_LIBS_$(CHECK_IR_CORNER))
CHECK_IR_TOP_LIBS = $(FLOW_LIBS_$(CHECK_IR_CORNER)) $(TOP_SRAM_LIB) \
	$(FLOW_TILE_VIEWS)/ring_tile_$(CHECK_IR_VIEW_$(CHECK_IR_CORNER)).lib
CHECK_IR_SOURCES = signoff/$(TOP_LEVEL)_bumps.toml

CHECK_IR_TILE = IR_DB=$(CHECK_FINAL_TILE_DB) IR_SDC=$(FLOW_TILE_SDC)_shift.sdc \
	IR_LIMITS=signoff/ring_tile.limits.toml IR_LIBS="$(CHECK_IR_TILE_LIBS)"

# $(1) the tile's figures
CHECK_IR_TOP = IR_DB=$(CHECK_FINAL_TOP_DB) IR_SDC=$(TOP_SDC)_shift.sdc \
	IR_LIMITS=signoff/$(TOP_LEVEL).limits.toml IR_LIBS="$(CHECK_IR_TOP_LIBS)" IR_TILE=$(1)

# $(1) level, $(2) folder, $(3) settings
define CHECK_IR_JUDGE
( mkdir -p $(2) && IR_LEVEL=$(1) IR_OUT=$(2) IR_PLATFORM=$(FLOW_PLATFORM_DIR) $(3) $(TOOLS_PNR) scripts/ir_shift.tcl \
	> $(2)/$(1).log 2>&1; status=$$?; \
	grep '^ir_shift:' $(2)/$(1).log || tail -5 $(2)/$(1).log; \
	[ $$status -eq 0 ] && [ "$$(grep -c '^ir_shift: $(1) V[DS][DS] drop .* PASS$$' $(2)/$(1).log)" = 2 ] )
endef

.PHONY: check-ir-shift
check-ir-shift: | $(CHECK_IR_TILE_LIBS)
	@echo "checks: static drop in scan shift at $(CHECK_IR_CORNER)"
	@rm -f $(CHECK_IR)/$(CHECK_IR_CORNER)/ring_tile.figures
	@$(call CHECK_IR_JUDGE,ring_tile,$(CHECK_IR)/$(CHECK_IR_CORNER),$(CHECK_IR_TILE)); tile=$$?; \
	$(call CHECK_IR_JUDGE,$(TOP_LEVEL),$(CHECK_IR)/$(CHECK_IR_CORNER),\
		$(call CHECK_IR_TOP,$(CHECK_IR)/$(CHECK_IR_CORNER)/ring_tile.figures) IR_SOURCES=$(CHECK_IR_SOURCES)); block=$$?; \
	[ $$tile -eq 0 ] && [ $$block -eq 0 ]

# The block alone reads the figures of the tile's own run in the standard's folder. They are made there
# when they are missing or older than the tile's database. The tile's verdict is that of check-ir-shift.
CHECK_IR_TILE_FIGURES = $(CHECK_TILE_DIR)/ir_shift/$(CHECK_IR_CORNER)/ring_tile.figures

$(CHECK_IR_TILE_FIGURES): TOOLS_THREADS = $(CHECK_JOBS)
$(CHECK_IR_TILE_FIGURES): $(CHECK_FINAL_TILE_DB) | $(CHECK_IR_TILE_LIBS)
	@rm -f $@
	@$(call CHECK_IR_JUDGE,ring_tile,$(@D),$(CHECK_IR_TILE)) || true
	@test -f $@ || { echo "checks: the tile's drop run left no figures in $@"; exit 1; }

.PHONY: check-ir-shift-block
check-ir-shift-block: $(CHECK_IR_TILE_FIGURES) | $(CHECK_IR_TILE_LIBS)
	@echo "checks: static drop of $(TOP_LEVEL) in scan shift at $(CHECK_IR_CORNER), with the tile's figures of $<"
	@$(call CHECK_IR_JUDGE,$(TOP_LEVEL),$(CHECK_IR)/$(CHECK_IR_CORNER),$(call CHECK_IR_TOP,$<) IR_SOURCES=$(CHECK_IR_SOURCES))

# The bad tile is held to a twentieth of its limit, and the bad block is fed at the first feed point of
# each rail alone.
CHECK_IR_BAD = $(CHECK_IR)/bad

CHECK_IR_ONE_BUMP = $(CHECK_BAD_INPUTS)/$(TOP_LEVEL)_one_bump.toml

$(CHECK_IR_ONE_BUMP): $(CHECK_IR_SOURCES)
	@mkdir -p $(@D)
	@awk '/^sources\./ { print; keep = 1; next } /^ *\[/ { if (keep) print; keep = 0; next } { print }' $< > $@.part
	@test "$$(grep -c '^ *\["M9"' $@.part)" = 2 || { echo "checks: the sources were not cut to one point a rail"; exit 1; }
	@mv $@.part $@

.PHONY: check-ir-shift-bad
check-ir-shift-bad: $(CHECK_IR_ONE_BUMP) | $(CHECK_IR_TILE_LIBS)
	@rm -f $(CHECK_IR_BAD)/ring_tile.figures
	@if $(call CHECK_IR_JUDGE,ring_tile,$(CHECK_IR_BAD),$(CHECK_IR_TILE) IR_LIMIT_SCALE=0.05); then \
		echo "checks: the drop check passed the tile at a twentieth of its limit"; exit 1; fi
	@grep -q '^ir_shift: ring_tile V[DS][DS] drop .* FAIL$$' $(CHECK_IR_BAD)/ring_tile.log \
		|| { echo "checks: the drop check failed the tile for another reason"; exit 1; }
	@if $(call CHECK_IR_JUDGE,$(TOP_LEVEL),$(CHECK_IR_BAD),$(call CHECK_IR_TOP,$(CHECK_IR_BAD)/ring_tile.figures) \
		IR_SOURCES=$<); then \
		echo "checks: the drop check passed the block fed at one point a rail"; exit 1; fi
	@grep -q '^ir_shift: $(TOP_LEVEL) V[DS][DS] drop .* FAIL$$' $(CHECK_IR_BAD)/$(TOP_LEVEL).log \
		|| { echo "checks: the drop check failed the block for another reason"; exit 1; }
	@echo "checks: the drop check refused the tile's tightened limit and the block's single feed, as it must"

.PHONY: check-ir-shift-block-bad
check-ir-shift-block-bad: $(CHECK_IR_ONE_BUMP) $(CHECK_IR_TILE_FIGURES) | $(CHECK_IR_TILE_LIBS)
	@if $(call CHECK_IR_JUDGE,$(TOP_LEVEL),$(CHECK_IR_BAD),$(call CHECK_IR_TOP,$(CHECK_IR_TILE_FIGURES)) IR_SOURCES=$<); then \
		echo "checks: the drop check passed $(TOP_LEVEL) fed at one point a rail"; exit 1; fi
	@grep -q '^ir_shift: $(TOP_LEVEL) V[DS][DS] drop .* FAIL$$' $(CHECK_IR_BAD)/$(TOP_LEVEL).log \
		|| { echo "checks: the drop check failed $(TOP_LEVEL) for another reason"; exit 1; }
	@echo "checks: the drop check refused $(TOP_LEVEL) fed at one point a rail, as it must"

# FLAT TIMING
# The block and its eight tiles are timed as one netlist, from the routed netlists and parasitics that
# sign-off writes for each level, in one session a mode and corner. A session takes about 3 minutes and
# 3 GB on one thread, and make -j6 runs six of them at once. The standard block is timed at the grade
# that its layout was built for, and the derivative at its one grade, with the standard-grade tile's run.
FLAT_TILE_RUN_monkfish_ring = $(FLOW_BUILD)/signoff/ring_tile_1200
FLAT_TOP_RUN_monkfish_ring = $(FLOW_BUILD)/signoff/monkfish_ring_1200
FLAT_TILE_RUN_monkfish_ring_wide = $(FLOW_BUILD)/signoff/ring_tile
FLAT_TOP_RUN_monkfish_ring_wide = $(FLOW_BUILD)/signoff/monkfish_ring_wide
FLAT_TILE_RUN ?= $(FLAT_TILE_RUN_$(TOP_LEVEL))
FLAT_TOP_RUN ?= $(FLAT_TOP_RUN_$(TOP_LEVEL))
FLAT_SDC_BASE ?= $(TOP_SDC)
CHECK_FLAT = $(CHECK_DIR)/flat
CHECK_FLAT_RUNS = $(foreach mode,$(TOP_MODES),$(mode)_SS $(mode)_FF)

# $(1) folder, $(2) mode, $(3) corner, $(4) further environment; the session's log is $(1)/$(2)_$(3).log
define CHECK_FLAT_RUN
( mkdir -p $(1) && \
	$(4) $(if $(FLAT_STAGE),FLAT_STAGE=$(FLAT_STAGE)) FLAT_TOP=$(TOP_LEVEL) FLAT_MODE=$(2) FLAT_CORNER=$(3) \
	FLAT_SDC=$(FLAT_SDC_BASE)_$(2).sdc \
	FLAT_LIBS="$(FLOW_LIBS_$(3)) $(TOP_SRAM_LIB)" FLAT_TILE_RUN=$(FLAT_TILE_RUN) FLAT_TOP_RUN=$(FLAT_TOP_RUN) \
	FLAT_OUT=$(1) $(TOOLS_PNR) scripts/flat_timing.tcl \
	> $(1)/$(2)_$(3).log 2>&1; status=$$?; \
	grep '^flat: \|^detail: ' $(1)/$(2)_$(3).log; \
	grep -q '^flat: $(2) $(3) \(PASS\|FAIL\)' $(1)/$(2)_$(3).log \
		|| { tail -5 $(1)/$(2)_$(3).log; echo "checks: flat timing in $(2) at $(3) gave no verdict"; exit 1; }; \
	[ $$status -eq 0 ] && grep -q '^flat: $(2) $(3) PASS$$' $(1)/$(2)_$(3).log )
endef

# The sessions run side by side, CHECK_FLAT_JOBS at a time, on one thread each.
CHECK_FLAT_JOBS ?= 4
check-flat-timing check-flat-timing-bad check-flat-timing-standard-grade $(addprefix check-flat-timing-,$(CHECK_FLAT_RUNS)): \
	TOOLS_THREADS = 1

.PHONY: check-flat-timing $(addprefix check-flat-timing-,$(CHECK_FLAT_RUNS))
check-flat-timing:
	@$(MAKE) --no-print-directory -j $(CHECK_FLAT_JOBS) $(addprefix check-flat-timing-,$(CHECK_FLAT_RUNS))

$(addprefix check-flat-timing-,$(CHECK_FLAT_RUNS)): check-flat-timing-%: | $(FLOW_LIBS_SS) $(FLOW_LIBS_FF)
	@$(call CHECK_FLAT_RUN,$(CHECK_FLAT),$(call flow_mode,$*),$(call flow_corner,$*),)

# The standard grade's run times the level at 0.943 ns with the constraints and sign-off runs of that
# grade, in a folder of its own. For the derivative it is the same as check-flat-timing.
CHECK_FLAT_STANDARD_GRADE = $(CHECK_DIR)/flat_standard_grade
FLAT_STANDARD_TILE_RUN ?= $(FLOW_BUILD)/signoff/ring_tile
FLAT_STANDARD_TOP_RUN ?= $(FLOW_BUILD)/signoff/$(TOP_LEVEL)

.PHONY: check-flat-timing-standard-grade
check-flat-timing-standard-grade:
	@$(MAKE) --no-print-directory -j $(CHECK_FLAT_JOBS) FLAT_SDC_BASE=constraints/$(TOP_LEVEL) \
		FLAT_TILE_RUN=$(FLAT_STANDARD_TILE_RUN) FLAT_TOP_RUN=$(FLAT_STANDARD_TOP_RUN) \
		CHECK_FLAT=$(CHECK_FLAT_STANDARD_GRADE) $(addprefix check-flat-timing-,$(CHECK_FLAT_RUNS))

# The bad run leaves out the parasitics of u_tile3, and must fail on the share of unannotated nets.
.PHONY: check-flat-timing-bad
check-flat-timing-bad: | $(FLOW_LIBS_SS)
	@mkdir -p $(CHECK_FLAT)/bad
	@if $(call CHECK_FLAT_RUN,$(CHECK_FLAT)/bad,func,SS,FLAT_SPEF_LEFT_OUT=u_tile3) > $(CHECK_FLAT)/bad.log 2>&1; then \
		cat $(CHECK_FLAT)/bad.log; echo "checks: flat timing passed the block with the parasitics of u_tile3 left out"; exit 1; fi
	@grep '^flat: func SS annotation: \|^flat: func SS FAIL' $(CHECK_FLAT)/bad.log
	@grep -q '^flat: func SS annotation: .* FAIL$$' $(CHECK_FLAT)/bad.log \
		|| { echo "checks: flat timing failed without naming the unannotated nets"; exit 1; }
	@echo "checks: flat timing refused the block with the parasitics of u_tile3 left out, as it must"

# FLAT TIMING AT PLACEMENT
# Each level's placed netlist and the placer's wire estimates stand in a folder laid out as a sign-off
# run's, so that the flat script reads them as it reads the routed levels. The kit has one set of
# extraction rules, so the SS estimate serves FF too.
CHECK_FLAT_PLACED = $(CHECK_DIR)/flat_placed

# $(1) level's environment, $(2) folder
define CHECK_FLAT_PLACED_INPUTS
	@mkdir -p $(2)/layout $(2)/parasitics
	@$(1) FLOW_STAGE=place FLOW_OUT=$(2)/layout/final.v FLOW_SPEF=$(2)/parasitics/SS.spef $(TOOLS_PNR) \
		flow/netlist.tcl > $(2)/inputs.log 2>&1 || { tail $(2)/inputs.log; exit 1; }
	@cp $(2)/parasitics/SS.spef $(2)/parasitics/FF.spef
endef

.PHONY: check-flat-timing-placed
check-flat-timing-placed: $(FLOW_TILE_DIR)/place.odb $(TOP_DIR)/place.odb
	$(call CHECK_FLAT_PLACED_INPUTS,$(FLOW_TILE_ENV),$(CHECK_FLAT_PLACED)/ring_tile)
	$(call CHECK_FLAT_PLACED_INPUTS,$(TOP_ENV),$(CHECK_FLAT_PLACED)/$(TOP_LEVEL))
	@$(MAKE) --no-print-directory -j $(CHECK_FLAT_JOBS) FLAT_STAGE=place CHECK_FLAT=$(CHECK_FLAT_PLACED)/timing \
		FLAT_TILE_RUN=$(CHECK_FLAT_PLACED)/ring_tile FLAT_TOP_RUN=$(CHECK_FLAT_PLACED)/$(TOP_LEVEL) \
		$(addprefix check-flat-timing-,$(CHECK_FLAT_RUNS))

# SCAN CHAIN HAND-OFF
# Each level's chains are traced in its final database. The block takes its tiles' segments from the
# tile's chains file, which must describe the tile that the block was routed with (TOP_TILE_STAGE = final).
CHAINS_TILE_FILE = $(FLOW_TILE_DIR)/ring_tile_chains.txt
CHAINS_TOP_FILE = $(CHECK_TOP_LEVEL_DIR)/$(TOP_LEVEL)_chains.txt
CHAINS_BAD_DIR = $(FLOW_BUILD)/chains_bad
CHAINS_BLOCK_BAD_DIR = $(CHECK_DIR)/chains_bad

$(CHAINS_TILE_FILE) $(CHAINS_TOP_FILE) chains-bad chains-block-bad: private TOOLS_THREADS = 1

# $(1) database, $(2) tile chains file or nothing, $(3) chains file
define CHAINS_WRITE
	@mkdir -p $(dir $(3))
	@CHAINS_DB=$(1) $(if $(2),CHAINS_TILE=$(2)) CHAINS_OUT=$(3) $(TOOLS_PNR) scripts/write_chains.tcl > $(3).log 2>&1 \
		|| { grep '^chains: FAIL' $(3).log; tail -3 $(3).log; exit 1; }
	@grep '^chains:' $(3).log | grep -v '^chains: chain [0-9]* scan_in '
endef

$(CHAINS_TILE_FILE): $(FLOW_TILE_DIR)/final.odb scripts/write_chains.tcl
	$(call CHAINS_WRITE,$<,,$@)

$(CHAINS_TOP_FILE): $(CHECK_TOP_LEVEL_DIR)/final.odb $(CHAINS_TILE_FILE) scripts/write_chains.tcl
	@test "$(TOP_TILE_STAGE)" = final \
		|| { echo "chains: the block holds the tile's $(TOP_TILE_STAGE) views, so its chains need TOP_TILE_STAGE=final"; exit 1; }
	$(call CHAINS_WRITE,$<,$(CHAINS_TILE_FILE),$@)

.PHONY: chains chains-bad chains-block chains-block-bad
chains: $(CHAINS_TILE_FILE) $(CHAINS_TOP_FILE)

chains-block: $(CHAINS_TOP_FILE)
	@echo "chains: $(TOP_LEVEL) in $<, $$(awk '$$1 == "chain" { chains++; lockup += $$10 } \
		END { printf "%d chains with %d lockup latches", chains, lockup }' $<)"

# The bad tile has the scan input of one flop cut, so its chain must end early and leave flops on no chain.
chains-bad: $(FLOW_TILE_DIR)/final.odb
	@mkdir -p $(CHAINS_BAD_DIR)
	@CHAINS_DB=$< CHAINS_CUT_DB=$(CHAINS_BAD_DIR)/ring_tile_cut.odb $(TOOLS_PNR) tests/cases/bad_chains/cut_scan_input.tcl \
		> $(CHAINS_BAD_DIR)/cut.log 2>&1 || { tail -3 $(CHAINS_BAD_DIR)/cut.log; exit 1; }
	@grep '^cut:' $(CHAINS_BAD_DIR)/cut.log
	@if CHAINS_DB=$(CHAINS_BAD_DIR)/ring_tile_cut.odb CHAINS_OUT=$(CHAINS_BAD_DIR)/ring_tile_chains.txt $(TOOLS_PNR) \
		scripts/write_chains.tcl > $(CHAINS_BAD_DIR)/chains.log 2>&1; then \
		grep '^chains:' $(CHAINS_BAD_DIR)/chains.log | grep -v '^chains: chain [0-9]* scan_in '; echo "chains: the tile with a cut scan input passed"; exit 1; fi
	@grep '^chains: FAIL' $(CHAINS_BAD_DIR)/chains.log
	@grep -q '^chains: FAIL chain [0-9]* ends after ' $(CHAINS_BAD_DIR)/chains.log \
		&& grep -q '^chains: FAIL [0-9]* scan flops or tile chains are on no chain' $(CHAINS_BAD_DIR)/chains.log \
		&& test ! -e $(CHAINS_BAD_DIR)/ring_tile_chains.txt \
		|| { echo "chains: the cut tile failed without naming the broken chain and the flops left off"; exit 1; }
	@rm -f $(CHAINS_BAD_DIR)/ring_tile_cut.odb
	@echo "chains: the chains of the tile with a cut scan input were refused, as they must be"

# The bad block has the scan input of one of its own flops cut, and is traced with the tile's chains.
chains-block-bad: $(CHECK_TOP_LEVEL_DIR)/final.odb $(CHAINS_TILE_FILE)
	@mkdir -p $(CHAINS_BLOCK_BAD_DIR)
	@CHAINS_DB=$< CHAINS_CUT_DB=$(CHAINS_BLOCK_BAD_DIR)/$(TOP_LEVEL)_cut.odb $(TOOLS_PNR) tests/cases/bad_chains/cut_scan_input.tcl \
		> $(CHAINS_BLOCK_BAD_DIR)/cut.log 2>&1 || { tail -3 $(CHAINS_BLOCK_BAD_DIR)/cut.log; exit 1; }
	@grep '^cut:' $(CHAINS_BLOCK_BAD_DIR)/cut.log
	@rm -f $(CHAINS_BLOCK_BAD_DIR)/$(TOP_LEVEL)_chains.txt
	@if CHAINS_DB=$(CHAINS_BLOCK_BAD_DIR)/$(TOP_LEVEL)_cut.odb CHAINS_TILE=$(CHAINS_TILE_FILE) \
		CHAINS_OUT=$(CHAINS_BLOCK_BAD_DIR)/$(TOP_LEVEL)_chains.txt $(TOOLS_PNR) scripts/write_chains.tcl \
		> $(CHAINS_BLOCK_BAD_DIR)/chains.log 2>&1; then \
		grep '^chains:' $(CHAINS_BLOCK_BAD_DIR)/chains.log | grep -v '^chains: chain [0-9]* scan_in '; \
		echo "chains: $(TOP_LEVEL) with a cut scan input passed"; exit 1; fi
	@grep '^chains: FAIL' $(CHAINS_BLOCK_BAD_DIR)/chains.log
	@grep -q '^chains: FAIL chain [0-9]* ends after ' $(CHAINS_BLOCK_BAD_DIR)/chains.log \
		&& grep -q '^chains: FAIL [0-9]* scan flops or tile chains are on no chain' $(CHAINS_BLOCK_BAD_DIR)/chains.log \
		&& test ! -e $(CHAINS_BLOCK_BAD_DIR)/$(TOP_LEVEL)_chains.txt \
		|| { echo "chains: the cut $(TOP_LEVEL) failed without naming the broken chain and the flops left off"; exit 1; }
	@rm -f $(CHAINS_BLOCK_BAD_DIR)/$(TOP_LEVEL)_cut.odb
	@echo "chains: the chains of $(TOP_LEVEL) with a cut scan input were refused, as they must be"

# CHAINS OF A METAL-ONLY REVISION
# A revision keeps 1.1's chains, so its chains file must equal the one of the base that it was built on.
# The bad input is the tile's chains file, which the block's must never equal.
CHAINS_BASE_FILE = $(TOP_DIR)/$(TOP_LEVEL)_chains.txt

.PHONY: chains-revision chains-revision-bad
chains-revision: $(CHAINS_TOP_FILE)
	@test "$(CHAINS_TOP_FILE)" != "$(CHAINS_BASE_FILE)" || { echo "chains: no revision named (CHECK_TOP_LEVEL_DIR)"; exit 1; }
	@$(MAKE) --no-print-directory CHECK_TOP_LEVEL_DIR=$(TOP_DIR) $(CHAINS_BASE_FILE)
	@cmp $(CHAINS_TOP_FILE) $(CHAINS_BASE_FILE) \
		|| { echo "chains: the revision's chains differ from those of its base"; exit 1; }
	@echo "chains: the revision's chains equal its base's ($$(grep -c . $(CHAINS_BASE_FILE)) lines)"

chains-revision-bad: $(CHAINS_TILE_FILE) $(CHAINS_TOP_FILE)
	@if cmp -s $(CHAINS_TILE_FILE) $(CHAINS_TOP_FILE); then echo "chains: the comparison passed the tile's chains"; exit 1; fi
	@echo "chains: the comparison refused the tile's chains in place of the block's, as it must"

checks: check-scan-shift check-mbist-netlist check-reset-x check-throughput
checks-bad: check-scan-shift-bad check-mbist-netlist-bad check-mbist-idcode-bad check-reset-x-bad check-throughput-bad

# BLOCK LEVEL
# The block's own checks of the current level and their bad inputs, without the tile's own checks. A
# make of the derivative's level runs these after the standard's checks.
.PHONY: signoff-own-block signoff-own-block-bad
signoff-own-block: check-scan-shift-block check-mbist-netlist check-reset-x chains-block check-cell-shares-block \
	check-ir-shift-block check-flat-timing

signoff-own-block-bad: check-scan-shift-block-bad check-mbist-netlist-bad check-mbist-idcode-bad check-reset-x-bad \
	chains-block-bad check-cell-shares-block-bad check-ir-shift-block-bad check-flat-timing-bad

# SRAM DERATE
# Every mode file of the level reads on its synthesized netlist, with the derate of its typical-only SRAM
# view on the level's own macro. The bad input is the standard block's func constraints on the
# derivative, whose derate names a macro that the derivative lacks, so the constraints must stop.
CHECK_DERATE = $(CHECK_DIR)/derate_$(TOP_LEVEL)
check_derate = mkdir -p $(CHECK_DERATE) && DERATE_LIBS="$(FLOW_LIBS_SS) $(TOP_SRAM_LIB) $(TOP_TILE_LIB)" \
	DERATE_NETLIST=$(TOP_DIR)/synth/$(TOP_LEVEL).v DERATE_TOP=$(TOP_LEVEL) DERATE_SRAM=$(TOP_SRAM) \
	DERATE_SDC="$(1)" $(TOOLS_PNR) scripts/sram_derate.tcl > $(CHECK_DERATE)/$(2).log 2>&1

.PHONY: check-sram-derate check-sram-derate-bad
check-sram-derate: $(TOP_DIR)/synth/$(TOP_LEVEL).v | $(FLOW_LIBS_SS)
	@$(call check_derate,$(foreach mode,$(TOP_MODES),$(TOP_SDC)_$(mode).sdc),modes); status=$$?; \
		grep '^derate:' $(CHECK_DERATE)/modes.log; [ $$status -eq 0 ]

check-sram-derate-bad: $(TOP_DIR)/synth/$(TOP_LEVEL).v | $(FLOW_LIBS_SS)
	@test "$(TOP_LEVEL)" = monkfish_ring_wide || { echo "checks: the derate's bad input is for the derivative"; exit 1; }
	@if $(call check_derate,constraints/monkfish_ring_func.sdc,bad); then \
		echo "checks: the derivative read the standard's derate without stopping"; exit 1; fi
	@grep '^derate:' $(CHECK_DERATE)/bad.log
	@grep -q 'no library cell fakeram_256x128 for the SRAM derate' $(CHECK_DERATE)/bad.log \
		|| { echo "checks: the standard's constraints failed on the derivative for another reason"; exit 1; }
	@echo "checks: the derivative's libraries refused the standard's SRAM derate, as they must"
