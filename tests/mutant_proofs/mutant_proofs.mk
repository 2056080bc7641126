# MUTANT PROOFS
# Two mutants that sign-off's mutant check leaves undecided are proved here to change no output. Each proof
# is a miter of the original tile and a copy with the mutant, run from the reset that the block gives the
# tile. Clock-gated registers are read as load-enabled registers, scan is held off, and every register
# without a reset starts at 0 in both copies. ABC first merges the registers that stay equal (signal
# correspondence under the assumptions), a bounded search then looks for a difference, and PDR proves the
# rest. Only proof or counterexample is a verdict, and an undecided run fails.
#   spill_invariant  the original tile never takes a spill while its fill is at 128
#   spill_full       fill_full stuck at 0 in the consume branch of full_next, with spill_invariant assumed
#   link_dest        link_in_dest reset to 3'd4, while an empty slot may arrive with any destination
#   link_pass        the same claim for the original tile, which stands for every other stop
# mutant-proofs-bad runs the same proofs on observable mutants of the same lines and passes only when each
# gives a counterexample.
MUTANT_PROOFS_DIR = $(BUILD)/mutant_proofs
MUTANT_PROOFS_SECONDS ?= 300
MUTANT_PROOFS_FRAMES ?= 60
MUTANT_PROOFS_FILES = $(filter-out rtl/tile/ring_gated_register.sv,$(sort $(wildcard rtl/tile/*.sv))) \
	tests/mutant_proofs/gated_register_model.sv
MUTANT_PROOFS_ENVIRONMENT = tests/mutant_proofs/tile_environment.sv

# FULL FLAG OF THE SPILL PORT
SPILL_PORT = rtl/tile/ring_spill_port.sv
SPILL_CONSUME_TERM = (fill_almost_full & ~refill_register_valid) | fill_full
SPILL_KEEP_TERM = : fill_full & ~refill_register_valid;
SPILL_EXPOSE = consume_spill decision_spill spill_allowed refill_register_valid u_spill_port.fill \
	u_spill_port.fill_full u_spill_port.credits u_spill_port.refillable u_spill_port.in_flight

# LINK-IN REGISTER RESET
LINK = rtl/tile/ring_link.sv

# One proof: name, file, text, mutated text, side that takes the mutant (gold, gate or none), wrapper,
# wires to expose, expected verdict, 1 to merge registers first, frames of the bounded search.
define mutant_proof
.PHONY: mutant-proof-$(1)
mutant-proof-$(1):
	rm -rf $(MUTANT_PROOFS_DIR)/$(1)
	mkdir -p $(MUTANT_PROOFS_DIR)/$(1)
	$(if $(filter none,$(5)),,tclsh tests/mutant_proofs/mutate.tcl $(2) $(MUTANT_PROOFS_DIR)/$(1)/$(notdir $(2)) "$(3)" "$(4)")
	PROOF_GOLD="$(if $(filter gold,$(5)),$(patsubst $(2),$(MUTANT_PROOFS_DIR)/$(1)/$(notdir $(2)),$(MUTANT_PROOFS_FILES)),$(MUTANT_PROOFS_FILES))" \
	PROOF_GATE="$(if $(filter gate,$(5)),$(patsubst $(2),$(MUTANT_PROOFS_DIR)/$(1)/$(notdir $(2)),$(MUTANT_PROOFS_FILES)),$(MUTANT_PROOFS_FILES))" \
	PROOF_WRAPPERS="$(MUTANT_PROOFS_ENVIRONMENT) tests/mutant_proofs/$(6).sv" \
	PROOF_TOP=$(6) \
	PROOF_EXPOSE="$(7)" \
	PROOF_AIGER=$(MUTANT_PROOFS_DIR)/$(1)/miter.aig \
	yosys -q -l $(MUTANT_PROOFS_DIR)/$(1)/yosys.log -c tests/mutant_proofs/build_miter.tcl \
		> $(MUTANT_PROOFS_DIR)/$(1)/yosys.out 2>&1 || { tail -5 $(MUTANT_PROOFS_DIR)/$(1)/yosys.log; exit 1; }
	tclsh tests/mutant_proofs/prove.tcl $(MUTANT_PROOFS_DIR)/$(1)/miter.aig $(8) $(9) $(10) $(MUTANT_PROOFS_SECONDS)
endef

# PROOFS
$(eval $(call mutant_proof,spill_invariant,$(SPILL_PORT),,,none,spill_full_invariant,$(SPILL_EXPOSE),proof,0,$(MUTANT_PROOFS_FRAMES)))
$(eval $(call mutant_proof,spill_full,$(SPILL_PORT),$(SPILL_CONSUME_TERM),(fill_almost_full & ~refill_register_valid) | 1'b0,gate,spill_full_miter,consume_spill u_spill_port.fill_full,proof,1,$(MUTANT_PROOFS_FRAMES)))
$(eval $(call mutant_proof,link_dest,$(LINK),link_in_dest <= 3'd0;,link_in_dest <= 3'd4;,gate,link_dest_miter,,proof,1,$(MUTANT_PROOFS_FRAMES)))
$(eval $(call mutant_proof,link_pass,$(LINK),,,none,link_dest_miter,,proof,1,$(MUTANT_PROOFS_FRAMES)))

# BAD INPUTS
# With fill_full stuck at 0 in the other branch of full_next, a full queue takes a spill. The search must
# first fill the queue, so it goes deeper.
$(eval $(call mutant_proof,spill_invariant_bad,$(SPILL_PORT),$(SPILL_KEEP_TERM),: 1'b0 & ~refill_register_valid;,gold,spill_full_invariant,$(SPILL_EXPOSE),counterexample,0,400))
$(eval $(call mutant_proof,spill_full_bad,$(SPILL_PORT),$(SPILL_CONSUME_TERM),(fill_almost_full & ~refill_register_valid) | 1'b1,gate,spill_full_miter,consume_spill u_spill_port.fill_full,counterexample,1,$(MUTANT_PROOFS_FRAMES)))
$(eval $(call mutant_proof,link_dest_bad,$(LINK),link_in_valid <= 1'b0;,link_in_valid <= 1'b1;,gate,link_dest_miter,,counterexample,1,$(MUTANT_PROOFS_FRAMES)))

.PHONY: mutant-proofs mutant-proofs-bad
mutant-proofs: mutant-proof-spill_invariant mutant-proof-spill_full mutant-proof-link_dest mutant-proof-link_pass

mutant-proofs-bad: mutant-proof-spill_invariant_bad mutant-proof-spill_full_bad mutant-proof-link_dest_bad
