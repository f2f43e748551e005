# ---------------------------------------------------------------------------
# views.mk : hand-off views of a routed revision
# ---------------------------------------------------------------------------
# Included by the Makefile after flow/flow.mk, whose kit and SRAM settings
# it shares.

VIEWS_REVISION ?= reva
VIEWS_WORK     ?= $(FLOW_WORK)
VIEWS_STAGE    ?= $(FINAL_STAGE)
VIEWS_SPEF_DIR ?= $(BUILD)/signoff/seabreeze_tmo/parasitics
VIEWS_JOBS     ?= 4

VIEWS_DIR    = $(BUILD)/views/$(VIEWS_REVISION)
VIEWS_CHECKS = $(BUILD)/views/checks/$(VIEWS_REVISION)
VIEWS_DB     = $(VIEWS_WORK)/results/$(VIEWS_STAGE)
VIEWS_INPUTS = $(VIEWS_CHECKS)/views.inputs

VIEWS_CORNERS    = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_MODES      = func shift
VIEWS_SDC_CORNER = ss_100C_1v60

VIEWS_SPEFS     = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SPEF_DIR)/$(corner).spef)
VIEWS_SRAM_LIBS = $(foreach master,$(SRAM_MASTERS),$(VIEWS_WORK)/macros/$(master)_TT_1p8V_25C.lib)
VIEWS_SRAM_LEFS = $(foreach master,$(SRAM_MASTERS),$(VIEWS_WORK)/macros/$(master).lef)
VIEWS_TECH_LEF  = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
VIEWS_CELL_LEF  = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

# The SRAMs have a typical view only, which serves at every corner.
views_libs = $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib $(VIEWS_SRAM_LIBS)

VIEW_FILES = seabreeze_tmo.gds seabreeze_tmo.lef seabreeze_tmo.v seabreeze_tmo.pg.v \
             $(foreach corner,$(VIEWS_CORNERS),seabreeze_tmo_$(corner).lib seabreeze_tmo_$(corner).spef) \
             $(foreach mode,$(VIEWS_MODES),seabreeze_tmo_$(mode).sdc)
VIEW_CHECKS = lef.log \
              $(foreach mode,$(VIEWS_MODES),sdc_$(mode).log) \
              $(foreach corner,$(VIEWS_CORNERS),liberty_$(corner).log)

# The written SDC names neither the commit nor the work folder, so that a
# rebuild from a later checkout gives the same bytes as the released
# package. The manifests name the commit.
VIEWS_COMMIT = $(shell git rev-parse HEAD)$(shell git diff --quiet HEAD -- || echo ' with local changes')
VIEWS_ORIGIN = stage $(VIEWS_STAGE) of revision $(VIEWS_REVISION)

VIEWS_STA      = sta -no_init -no_splash -threads 1 -exit
VIEWS_OPENROAD = openroad -no_init -no_splash -threads 1 -exit

include tools/views.mk

.PHONY: views views-bad
.PRECIOUS: $(VIEWS_CHECKS)/sdc_%.figures $(VIEWS_CHECKS)/flat_%.ports

# A check keeps its log only when it passes, so that it runs again after a
# failure.
define views_check
$(1) > $@.new 2>&1 || (grep -v '^\[INFO' $@.new | tail -40; false)
	mv $@.new $@
endef

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
# The sessions run side by side on one thread each.
views:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(VIEWS_JOBS) $(VIEWS_DIR)/manifest.txt
	@for check in $(VIEW_CHECKS); do grep -v -E '^\[INFO|^Warning' $(VIEWS_CHECKS)/$$check; echo; done
	@cat $(VIEWS_DIR)/manifest.txt

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
# The parasitics must come from a sign-off run of this very database, so
# each SPEF must be newer than the database and its DEF.
views_spef_check = ( for spef in $(1); do \
  test -s $$spef || { echo "VIEWS FAIL $$spef is missing or empty"; exit 1; }; \
  for database in $(VIEWS_DB).odb $(VIEWS_DB).def; do \
    test $$spef -nt $$database || { echo "VIEWS FAIL $$spef is older than $$database"; exit 1; }; \
  done; \
done )

