# ---------------------------------------------------------------------------
# mutants.mk : equivalence proofs of the surviving mutants
# ---------------------------------------------------------------------------
# Each proof builds a miter of the original unit and a copy with one patch
# of tests/cases/mutants applied, writes it as AIGER with Yosys and proves
# it with ABC. The scripts and the environments are in tests/mutants.

BUILD            ?= build
MUTANT_CASES_DIR ?= tests/cases/mutants
MUTANT_PROOF_DIR := $(BUILD)/mutant_proofs/proofs
MUTANT_SCRIPTS   := tests/mutants

MUTANT_PROOFS = reduce3_end_pending reduce3_hs_odd reduce2_hs_odd pyramid_bin_read_grant pyramid_read_last_b

.PHONY: mutant-proofs mutant-proofs-bad mutant-proof-expand-bad

# ---------------------------------------------------------------------------
# Scopes
# ---------------------------------------------------------------------------
# For each proof: the patch, the Yosys script, the units read in full, the
# units cut out at their ports, and the engine.
REDUCE_UNITS  = tmo_reduce tmo_register_fifo tmo_clock_gate
PYRAMID_UNITS = tmo_pyramid tmo_binning tmo_clock_gate

reduce3_end_pending_patch  = reduce3_end_pending
reduce3_end_pending_script = reduce3_end_pending.ys
reduce3_end_pending_units  = $(REDUCE_UNITS)
reduce3_end_pending_engine = induction

reduce3_hs_odd_patch  = reduce3_hs_odd
reduce3_hs_odd_script = reduce3_hs_odd.ys
reduce3_hs_odd_units  = $(REDUCE_UNITS)
reduce3_hs_odd_engine = induction

reduce2_hs_odd_patch  = reduce2_hs_odd
reduce2_hs_odd_script = reduce2_hs_odd.ys
reduce2_hs_odd_units  = $(REDUCE_UNITS)
reduce2_hs_odd_engine = induction

pyramid_bin_read_grant_patch  = pyramid_bin_read_grant
pyramid_bin_read_grant_script = pyramid_bin_read_grant.ys
pyramid_bin_read_grant_units  = $(PYRAMID_UNITS)
pyramid_bin_read_grant_boxes  = tmo_reduce tmo_sram_512x32
pyramid_bin_read_grant_engine = pdr

pyramid_read_last_b_patch  = pyramid_read_last_b
pyramid_read_last_b_script = pyramid_read_last_b.ys
pyramid_read_last_b_units  = tmo_pyramid
pyramid_read_last_b_boxes  = tmo_reduce tmo_binning tmo_sram_512x32
pyramid_read_last_b_engine = pdr

# The expand proof checks one assertion on the original alone. The mutant
# ties enough5 to 1, which reaches only the ready register, and that
# register's next value differs from the original's only where the
# assertion fails.
EXPAND_UNITS = tmo_expand tmo_expand_grid

expand_enough5_patch  = expand_enough5
expand_enough5_script = expand_enough5.ys
expand_enough5_units  = $(EXPAND_UNITS)
expand_enough5_engine = pdr

# The failing demonstrations give each scope a mutant that the bench
# catches. The reduce stage's needs ten cycles to show, so it is searched
# by deeper BMC alone.
bad_read_grant_b_patch  = bad_read_grant_b
bad_read_grant_b_script = pyramid_read_last_b.ys
bad_read_grant_b_units  = tmo_pyramid
bad_read_grant_b_boxes  = tmo_reduce tmo_binning tmo_sram_512x32
bad_read_grant_b_engine = pdr

bad_write_request_patch  = bad_write_request
bad_write_request_script = pyramid_bin_read_grant.ys
bad_write_request_units  = $(PYRAMID_UNITS)
bad_write_request_boxes  = tmo_reduce tmo_sram_512x32
bad_write_request_engine = pdr

bad_tree_low_patch  = bad_tree_low
bad_tree_low_script = reduce2_hs_odd.ys
bad_tree_low_units  = $(REDUCE_UNITS)
bad_tree_low_engine = search

# The expand scope gets a copy whose level 5 column queue holds two
# columns, so level 5 falls behind level 4.
bad_grid5_room_patch  = bad_grid5_room
bad_grid5_room_script = expand_enough5_bad.ys
bad_grid5_room_units  = $(EXPAND_UNITS)
bad_grid5_room_engine = pdr

