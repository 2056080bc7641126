ifndef CHECK_CELLS
include scripts/checks.mk
endif

# LINK RESETS ON THE NETLIST
# The synthesized block, with the tile's synthesized netlist, runs zero-delay in four states. A link reset
# asserts without a clock, so at the edge where it asserts each flop of the receiving domain may or may not
# take it. The bench shows this by holding the link reset X for exactly that edge and then settling every
# synchronizer first stage that took the X to 0 or 1. A case is run at each edge of its sweep and with each
# way of settling (SPLIT_MASKS, bit i for the i-th stage that took X). SPLIT_SETTLE=all settles every other
# flop that took X at random too, which turns a split into the wrong outcome that it causes.
#   read    ring_rst_n against a read of DELIVERED 1, by fab_clk edge from its address phase
#   mbist   trst_n against an MBIST start, by ring_clk edge from the Update-DR, and alone after a session
#   config  fab_rst_n by ring_clk edge, after a COUNT_CLEAR sent an odd or even time and against a later send
SPLIT_DIR ?= $(FLOW_BUILD)/reset_split
SPLIT_NETLIST ?= $(FLOW_BUILD)/monkfish_ring/synth/monkfish_ring.v
SPLIT_TILE_NETLIST ?= $(FLOW_TILE_DIR)/synth/ring_tile.v
SPLIT_SRAM_MODEL = rtl/lib/sim/fakeram_256x128.sv
SPLIT_SEED ?= 1
SPLIT_SETTLE ?= synchronizers
SPLIT_TIMEOUT_S ?= 600

SPLIT_READ_EDGES ?= 0 1 2 3 4 5 6 7 8
SPLIT_MBIST_EDGES ?= 1 2 3 4 5 6 7 8
SPLIT_TRST_EDGES ?= 1 2
SPLIT_CONFIG_EDGES ?= 0 1 2 3 4 5 6 7
SPLIT_MASKS ?= 0 1
SPLIT_MBIST_MASKS ?= 0 1 2 3

# A run is case:edge:mask.
SPLIT_RUNS_read = $(foreach edge,$(SPLIT_READ_EDGES),$(foreach mask,$(SPLIT_MASKS),read:$(edge):$(mask)))
SPLIT_RUNS_mbist = $(foreach case,mbist_start mbist_restart,$(foreach edge,$(SPLIT_MBIST_EDGES),\
	$(foreach mask,$(SPLIT_MBIST_MASKS),$(case):$(edge):$(mask)))) \
	$(foreach edge,$(SPLIT_TRST_EDGES),$(foreach mask,$(SPLIT_MBIST_MASKS),mbist_trst:$(edge):$(mask)))
SPLIT_RUNS_config = $(foreach case,config_odd config_even config_flight,$(foreach edge,$(SPLIT_CONFIG_EDGES),\
	$(foreach mask,$(SPLIT_MASKS),$(case):$(edge):$(mask))))