# The stamp holds the hashes of every input and is rewritten only when one
# of them changes.
$(VIEWS_INPUTS): FORCE
	@mkdir -p $(@D) $(VIEWS_DIR)
	@for file in $(VIEWS_DB).odb $(VIEWS_DB).def $(VIEWS_DB).gds; do \
	  test -s $$file || { echo "VIEWS FAIL $$file is missing or empty"; exit 1; }; \
	done
	@$(call views_spef_check,$(VIEWS_SPEFS))
	@{ echo "$(VIEWS_WORK) $(VIEWS_STAGE) $(VIEWS_SPEF_DIR)"; \
	   sha256sum $(VIEWS_DB).odb $(VIEWS_DB).def $(VIEWS_DB).gds $(VIEWS_SPEFS) $(VIEWS_SRAM_LIBS) $(VIEWS_SRAM_LEFS) \
	     $(foreach mode,$(VIEWS_MODES),constraints/seabreeze_tmo_$(mode).sdc); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ---------------------------------------------------------------------------
# Layout, abstract and netlists
# ---------------------------------------------------------------------------
$(VIEWS_DIR)/seabreeze_tmo.gds: $(VIEWS_INPUTS)
	cp $(VIEWS_DB).gds $@

$(VIEWS_DIR)/seabreeze_tmo.lef $(VIEWS_DIR)/seabreeze_tmo.v $(VIEWS_DIR)/seabreeze_tmo.pg.v &: \
    $(VIEWS_INPUTS) flow/views_abstract.tcl tools/views.mk
	VIEWS_ODB=$(VIEWS_DB).odb \
	VIEWS_LEF=$(VIEWS_DIR)/seabreeze_tmo.lef \
	VIEWS_NETLIST=$(VIEWS_DIR)/seabreeze_tmo.v \
	VIEWS_PG_NETLIST=$(VIEWS_DIR)/seabreeze_tmo.pg.v \
	  $(call views_layout_session,flow/views_abstract.tcl,$(VIEWS_CHECKS)/write_abstract.log,$(VIEWS_DIR)/seabreeze_tmo.lef $(VIEWS_DIR)/seabreeze_tmo.v $(VIEWS_DIR)/seabreeze_tmo.pg.v)
	grep "^LEF" $(VIEWS_CHECKS)/write_abstract.log

$(VIEWS_CHECKS)/lef.log: $(VIEWS_DIR)/seabreeze_tmo.lef flow/views_lef_check.tcl
	VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) \
	VIEWS_LEF=$< \
	VIEWS_LAYOUT_LEFS="$(VIEWS_CELL_LEF) $(VIEWS_SRAM_LEFS)" \
	VIEWS_DEF=$(VIEWS_DB).def \
	  $(call views_check,$(VIEWS_OPENROAD) flow/views_lef_check.tcl)

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
$(VIEWS_DIR)/seabreeze_tmo_%.spef: $(VIEWS_INPUTS)
	cp $(VIEWS_SPEF_DIR)/$*.spef $@

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The port delays are resolved at the slow corner, where the project's own
# SDC is timed in the same session for the comparison.
$(VIEWS_DIR)/seabreeze_tmo_%.sdc $(VIEWS_CHECKS)/sdc_%.figures: constraints/seabreeze_tmo_%.sdc flow/views_sdc.tcl \
    $(VIEWS_DIR)/seabreeze_tmo.v $(VIEWS_DIR)/seabreeze_tmo_$(VIEWS_SDC_CORNER).spef
	VIEWS_NETLIST=$(VIEWS_DIR)/seabreeze_tmo.v \
	VIEWS_LIBS="$(call views_libs,$(VIEWS_SDC_CORNER))" \
	VIEWS_SPEF=$(VIEWS_DIR)/seabreeze_tmo_$(VIEWS_SDC_CORNER).spef \
	VIEWS_CORNER=$(VIEWS_SDC_CORNER) \
	VIEWS_MODE_SDC=$< \
	VIEWS_ORIGIN="$(VIEWS_ORIGIN)" \
	VIEWS_SDC_OUT=$(VIEWS_DIR)/seabreeze_tmo_$*.sdc \
	VIEWS_FIGURES_OUT=$(VIEWS_CHECKS)/sdc_$*.figures \
	  $(VIEWS_STA) flow/views_sdc.tcl > $(VIEWS_CHECKS)/write_sdc_$*.log 2>&1 \
	  || (rm -f $(VIEWS_DIR)/seabreeze_tmo_$*.sdc; tail -20 $(VIEWS_CHECKS)/write_sdc_$*.log; false)
	grep "^SDC" $(VIEWS_CHECKS)/write_sdc_$*.log

