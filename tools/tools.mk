TOOLS_THREADS ?= 4
TOOLS_BUILD := $(if $(BUILD),$(BUILD),build)

# COMMANDS
TOOLS_SYNTH = gatesyn tools/synth.tcl
TOOLS_SYNTH_REF = gatesyn ref --threads $(TOOLS_THREADS)
TOOLS_PNR = laypnr -threads $(TOOLS_THREADS) -no_splash -exit
TOOLS_SIM = poppy sim --threads $(TOOLS_THREADS) --build-threads $(TOOLS_THREADS)
# The netlist checks are zero-delay, so the cell models' specify blocks are left out.
TOOLS_SIM_NETLIST = $(TOOLS_SIM) -nospecify
TOOLS_EQUIV = eqcheck
TOOLS_OPENROAD = openroad -threads $(TOOLS_THREADS) -no_splash -exit
TOOLS_VERSIONS = $(shell gatesyn --version; laypnr --version; poppy --version; eqcheck --version)

# The layout stages call the router's own commands through these procs.
export FLOW_HOOKS = tools/layout_hooks.tcl

# SYNTHESIS SETTINGS
# The script reads them from the environment, beside SYNTH_TOP, SYNTH_RTL, SYNTH_SDC and SYNTH_OUT from the caller.
TOOLS_SYNTH_EFFORT ?= medium
TOOLS_SYNTH_ENV = SYNTH_THREADS=$(TOOLS_THREADS) SYNTH_EFFORT=$(TOOLS_SYNTH_EFFORT)

# EQUIVALENCE OF THE PLACED TILE
# eqcheck refuses paths through a symbolic link and inputs in its own folder, so the job runs in the real
# build folder with its inputs one level below. The scan outputs are taken off both sides and scan_en is
# held at 0, so the functional logic is compared and the chains are left to the scan shift simulation.
TOOLS_EQ_DIR = $(abspath $(realpath $(TOOLS_BUILD)))/ring_tile/eqcheck
TOOLS_EQ_BUDGET_S ?= 1800
TOOLS_COMMA := ,
TOOLS_NOTHING :=
TOOLS_SPACE := $(TOOLS_NOTHING) $(TOOLS_NOTHING)

.PHONY: eqcheck-tile
eqcheck-tile: flow-place
	@echo "tools: equivalence of the placed ring_tile with its RTL"
	@rm -rf $(TOOLS_EQ_DIR)
	@mkdir -p $(TOOLS_EQ_DIR)/in/lib
	@cp $(FLOW_LIBS_SS) $(TOOLS_EQ_DIR)/in/lib/
	@cp -r $(FLOW_TILE_DIR)/synth/stages $(TOOLS_EQ_DIR)/in/stages
	@$(FLOW_TILE_ENV) FLOW_STAGE=place FLOW_DROP_PORTS='scan_out*' FLOW_OUT=$(TOOLS_EQ_DIR)/in/placed.v \
		$(TOOLS_PNR) flow/netlist.tcl > $(TOOLS_EQ_DIR)/netlist.log 2>&1
	@$(TOOLS_SYNTH_REF) --top ring_tile $(addprefix --lib ,$(FLOW_LIBS_SS)) --remove-port scan_out \
		--findings $(TOOLS_EQ_DIR)/in/findings.txt -o $(TOOLS_EQ_DIR)/in/ref.v $(FLOW_TILE_RTL) > $(TOOLS_EQ_DIR)/ref.log 2>&1
	@printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/placed.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: 'ring_tile'" \
		"verilog_design2_top: 'ring_tile'" \
		"liberty_files: [$(subst $(TOOLS_SPACE),$(TOOLS_COMMA)$(TOOLS_SPACE),$(addprefix 'in/lib/,$(addsuffix ',$(notdir $(FLOW_LIBS_SS)))))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: ['ring_clk']" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"hints: ['in/stages']" \
		"threads: $(TOOLS_THREADS)" \
		"budget_wall_s: $(TOOLS_EQ_BUDGET_S)" \
		"report_json: report.json" \
		"log_file: eqcheck.log" > $(TOOLS_EQ_DIR)/job.yaml
	@cd $(TOOLS_EQ_DIR) && $(TOOLS_EQUIV) --config job.yaml

