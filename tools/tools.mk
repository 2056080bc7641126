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

# THE BENCH IN THE SIMULATOR
TB_SIM = $(TOOLS_SIM)