$(VIEWS_CHECKS)/sdc_%.log: $(VIEWS_DIR)/seabreeze_tmo_%.sdc $(VIEWS_CHECKS)/sdc_%.figures flow/views_sdc_check.tcl
	VIEWS_NETLIST=$(VIEWS_DIR)/seabreeze_tmo.v \
	VIEWS_LIBS="$(call views_libs,$(VIEWS_SDC_CORNER))" \
	VIEWS_SPEF=$(VIEWS_DIR)/seabreeze_tmo_$(VIEWS_SDC_CORNER).spef \
	VIEWS_CORNER=$(VIEWS_SDC_CORNER) \
	VIEWS_SDC=$< \
	VIEWS_FIGURES=$(VIEWS_CHECKS)/sdc_$*.figures \
	  $(call views_check,$(VIEWS_STA) flow/views_sdc_check.tcl)

# ---------------------------------------------------------------------------
# Timing models
# ---------------------------------------------------------------------------
# The models are written from the functional SDC without its driving cell,
# whose delay the model would otherwise add to every arc from the clocks.
$(VIEWS_CHECKS)/timing.sdc: $(VIEWS_DIR)/seabreeze_tmo_func.sdc
	grep -v '^ *set_driving_cell' $< > $@

$(VIEWS_DIR)/seabreeze_tmo_%.lib: $(VIEWS_CHECKS)/timing.sdc $(VIEWS_DIR)/seabreeze_tmo_%.spef flow/views_timing.tcl tools/views.mk
	VIEWS_ODB=$(VIEWS_DB).odb \
	VIEWS_LIBS="$(call views_libs,$*)" \
	VIEWS_SDC=$(VIEWS_CHECKS)/timing.sdc \
	VIEWS_SPEF=$(VIEWS_DIR)/seabreeze_tmo_$*.spef \
	VIEWS_CORNER=$* \
	VIEWS_LIBERTY=$@ \
	  $(call views_layout_session,flow/views_timing.tcl,$(VIEWS_CHECKS)/write_liberty_$*.log,$@)

# Flat figures of the routed block at each port, to compare each model with.
$(VIEWS_CHECKS)/flat_%.ports: $(VIEWS_CHECKS)/timing.sdc $(VIEWS_DIR)/seabreeze_tmo.v $(VIEWS_DIR)/seabreeze_tmo_%.spef \
    flow/views_timing_check.tcl
	VIEWS_NETLIST=$(VIEWS_DIR)/seabreeze_tmo.v \
	VIEWS_LIBS="$(call views_libs,$*)" \
	VIEWS_SPEF=$(VIEWS_DIR)/seabreeze_tmo_$*.spef \
	VIEWS_SDC=$(VIEWS_CHECKS)/timing.sdc \
	VIEWS_CORNER=$* \
	VIEWS_PORTS=$@ \
	  $(VIEWS_STA) flow/views_timing_check.tcl > $(VIEWS_CHECKS)/flat_$*.log 2>&1 \
	  || (rm -f $@; tail -20 $(VIEWS_CHECKS)/flat_$*.log; false)

# Both resets are bounded only by a delay from the port, which a timing
# model cannot hold, so they are left to the integration's own SDC.
liberty_check = VIEWS_LIBERTY=$(1) VIEWS_PORTS=$(2) VIEWS_SDC=$(VIEWS_CHECKS)/timing.sdc VIEWS_CORNER=$(3) \
  VIEWS_UNMODELED="core_rst_n s_axis_aresetn" $(VIEWS_STA) flow/views_timing_check.tcl

$(VIEWS_CHECKS)/liberty_%.log: $(VIEWS_DIR)/seabreeze_tmo_%.lib $(VIEWS_CHECKS)/flat_%.ports
	$(call views_check,$(call liberty_check,$<,$(VIEWS_CHECKS)/flat_$*.ports,$*))

# ---------------------------------------------------------------------------
# Manifest
# ---------------------------------------------------------------------------
$(VIEWS_DIR)/manifest.txt: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES)) $(addprefix $(VIEWS_CHECKS)/,$(VIEW_CHECKS))
	@for view in $(VIEW_FILES); do \
	  test -s $(VIEWS_DIR)/$$view || { echo "VIEWS FAIL $$view is missing or empty"; exit 1; }; \
	done
	@{ echo "seabreeze_tmo hand-off views, revision $(VIEWS_REVISION)"; \
	   echo; \
	   printf '%-12s %s\n' stage "$(VIEWS_STAGE)" \
	                       layout "$(VIEWS_DB).odb" \
	                       parasitics "$(VIEWS_SPEF_DIR)" \
	                       commit "$(VIEWS_COMMIT)"; \
	   printf '%-12s %s\n' "layout hash" "$$(sha256sum $(VIEWS_DB).odb | cut -d' ' -f1)"; \
	   echo; \
	   printf '%-32s %12s  %s\n' view bytes sha256; \
	   for view in $(VIEW_FILES); do \
	     printf '%-32s %12s  %s\n' $$view $$(stat -c %s $(VIEWS_DIR)/$$view) $$(sha256sum $(VIEWS_DIR)/$$view | cut -d' ' -f1); \
	   done; } > $@.new
	mv $@.new $@

