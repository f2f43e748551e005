# ---------------------------------------------------------------------------
# equiv.mk : eqcheck of the netlists against the RTL
# ---------------------------------------------------------------------------
# Included by the Makefile after flow/flow.mk, whose synthesis settings and
# SRAM views it shares.

BUILD      ?= build
EQUIV_DIR  ?= $(BUILD)/equiv
EQUIV_JOBS := $(CURDIR)/tools/equiv

.PHONY: equiv equiv-synth equiv-flow-synth equiv-layout equiv-bad

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real equiv folder with each input one below.
# Only exit 0 is a pass, since a fault can also end in 2 (no answer).
define run_eqcheck
	cd -P $(EQUIV_DIR) && start=$$(date +%s) && \
	{ eqcheck --config $(EQUIV_JOBS)/$(1).yaml > $(1).log 2>&1; status=$$?; \
	  grep -h "Verdict" $(1).log; \
	  echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq $(2); }
endef

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# The slow cell library comes first, since it sets the units, and the SRAM
# views that synthesis read come last.
EQUIV_LIBS = $(EQUIV_DIR)/libs/sky130_fd_sc_hd__ss_100C_1v60.lib \
             $(foreach master,$(SRAM_MASTERS),$(EQUIV_DIR)/libs/$(master)_TT_1p8V_25C.lib)

$(EQUIV_DIR)/libs/sky130_fd_sc_hd__ss_100C_1v60.lib: $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
	@mkdir -p $(@D)
	cp $< $@

$(EQUIV_DIR)/libs/%.lib: $(MACRO_VIEWS)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------------------
# References
# ---------------------------------------------------------------------------
EQUIV_REF = gatesyn ref --top seabreeze_tmo --threads 4 $(foreach lib,$(EQUIV_LIBS),--lib $(lib))

$(EQUIV_DIR)/ref/seabreeze_tmo.v: $(RTL_FILES) $(EQUIV_LIBS)
	@mkdir -p $(@D)
	$(EQUIV_REF) --findings $(@D)/findings.txt -o $@ $(RTL_FILES) > $(@D)/ref.log 2>&1 || (tail -20 $(@D)/ref.log; false)

# scan_out is tied low in the RTL and carries the chains in the layout.
$(EQUIV_DIR)/ref/seabreeze_tmo_noscan.v: $(RTL_FILES) $(EQUIV_LIBS)
	@mkdir -p $(@D)
	$(EQUIV_REF) --remove-port scan_out -o $@ $(RTL_FILES) > $(@D)/ref_noscan.log 2>&1 || (tail -20 $(@D)/ref_noscan.log; false)

# ---------------------------------------------------------------------------
# Synthesis with stages
# ---------------------------------------------------------------------------
# The flow's own synthesis command runs here on the same script, with a
# wrapper that adds -stages. The netlist should match 1_synth.v byte for
# byte, and the stages guide every job below.
EQUIV_SYNTH = $(EQUIV_DIR)/synth

$(EQUIV_SYNTH)/seabreeze_tmo.v: FLOW_SYNTH = $(EQUIV_SYNTH)
$(EQUIV_SYNTH)/seabreeze_tmo.v: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/flow.mk tools/equiv/synth_stages.tcl $(SRAM_LIBS) $(SRAM_LEFS)
	rm -rf $(EQUIV_SYNTH)
	mkdir -p $(EQUIV_SYNTH)
	SYNTH_STAGES_DIR=$(EQUIV_SYNTH)/stages $(subst tools/synth.tcl,tools/equiv/synth_stages.tcl,$(run_synthesis))
	test -f $(EQUIV_SYNTH)/stages/hints.lec

# ---------------------------------------------------------------------------
# Synthesized netlists
# ---------------------------------------------------------------------------
equiv-synth: $(EQUIV_DIR)/ref/seabreeze_tmo.v $(EQUIV_SYNTH)/seabreeze_tmo.v
	$(call run_eqcheck,synth,0)

equiv-flow-synth: $(EQUIV_DIR)/ref/seabreeze_tmo.v $(EQUIV_SYNTH)/seabreeze_tmo.v $(FLOW_WORK)/synth.done
	mkdir -p $(EQUIV_DIR)/flow_synth
	cp $(FLOW_RESULTS)/1_synth.v $(EQUIV_DIR)/flow_synth/seabreeze_tmo.v
	cmp -s $(EQUIV_SYNTH)/seabreeze_tmo.v $(FLOW_RESULTS)/1_synth.v && \
	  echo "1_synth.v is identical to the staged netlist" || \
	  echo "1_synth.v differs from the staged netlist"
	$(call run_eqcheck,flow_synth,0)

# ---------------------------------------------------------------------------
# Layout netlist
# ---------------------------------------------------------------------------
# Any database of the flow can stand in, e.g.
# make equiv-layout EQUIV_LAYOUT_DB=build/flow/seabreeze_tmo/results/3_place.odb
EQUIV_LAYOUT_DB ?= $(FLOW_RESULTS)/$(FINAL_STAGE).odb

$(FLOW_RESULTS)/$(FINAL_STAGE).odb: $(FLOW_WORK)/flag.done

equiv-layout: $(EQUIV_LAYOUT_DB) $(EQUIV_DIR)/ref/seabreeze_tmo_noscan.v $(EQUIV_SYNTH)/seabreeze_tmo.v
	mkdir -p $(EQUIV_DIR)/layout
	EQUIV_LAYOUT_DB=$(EQUIV_LAYOUT_DB) EQUIV_LAYOUT_NETLIST=$(EQUIV_DIR)/layout/seabreeze_tmo.v \
	  $(LAYOUT_EXE) -exit tools/equiv/layout_netlist.tcl > $(EQUIV_DIR)/layout/write.log 2>&1 || \
	  (tail -20 $(EQUIV_DIR)/layout/write.log; false)
	$(call run_eqcheck,layout,0)

# ---------------------------------------------------------------------------
# All netlists
# ---------------------------------------------------------------------------
equiv: equiv-synth equiv-flow-synth equiv-layout

# ---------------------------------------------------------------------------
# Failing demonstration
# ---------------------------------------------------------------------------
# The first two-input NAND of the output stage becomes a NOR in a copy of
# the staged netlist. The job must end in exit 1, a proven difference.
EQUIV_BAD_NETLIST = $(EQUIV_DIR)/bad/seabreeze_tmo.v

equiv-bad: $(EQUIV_DIR)/ref/seabreeze_tmo.v $(EQUIV_SYNTH)/seabreeze_tmo.v
	mkdir -p $(EQUIV_DIR)/bad
	sed '0,/^  sky130_fd_sc_hd__nand2_1 \\u_output\./s//  sky130_fd_sc_hd__nor2_1 \\u_output./' \
	  $(EQUIV_SYNTH)/seabreeze_tmo.v > $(EQUIV_BAD_NETLIST)
	diff $(EQUIV_SYNTH)/seabreeze_tmo.v $(EQUIV_BAD_NETLIST) | tee $(EQUIV_DIR)/bad/change.diff | grep -c "^>" | grep -qx 1
	cat $(EQUIV_DIR)/bad/change.diff
	$(call run_eqcheck,bad,1)
	grep -h "suspect" $(EQUIV_DIR)/bad.log