# NETLIST ACCESS
# Every flop of the block by its instance name, for the X check; the first stage of each synchronizer,
# which may settle either way; and the flops that drive the link resets and the toggles that the bench
# holds X or watches. A role must name exactly one flop.
$(SPLIT_DIR)/reset_split_netlist.svh: $(SPLIT_NETLIST) tb/reset_split.mk
	@mkdir -p $(@D)
	@awk -v roles="fab_ring:u_fab_ring_reset_sync[.]sync_q ring_fab:u_ring_fab_reset_sync[.]sync_q \
		ring_tap:u_ring_tap_reset_sync[.]sync_q start_toggle:u_tap[.]start_toggle config_toggle:u_registers[.]config_toggle \
		mbist_busy:u_mbist[.]busy_q" ' \
		BEGIN { flops = 0; metas = 0; count = split(roles, list, " "); \
			for (r = 1; r <= count; r++) { split(list[r], pair, ":"); role[r] = pair[1]; pattern[r] = pair[2] } } \
		$$1 ~ /^(DFF|SDF)[A-Za-z0-9]+_ASAP7_75t_[A-Z]+$$/ && $$2 != "(" { \
			name = $$2; text = name; sub(/^\\/, "", text); \
			flop[flops] = name; flop_text[flops] = text; flops++; \
			if ($$1 !~ /ASR/ && text ~ /[.]meta_q/) { meta[metas] = name; meta_text[metas] = text; metas++ } \
			for (r = 1; r <= count; r++) if (text ~ pattern[r]) { holder[r] = name; found[r]++ } } \
		END { \
			for (r = 1; r <= count; r++) if (found[r] != 1) { \
				printf "split: %d flops match %s\n", found[r], role[r] > "/dev/stderr"; failed = 1 } \
			if (failed || flops == 0 || metas == 0) exit 1; \
			printf "localparam int SPLIT_FLOPS = %d;\nlocalparam int SPLIT_META = %d;\n\n", flops, metas; \
			print "function automatic void sample_flops(ref logic value [SPLIT_FLOPS]);"; \
			for (i = 0; i < flops; i++) printf "  value[%d] = dut.%s .QN;\n", i, flop[i]; \
			print "endfunction\n\nfunction automatic void flop_set(int index, logic value);\n  case (index)"; \
			for (i = 0; i < flops; i++) printf "    %d: dut.%s .QN = value;\n", i, flop[i]; \
			print "    default: ;\n  endcase\nendfunction\n\nfunction automatic string flop_name(int index);\n  case (index)"; \
			for (i = 0; i < flops; i++) printf "    %d: return \"%s\";\n", i, flop_text[i]; \
			print "    default: return \"\";\n  endcase\nendfunction\n"; \
			print "function automatic logic meta_value(int index);\n  case (index)"; \
			for (i = 0; i < metas; i++) printf "    %d: return dut.%s .QN;\n", i, meta[i]; \
			print "    default: return 1'\''bx;\n  endcase\nendfunction\n"; \
			print "function automatic void meta_set(int index, logic value);\n  case (index)"; \
			for (i = 0; i < metas; i++) printf "    %d: dut.%s .QN = value;\n", i, meta[i]; \
			print "    default: ;\n  endcase\nendfunction\n"; \
			print "function automatic string meta_name(int index);\n  case (index)"; \
			for (i = 0; i < metas; i++) printf "    %d: return \"%s\";\n", i, meta_text[i]; \
			print "    default: return \"\";\n  endcase\nendfunction\n"; \
			print "function automatic logic role_value(string name);\n  case (name)"; \
			for (r = 1; r <= count; r++) printf "    \"%s\": return dut.%s .QN;\n", role[r], holder[r]; \
			print "    default: return 1'\''bx;\n  endcase\nendfunction\n"; \
			print "function automatic void role_set(string name, logic value);\n  case (name)"; \
			for (r = 1; r <= count; r++) printf "    \"%s\": dut.%s .QN = value;\n", role[r], holder[r]; \
			print "    default: ;\n  endcase\nendfunction" }' $< > $@.part || { rm -f $@.part; exit 1; }
	@mv $@.part $@
	@echo "split: $$(grep -m1 SPLIT_FLOPS $@ | tr -dc 0-9) flops, $$(grep -m1 SPLIT_META $@ | tr -dc 0-9)" \
		"synchronizer stages in $(SPLIT_NETLIST)"

$(SPLIT_DIR)/files.f: tb/reset_split_tb.sv $(SPLIT_DIR)/reset_split_netlist.svh $(SPLIT_NETLIST) $(SPLIT_TILE_NETLIST) \
		$(SPLIT_SRAM_MODEL) $(CHECK_CELLS)/models.f
	@printf '%s\n' +incdir+$(abspath $(SPLIT_DIR)) $(abspath tb/reset_split_tb.sv) $(abspath $(SPLIT_NETLIST)) \
		$(abspath $(SPLIT_TILE_NETLIST)) $(abspath $(SPLIT_SRAM_MODEL)) > $@.part
	@cat $(CHECK_CELLS)/models.f >> $@.part
	@mv $@.part $@

# One line a run, then the summary. A run passes when the simulator exits 0 and the run's last verdict line
# is SPLIT PASS.
define SPLIT_SWEEP
	@mkdir -p $(SPLIT_DIR)/logs
	@passed=0; failed=0; \
	for run in $(SPLIT_RUNS_$(1)); do \
		set -- $$(echo $$run | tr ':' ' '); \
		log=$(SPLIT_DIR)/logs/$$1_edge$$2_mask$$3.log; \
		start=$$(date +%s); \
		( cd $(SPLIT_DIR) && timeout $(SPLIT_TIMEOUT_S) $(TOOLS_SIM_NETLIST) -f files.f --top reset_split_tb \
			--seed $(SPLIT_SEED) +case=$$1 +edge=$$2 +resolve=$$3 +seed=$(SPLIT_SEED) \
			+settle=$(SPLIT_SETTLE) ) > $$log 2>&1; \
		status=$$?; \
		verdict=$$(grep '^SPLIT \(PASS\|FAIL\)' $$log | tail -n 1); \
		if [ $$status -eq 0 ] && echo "$$verdict" | grep -q '^SPLIT PASS'; then \
			passed=$$((passed + 1)); result=PASS; \
		else \
			failed=$$((failed + 1)); result=FAIL; \
		fi; \
		printf '%-14s edge %2s mask %s %s %4d s  %s\n' $$1 $$2 $$3 $$result $$(( $$(date +%s) - start )) \
			"$$(grep -m1 '^split: FAIL' $$log | cut -c1-110)"; \
	done; \
	echo "reset-split-$(1): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

.PHONY: reset-split reset-split-read reset-split-mbist reset-split-config
reset-split: reset-split-read reset-split-mbist reset-split-config

reset-split-read: $(SPLIT_DIR)/files.f
	$(call SPLIT_SWEEP,read)

reset-split-mbist: $(SPLIT_DIR)/files.f
	$(call SPLIT_SWEEP,mbist)

reset-split-config: $(SPLIT_DIR)/files.f
	$(call SPLIT_SWEEP,config)