# ---------------------------------------------------------------------------
# Checks on bad inputs
# ---------------------------------------------------------------------------
# Each check runs once on a broken input and must fail: a SPEF older than
# the database, an abstract that lost one pin, an SDC whose port delays
# were left unresolved, and the fast model against slow flat timing.
VIEWS_BAD = $(BUILD)/views/checks/bad

views-bad: $(VIEWS_DIR)/manifest.txt
	rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	head -100 $(VIEWS_SPEF_DIR)/ff_n40C_1v95.spef > $(VIEWS_BAD)/ff_n40C_1v95.spef
	touch -r $(VIEWS_DB).odb -d '-1 hour' $(VIEWS_BAD)/ff_n40C_1v95.spef
	! $(call views_spef_check,$(VIEWS_SPEF_DIR)/ss_100C_1v60.spef $(VIEWS_BAD)/ff_n40C_1v95.spef) > $(VIEWS_BAD)/spef.log 2>&1
	cat $(VIEWS_BAD)/spef.log
	grep -q "^VIEWS FAIL .* is older than" $(VIEWS_BAD)/spef.log

	awk '/^  PIN m_axis_tvalid$$/ { skip = 1 } !skip { print } /^  END m_axis_tvalid$$/ { skip = 0 }' \
	  $(VIEWS_DIR)/seabreeze_tmo.lef > $(VIEWS_BAD)/seabreeze_tmo.lef
	! VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_LEF=$(VIEWS_BAD)/seabreeze_tmo.lef \
	  VIEWS_LAYOUT_LEFS="$(VIEWS_CELL_LEF) $(VIEWS_SRAM_LEFS)" VIEWS_DEF=$(VIEWS_DB).def \
	  $(VIEWS_OPENROAD) flow/views_lef_check.tcl > $(VIEWS_BAD)/lef.log 2>&1
	grep -v '^\[INFO' $(VIEWS_BAD)/lef.log
	grep -q "^LEF FAIL" $(VIEWS_BAD)/lef.log

	awk '/^# [-0-9.]+ ns (input|output) budget/ { budget = $$2 } \
	     budget != "" && match($$0, /-(max|min) +[-0-9.]+/) { $$0 = substr($$0, 1, RSTART + 4) budget substr($$0, RSTART + RLENGTH); budget = "" } \
	     { print }' $(VIEWS_DIR)/seabreeze_tmo_func.sdc > $(VIEWS_BAD)/seabreeze_tmo_func.sdc
	! VIEWS_NETLIST=$(VIEWS_DIR)/seabreeze_tmo.v VIEWS_LIBS="$(call views_libs,$(VIEWS_SDC_CORNER))" \
	  VIEWS_SPEF=$(VIEWS_DIR)/seabreeze_tmo_$(VIEWS_SDC_CORNER).spef VIEWS_CORNER=$(VIEWS_SDC_CORNER) \
	  VIEWS_SDC=$(VIEWS_BAD)/seabreeze_tmo_func.sdc VIEWS_FIGURES=$(VIEWS_CHECKS)/sdc_func.figures \
	  $(VIEWS_STA) flow/views_sdc_check.tcl > $(VIEWS_BAD)/sdc.log 2>&1
	grep -v '^Warning' $(VIEWS_BAD)/sdc.log | tail -12
	grep -q "^SDC FAIL" $(VIEWS_BAD)/sdc.log

	! $(call liberty_check,$(VIEWS_DIR)/seabreeze_tmo_ff_n40C_1v95.lib,$(VIEWS_CHECKS)/flat_ss_100C_1v60.ports,ss_100C_1v60) \
	  > $(VIEWS_BAD)/liberty.log 2>&1
	tail -4 $(VIEWS_BAD)/liberty.log
	grep -q "^LIBERTY FAIL" $(VIEWS_BAD)/liberty.log
