# ---------------------------------------------------------------------------
# mutants.mk : eqcheck runs on the surviving mutants
# ---------------------------------------------------------------------------
# Included beside tests/mutants.mk, which holds the proofs with the open
# tools. Both take the patches in tests/cases/mutants.

BUILD            ?= build
MUTANT_CASES_DIR ?= tests/cases/mutants
MUTANT_NAMES     ?= $(filter-out bad_%,$(basename $(notdir $(wildcard $(MUTANT_CASES_DIR)/*.diff))))
MUTANT_EQ_DIR    := $(BUILD)/mutant_proofs/eqcheck
MUTANT_EQ_BUDGET ?= 60
MUTANT_EQ_DESIGN  = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: mutant-equiv

# ---------------------------------------------------------------------------
# Libraries and reference
# ---------------------------------------------------------------------------
MUTANT_EQ_LIBS = $(MUTANT_EQ_DIR)/libs/sky130_fd_sc_hd__ss_100C_1v60.lib \
                 $(foreach master,$(SRAM_MASTERS),$(MUTANT_EQ_DIR)/libs/$(master)_TT_1p8V_25C.lib)

$(MUTANT_EQ_DIR)/libs/sky130_fd_sc_hd__ss_100C_1v60.lib: $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
	@mkdir -p $(@D)
	cp $< $@

$(MUTANT_EQ_DIR)/libs/%_TT_1p8V_25C.lib: $(KIT_LIBS)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	cp $< $@

$(MUTANT_EQ_DIR)/ref/seabreeze_tmo.v: $(MUTANT_EQ_DESIGN) $(MUTANT_EQ_LIBS)
	@mkdir -p $(@D)
	gatesyn ref --top seabreeze_tmo --threads 4 $(foreach lib,$(MUTANT_EQ_LIBS),--lib $(lib)) \
	  -o $@ $(MUTANT_EQ_DESIGN) > $(@D)/ref.log 2>&1 || (tail -20 $(@D)/ref.log; false)

# ---------------------------------------------------------------------------
# Mutated copies, synthesized with stages
# ---------------------------------------------------------------------------
# Each copy is the whole RTL with one patch applied, synthesized by the
# flow's own script so that the stages guide the job as in equiv.mk.
$(MUTANT_EQ_DIR)/%/synth/seabreeze_tmo.v: $(MUTANT_CASES_DIR)/%.diff $(MUTANT_EQ_DESIGN) $(MUTANT_EQ_LIBS) tools/synth.tcl tools/equiv/synth_stages.tcl
	rm -rf $(MUTANT_EQ_DIR)/$*
	mkdir -p $(@D)
	cp -r rtl $(MUTANT_EQ_DIR)/$*/
	patch -s -p1 -d $(MUTANT_EQ_DIR)/$* < $<
	SYNTH_THREADS=4 SYNTH_LIBS="$(MUTANT_EQ_LIBS)" \
	SYNTH_TECH_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	SYNTH_LEFS="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(foreach master,$(SRAM_MASTERS),$(KIT_LIBS)/sky130_sram_macros/lef/$(master).lef)" \
	SYNTH_RTL="$(subst rtl/,$(MUTANT_EQ_DIR)/$*/rtl/,$(MUTANT_EQ_DESIGN))" \
	SYNTH_SDC=$(FUNC_SDC) SYNTH_OUT_DIR=$(@D) SYNTH_STAGES_DIR=$(@D)/stages \
	gatesyn tools/equiv/synth_stages.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)

.PRECIOUS: $(MUTANT_EQ_DIR)/%/synth/seabreeze_tmo.v

# ---------------------------------------------------------------------------
# Jobs
# ---------------------------------------------------------------------------
# Mode replace, as for the netlists, with both resets held at the start.
# Exit 1 (a difference) and 2 (no answer) are results to record here, so
# only a refused job or a tool that could not run stops the target.
define mutant_job
input_paths:
  - ['ref/seabreeze_tmo.v', 'ref/seabreeze_tmo.v.boxes']
  - ['$(1)/synth/seabreeze_tmo.v', 'ref/seabreeze_tmo.v.boxes']
verilog_design1_top: 'seabreeze_tmo'
verilog_design2_top: 'seabreeze_tmo'
liberty_files: [$(foreach lib,$(MUTANT_EQ_LIBS),'libs/$(notdir $(lib))',)]
mode: replace
reset: {core_rst_n: 0, s_axis_aresetn: 0}
reset_cycles: 4
golden_x: free
coarse_cells: true
clock: ['core_clk', 's_axis_aclk']
control_rule: off
constants: {scan_mode: 0, scan_en: 0}
hints: ['$(1)/synth/stages']
threads: 4
budget_wall_s: $(MUTANT_EQ_BUDGET)
report_json: '$(1).json'
endef

mutant-equiv-%: $(MUTANT_EQ_DIR)/ref/seabreeze_tmo.v $(MUTANT_EQ_DIR)/%/synth/seabreeze_tmo.v
	$(file > $(MUTANT_EQ_DIR)/$*.yaml,$(call mutant_job,$*))
	sed -i 's/,\]$$/]/' $(MUTANT_EQ_DIR)/$*.yaml
	cd -P $(MUTANT_EQ_DIR) && start=$$(date +%s) && \
	{ eqcheck --config $*.yaml > $*.log 2>&1; status=$$?; \
	  grep -h "Verdict\|points that differ" $*.log; \
	  echo "$*: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -le 2; }

mutant-equiv: $(addprefix mutant-equiv-,$(MUTANT_NAMES))