# EQUIVALENCE WITH THE RELEASE
# The netlists of both levels at RELEASE_BASE are synthesized again in a worktree of that commit with its
# own makefiles, the block against its own routed tile, and each is proved equal to the current
# checkout's netlist of the same level. Both sides come from one synthesis script, so the registers are
# compared one to one from the first cycle (mode strict), with the macros as black boxes at their pins.
# Byte equality of the two files is recorded beside the proof and is no part of it.
RELEASE_BASE ?= b18bc04
TOOLS_RELEASE_DIR = $(abspath $(or $(realpath $(TOOLS_BUILD)),$(TOOLS_BUILD)))/release_$(RELEASE_BASE)
TOOLS_RELEASE_TREE = $(TOOLS_RELEASE_DIR)/tree
TOOLS_RELEASE_BUILD = $(TOOLS_RELEASE_DIR)/build
TOOLS_RELEASE_SUMMARY = $(TOOLS_RELEASE_DIR)/summary.txt
TOOLS_RELEASE_NETLIST_ring_tile = ring_tile/synth/ring_tile.v
TOOLS_RELEASE_NETLIST_monkfish_ring = monkfish_ring/synth/monkfish_ring.v
TOOLS_RELEASE_CLOCKS_ring_tile = ring_clk
TOOLS_RELEASE_CLOCKS_monkfish_ring = ring_clk fab_clk tck
TOOLS_RELEASE_BOXES_ring_tile =
TOOLS_RELEASE_BOXES_monkfish_ring = $(FLOW_PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(FLOW_TILE_VIEWS)/ring_tile_ss.lib
TOOLS_QUOTED = $(subst $(TOOLS_SPACE),$(TOOLS_COMMA)$(TOOLS_SPACE),$(foreach word,$(1),'$(word)'))

# Release netlists
# The worktree's make gets none of this make's flags or command-line variables, which would otherwise
# reach it through MAKEFLAGS, and it must start from a clean checkout of the commit.
.PHONY: eqcheck-release-base
eqcheck-release-base:
	@echo "tools: netlists of $(RELEASE_BASE) in a worktree"
	@mkdir -p $(TOOLS_RELEASE_DIR)
	@test -e $(TOOLS_RELEASE_TREE)/.git || git worktree add --detach $(TOOLS_RELEASE_TREE) $(RELEASE_BASE)
	@test "$$(git -C $(TOOLS_RELEASE_TREE) rev-parse HEAD)" = "$$(git rev-parse $(RELEASE_BASE)^{commit})" \
		|| { echo "tools: the worktree $(TOOLS_RELEASE_TREE) is not at $(RELEASE_BASE)"; exit 1; }
	@test -z "$$(git -C $(TOOLS_RELEASE_TREE) status --porcelain)" \
		|| { echo "tools: the worktree $(TOOLS_RELEASE_TREE) has local changes"; exit 1; }
	@env -u MAKEFLAGS -u MFLAGS $(MAKE) -C $(TOOLS_RELEASE_TREE) BUILD=$(TOOLS_RELEASE_BUILD) \
		TOOLS_THREADS=$(TOOLS_THREADS) FLOW_GRADE=$(FLOW_GRADE) TOP_TILE_STAGE=final \
		$(addprefix $(TOOLS_RELEASE_BUILD)/,$(TOOLS_RELEASE_NETLIST_ring_tile) $(TOOLS_RELEASE_NETLIST_monkfish_ring)) \
		> $(TOOLS_RELEASE_DIR)/build.log 2>&1 || { tail -20 $(TOOLS_RELEASE_DIR)/build.log; exit 1; }
	@grep "^flow: " $(TOOLS_RELEASE_DIR)/build.log || true

# Current netlists
.PHONY: eqcheck-release-current
eqcheck-release-current:
	@echo "tools: netlists of the current checkout"
	@$(MAKE) --no-print-directory TOP_TILE_STAGE=final TOP_LEVEL=monkfish_ring FLOW_GRADE=$(FLOW_GRADE) \
		$(FLOW_BUILD)/$(TOOLS_RELEASE_NETLIST_ring_tile) $(FLOW_BUILD)/$(TOOLS_RELEASE_NETLIST_monkfish_ring)

# One level's proof, in the folder eqcheck_LEVEL, against the candidate netlist given (current.v, or bad.v
# for the refusal test). The exit code goes to status, and verdict.txt gets the report's verdict and time.
define TOOLS_RELEASE_EQUIVALENCE
	@mkdir -p $(TOOLS_RELEASE_DIR)/eqcheck_$(1)/in/lib
	@cp $(FLOW_LIBS_SS) $(TOOLS_RELEASE_BOXES_$(1)) $(TOOLS_RELEASE_DIR)/eqcheck_$(1)/in/lib/
	@cp $(TOOLS_RELEASE_BUILD)/$(TOOLS_RELEASE_NETLIST_$(1)) $(TOOLS_RELEASE_DIR)/eqcheck_$(1)/in/release.v
	@cp $(FLOW_BUILD)/$(TOOLS_RELEASE_NETLIST_$(1)) $(TOOLS_RELEASE_DIR)/eqcheck_$(1)/in/current.v
	@printf '%s\n' \
		"input_paths:" \
		"  - ['in/release.v']" \
		"  - ['in/$(2).v']" \
		"verilog_design1_top: '$(1)'" \
		"verilog_design2_top: '$(1)'" \
		"liberty_files: [$(call TOOLS_QUOTED,$(addprefix in/lib/,$(notdir $(FLOW_LIBS_SS) $(TOOLS_RELEASE_BOXES_$(1)))))]" \
		"mode: strict" \
		"clock: [$(call TOOLS_QUOTED,$(TOOLS_RELEASE_CLOCKS_$(1)))]" \
		"control_rule: off" \
		"no_guess: true" \
		"threads: $(TOOLS_THREADS)" \
		"budget_wall_s: $(TOOLS_EQ_BUDGET_S)" \
		"report_json: $(2)_report.json" \
		"log_file: $(2)_eqcheck.log" > $(TOOLS_RELEASE_DIR)/eqcheck_$(1)/$(2)_job.yaml
	@cd $(TOOLS_RELEASE_DIR)/eqcheck_$(1) && rm -f $(2)_report.json && \
		{ $(TOOLS_EQUIV) --config $(2)_job.yaml > $(2)_eqcheck.out 2>&1; echo $$? > $(2)_status; }
	@cd $(TOOLS_RELEASE_DIR)/eqcheck_$(1) && python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
		print(report["verdict"], "%.1f" % report["resources"]["wall_s"])' $(2)_report.json > $(2)_verdict.txt \
		2> /dev/null || echo "no-report -" > $(2)_verdict.txt
endef

.PHONY: eqcheck-release
eqcheck-release: eqcheck-release-base eqcheck-release-current
	@echo "tools: equivalence of both levels with $(RELEASE_BASE)"
	@rm -rf $(TOOLS_RELEASE_DIR)/eqcheck_ring_tile $(TOOLS_RELEASE_DIR)/eqcheck_monkfish_ring
	$(call TOOLS_RELEASE_EQUIVALENCE,ring_tile,current)
	$(call TOOLS_RELEASE_EQUIVALENCE,monkfish_ring,current)
	@{ echo "release base $(RELEASE_BASE) $$(git rev-parse $(RELEASE_BASE)^{commit})"; \
		echo "current checkout $$(git describe --always --dirty --abbrev=40)"; \
		printf '%-14s %-16s %-5s %-7s %s\n' level verdict exit wall_s files; \
		for level in ring_tile monkfish_ring; do \
			folder=$(TOOLS_RELEASE_DIR)/eqcheck_$$level; \
			files=$$(cmp -s $$folder/in/release.v $$folder/in/current.v && echo identical || echo different); \
			set -- $$(cat $$folder/current_verdict.txt); \
			printf '%-14s %-16s %-5s %-7s %s\n' $$level $$1 $$(cat $$folder/current_status) $$2 $$files; \
		done; } > $(TOOLS_RELEASE_SUMMARY)
	@cat $(TOOLS_RELEASE_SUMMARY)
	@test "$$(cat $(TOOLS_RELEASE_DIR)/eqcheck_ring_tile/current_status)" = 0 \
		&& test "$$(cat $(TOOLS_RELEASE_DIR)/eqcheck_monkfish_ring/current_status)" = 0 \
		|| { echo "tools: a level is not proved equal to $(RELEASE_BASE)"; exit 1; }

# The proof must refuse the current block netlist with one NAND2 turned into a NOR2. Only exit 1, not
# equivalent, counts as the refusal: any other code means that no answer was reached.
.PHONY: eqcheck-release-bad
eqcheck-release-bad: eqcheck-release-base eqcheck-release-current
	@echo "tools: equivalence with $(RELEASE_BASE) on a block netlist with one gate changed"
	@rm -rf $(TOOLS_RELEASE_DIR)/eqcheck_monkfish_ring/bad*
	@mkdir -p $(TOOLS_RELEASE_DIR)/eqcheck_monkfish_ring/in
	@sed -f tests/cases/bad_netlist/mutate.sed $(FLOW_BUILD)/$(TOOLS_RELEASE_NETLIST_monkfish_ring) \
		> $(TOOLS_RELEASE_DIR)/eqcheck_monkfish_ring/in/bad.v
	@diff $(FLOW_BUILD)/$(TOOLS_RELEASE_NETLIST_monkfish_ring) $(TOOLS_RELEASE_DIR)/eqcheck_monkfish_ring/in/bad.v \
		| tee $(TOOLS_RELEASE_DIR)/eqcheck_monkfish_ring/bad.diff | grep -c "^>" | grep -qx 1 \
		|| { echo "tools: the bad netlist does not differ from the current one in exactly one line"; exit 1; }
	$(call TOOLS_RELEASE_EQUIVALENCE,monkfish_ring,bad)
	@grep -h "Verdict\|suspect" $(TOOLS_RELEASE_DIR)/eqcheck_monkfish_ring/bad_eqcheck.out | head -4
	@test "$$(cat $(TOOLS_RELEASE_DIR)/eqcheck_monkfish_ring/bad_status)" = 1 \
		|| { echo "tools: eqcheck did not refuse the bad netlist (exit $$(cat $(TOOLS_RELEASE_DIR)/eqcheck_monkfish_ring/bad_status))"; exit 1; }
	@echo "tools: eqcheck refused the bad netlist, as it must"

# THE BENCH IN THE SIMULATOR
TB_SIM = $(TOOLS_SIM)