# ---------------------------------------------------------------------------
# Engines
# ---------------------------------------------------------------------------
# The reduce miters state every register pair, so that induction closes in
# one step. The base case covers more steps than the induction assumes.
MUTANT_ABC_induction = read_aiger miter.aig; fold; orpos; strash; print_stats; bmc3 -F 4; ind -F 3 -T 540
MUTANT_ABC_pdr       = read_aiger miter.aig; fold; orpos; strash; print_stats; bmc3 -F 4; pdr -T 540
MUTANT_ABC_search    = read_aiger miter.aig; fold; orpos; strash; print_stats; bmc3 -F 16 -T 300

MUTANT_PASS_induction = grep -q "No output asserted in 4 frames" abc.log && grep -q "Networks are equivalent" abc.log
MUTANT_PASS_pdr       = grep -q "Property proved" abc.log
MUTANT_PASS_search    = false

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
# A copy's modules get the suffix _gold or _gate, and the RTL's own
# assertions are dropped, since they check the surrounding units. A cut
# unit keeps only its ports.
# $(1): RTL folder, $(2): gold or gate, $(3): proof
define mutant_sources
	cat $(foreach unit,$($(3)_units),$(1)/$(unit).sv) $(MUTANT_SCRIPTS)/sdlclkp_model.sv | \
	  awk '/assert property/ { skip = 1 } !skip { print } skip && /\);[[:space:]]*$$/ { skip = 0 }' | \
	  sed 's/\b\(tmo_[a-z0-9_]*\|sky130_fd_sc_hd__sdlclkp_1\)\b/\1_$(2)/g' > $(MUTANT_PROOF_DIR)/$(3)/$(2).sv
	for unit in $($(3)_boxes); do \
	  awk '/^module / { on = 1 } on { print } on && /^\);/ { print "endmodule"; exit }' $(1)/$$unit.sv; \
	done | sed 's/\b\(tmo_[a-z0-9_]*\)\b/\1_$(2)/g' > $(MUTANT_PROOF_DIR)/$(3)/$(2)_boxes.sv
endef

# ---------------------------------------------------------------------------
# One proof
# ---------------------------------------------------------------------------
# $(1): proof, $(2): 1 when a counterexample is expected
define mutant_proof
	rm -rf $(MUTANT_PROOF_DIR)/$(1)
	mkdir -p $(MUTANT_PROOF_DIR)/$(1)/copy
	cp -r rtl $(MUTANT_PROOF_DIR)/$(1)/copy/
	patch -s -p1 -d $(MUTANT_PROOF_DIR)/$(1)/copy < $(MUTANT_CASES_DIR)/$($(1)_patch).diff
	$(call mutant_sources,rtl,gold,$(1))
	$(call mutant_sources,$(MUTANT_PROOF_DIR)/$(1)/copy/rtl,gate,$(1))
	cp $(MUTANT_SCRIPTS)/*.sv $(MUTANT_SCRIPTS)/*.ys $(MUTANT_SCRIPTS)/gate_to_enable.py $(MUTANT_PROOF_DIR)/$(1)/
	cd $(MUTANT_PROOF_DIR)/$(1) && start=$$(date +%s) && \
	{ yosys -q -l yosys.log $($(1)_script) > /dev/null 2>&1 || { tail -20 yosys.log; exit 1; }; \
	  timeout 600 yosys-abc -c "$(MUTANT_ABC_$($(1)_engine))" > abc.log 2>&1; \
	  grep -h "asserted\|Networks are\|Property\|Reached timeout" abc.log; \
	  if $(MUTANT_PASS_$($(1)_engine)); then verdict=PROVED; \
	  elif grep -q "was asserted in frame" abc.log; then verdict=DIFFERENT; \
	  else verdict=UNDECIDED; fi; \
	  echo "$(1): $$verdict after $$(( $$(date +%s) - start )) s"; \
	  test $$verdict = $(if $(2),DIFFERENT,PROVED); }
endef

mutant-proof-%:
	$(call mutant_proof,$*)

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS))

# ---------------------------------------------------------------------------
# Failing demonstration
# ---------------------------------------------------------------------------
# Each of these mutants is caught by the bench, and its scope must give a
# counterexample: the group B read grant with '!read_b' stuck at 0, the
# binning write request with sum_x[0] stuck at 0, and tree_low of reduce
# stage 1 stuck at 0.
mutant-proofs-bad:
	$(call mutant_proof,bad_read_grant_b,1)
	$(call mutant_proof,bad_write_request,1)
	$(call mutant_proof,bad_tree_low,1)

# The expand scope on the copy with the short level 5 queue must give a
# counterexample. It stays out of CI, like the proof of the original.
mutant-proof-expand-bad:
	$(call mutant_proof,bad_grid5_room,1)
