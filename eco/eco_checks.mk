# ---------------------------------------------------------------------------
# eco_checks.mk : records and checks of release 1.2's ECO stage
# ---------------------------------------------------------------------------
# Kept apart from eco/eco.mk, whose content the stage's input stamp reads,
# so that a change here does not run the stage again.

# ---------------------------------------------------------------------------
# Picture and output stage channel
# ---------------------------------------------------------------------------
# The new logic in yellow and the new spare groups in magenta over the
# placed logic of release 1.2; the images are committed under doc/images.
ECO_IMAGE = $(FLOW_WORK)/seabreeze_tmo_eco.png

eco-image: $(ECO_IMAGE)

$(ECO_IMAGE): $(FLOW_WORK)/patch.done eco/eco_map.py
	python3 eco/eco_map.py $(FLOW_RESULTS)/$(PATCH_STAGE).def $(FLOW_RESULTS)/$(CELLS_STAGE)_report.txt \
	  $(FLOW_RESULTS)/spare_cells.txt $@ 640

revb-eco-image:
	$(MAKE) --no-print-directory $(REVB_SETTINGS) eco-image $(REVB_KEPT)

# Routing use per layer of the channel between u_lb2 and u_lb3, where the
# output stage lies, before and after the ECO, in both revisions
CHANNEL_MACROS = u_pyramid.u_lb2.u_macro u_pyramid.u_lb3.u_macro

channel-use: $(FLOW_WORK)/patch.done $(REVB_WORK)/patch.done
	mkdir -p $(CHECKS_DIR)
	python3 eco/channel_use.py $(FLOW_RESULTS)/$(BASE_STAGE).def $(CHANNEL_MACROS) $(FLOW_RESULTS)/$(PATCH_STAGE).def \
	  $(REVB_WORK)/results/$(BASE_STAGE).def $(REVB_WORK)/results/$(PATCH_STAGE).def | tee $(CHECKS_DIR)/channel_use.txt

.PHONY: eco-image revb-eco-image channel-use

# ---------------------------------------------------------------------------
# Clock pin slew of the new flops
# ---------------------------------------------------------------------------
# Each new flop's clock pin must be within the worst clock pin slew of
# release 1.1's layout, at every corner. Both layouts are extracted here as
# sign-off extracts them, so the check needs no sign-off run.
CLOCK_SLEW_DIR   = $(CHECKS_DIR)/clock_slew
CLOCK_SLEW_FLOPS = $(shell awk '$$1 == "flop" { print $$2 }' $(FLOW_RESULTS)/$(CELLS_STAGE)_report.txt 2>/dev/null)

define clock_slew_run
	SLEW_LEFS="$(LAYOUT_LEFS)" SLEW_LIBS="$(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(3).lib $(SRAM_LIBS)" \
	  SLEW_DEF=$(1) SLEW_SPEF=$(2)/$(3).spef SLEW_SDC=$(FUNC_SDC) SLEW_CORNER=$(3) SLEW_FLOPS='$(4)' SLEW_LIMIT_PS=$(5) \
	  openroad -no_init -no_splash -threads 4 -exit eco/clock_pin_slew.tcl
endef

define clock_slew_extract
	mkdir -p $(2)
	ECO_DEF=$(abspath $(1)) ECO_SPEF_DIR=$(abspath $(2)) $(ECO_ENVIRONMENT) $(ECO_EXTRACT) > $(2)/extract.log 2>&1
endef

clock-pin-slew: $(FLOW_WORK)/patch.done
	$(call clock_slew_extract,$(FLOW_RESULTS)/$(BASE_STAGE).def,$(CLOCK_SLEW_DIR)/before)
	$(call clock_slew_extract,$(FLOW_RESULTS)/$(PATCH_STAGE).def,$(CLOCK_SLEW_DIR)/after)
	for corner in $(ECO_CORNERS); do \
	  $(call clock_slew_run,$(FLOW_RESULTS)/$(BASE_STAGE).def,$(CLOCK_SLEW_DIR)/before,$$corner,,) \
	    > $(CLOCK_SLEW_DIR)/before_$$corner.log 2>&1 || { tail -5 $(CLOCK_SLEW_DIR)/before_$$corner.log; exit 1; }; \
	  limit=$$(awk '$$1 == "WORST" { print $$3 }' $(CLOCK_SLEW_DIR)/before_$$corner.log); \
	  grep "^WORST" $(CLOCK_SLEW_DIR)/before_$$corner.log; \
	  $(call clock_slew_run,$(FLOW_RESULTS)/$(PATCH_STAGE).def,$(CLOCK_SLEW_DIR)/after,$$corner,$(CLOCK_SLEW_FLOPS),$$limit) \
	    > $(CLOCK_SLEW_DIR)/after_$$corner.log 2>&1; status=$$?; \
	  grep "^WORST\|^FLOP\|^CLOCK PIN SLEW" $(CLOCK_SLEW_DIR)/after_$$corner.log; \
	  test $$status -eq 0 || exit 1; \
	done

# The broken copy of the slow SPEF has every capacitance of the core reset
# hold's clock leaf multiplied by 1000, so that flop must fail.
CLOCK_SLEW_BAD_FLOP = u_reset_ctrl.core_reset_hold_q$$_DFF_P_

clock-pin-slew-bad: $(FLOW_WORK)/patch.done
	test -s $(CLOCK_SLEW_DIR)/after/ss_100C_1v60.spef
	mkdir -p $(CLOCK_SLEW_DIR)/bad
	net=$$(awk -v flop='$(CLOCK_SLEW_BAD_FLOP)' '$$1 == "flop" && $$2 == flop { print $$5 }' $(FLOW_RESULTS)/$(CELLS_STAGE)_report.txt); \
	test -n "$$net" && \
	awk -v target="$$net" \
	    'NR == FNR && $$1 ~ /^\*[0-9]+$$/ && NF == 2 { entry = $$2; gsub(/\\/, "", entry); if (entry == target) key = $$1 } \
	     NR == FNR { next } \
	     $$1 == "*D_NET" { inside = ($$2 == key || $$2 == target); if (inside) $$3 *= 1000 } \
	     inside && $$1 == "*CAP" { caps = 1 } \
	     inside && $$1 == "*RES" { caps = 0 } \
	     inside && caps && $$1 ~ /^[0-9]+$$/ { $$NF *= 1000; scaled++ } \
	     $$1 == "*END" { inside = 0; caps = 0 } \
	     { print } \
	     END { print scaled " capacitances of net " target " scaled" > "/dev/stderr"; exit !scaled }' \
	  $(CLOCK_SLEW_DIR)/after/ss_100C_1v60.spef $(CLOCK_SLEW_DIR)/after/ss_100C_1v60.spef > $(CLOCK_SLEW_DIR)/bad/ss_100C_1v60.spef
	limit=$$(awk '$$1 == "WORST" { print $$3 }' $(CLOCK_SLEW_DIR)/before_ss_100C_1v60.log); \
	! $(call clock_slew_run,$(FLOW_RESULTS)/$(PATCH_STAGE).def,$(CLOCK_SLEW_DIR)/bad,ss_100C_1v60,$(CLOCK_SLEW_FLOPS),$$limit) \
	  > $(CLOCK_SLEW_DIR)/bad.log 2>&1
	grep "^FLOP\|^CLOCK PIN SLEW" $(CLOCK_SLEW_DIR)/bad.log
	grep "^FLOP " $(CLOCK_SLEW_DIR)/bad.log | grep -F '$(CLOCK_SLEW_BAD_FLOP)/CLK' | grep -q " over$$"

revb-clock-pin-slew:
	$(MAKE) --no-print-directory $(REVB_SETTINGS) clock-pin-slew CHECKS_DIR=$(CHECKS_DIR)/revb $(REVB_KEPT)

.PHONY: clock-pin-slew clock-pin-slew-bad revb-clock-pin-slew

# ---------------------------------------------------------------------------
# Cells added by the ECO
# ---------------------------------------------------------------------------
# Cells added and removed by master with their area, for the run record.
# It fails if a release 1.1 cell other than fill was removed, moved or
# resized; the bad case reads the two layouts the wrong way round, so that
# every new cell shows as removed.
ECO_CELLS_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)

eco-cells: $(FLOW_WORK)/patch.done
	mkdir -p $(CHECKS_DIR)
	python3 eco/cell_count.py $(FLOW_RESULTS)/$(BASE_STAGE).def $(FLOW_RESULTS)/$(PATCH_STAGE).def $(ECO_CELLS_LEFS) \
	  | tee $(CHECKS_DIR)/eco_cells.txt

eco-cells-bad: $(FLOW_WORK)/patch.done
	mkdir -p $(CHECKS_DIR)
	! python3 eco/cell_count.py $(FLOW_RESULTS)/$(PATCH_STAGE).def $(FLOW_RESULTS)/$(BASE_STAGE).def $(ECO_CELLS_LEFS) \
	  > $(CHECKS_DIR)/eco_cells_bad.txt
	grep "^start cells removed other than fill [1-9]" $(CHECKS_DIR)/eco_cells_bad.txt

revb-eco-cells:
	$(MAKE) --no-print-directory $(REVB_SETTINGS) eco-cells CHECKS_DIR=$(CHECKS_DIR)/revb $(REVB_KEPT)

.PHONY: eco-cells eco-cells-bad revb-eco-cells

# ---------------------------------------------------------------------------
# Nets routed again and the worst paths of the change
# ---------------------------------------------------------------------------
# Both read the layouts of the stage; the paths use the parasitics that
# clock-pin-slew extracted from the final layout.
route-change: $(FLOW_WORK)/patch.done
	mkdir -p $(CHECKS_DIR)
	python3 eco/route_change.py $(FLOW_RESULTS)/$(BASE_STAGE).def $(FLOW_RESULTS)/$(PATCH_STAGE).def \
	  | tee $(CHECKS_DIR)/route_change.txt

define patch_paths_run
	PATHS_LEFS="$(LAYOUT_LEFS)" PATHS_LIBS="$(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib $(SRAM_LIBS)" \
	  PATHS_DEF=$(or $(3),$(FLOW_RESULTS)/$(PATCH_STAGE).def) PATHS_SPEF=$(or $(4),$(CLOCK_SLEW_DIR)/after)/$(1).spef \
	  PATHS_SDC=$(FUNC_SDC) PATHS_CORNER=$(1) PATHS_DELAY=$(2) PATHS_NETS=$(5) \
	  openroad -no_init -no_splash -threads 4 -exit eco/patch_paths.tcl
endef

patch-paths: $(FLOW_WORK)/patch.done
	test -s $(CLOCK_SLEW_DIR)/after/ss_100C_1v60.spef
	$(call patch_paths_run,ss_100C_1v60,max) > $(CLOCK_SLEW_DIR)/patch_paths_ss.txt 2>&1
	$(call patch_paths_run,ff_n40C_1v95,min) > $(CLOCK_SLEW_DIR)/patch_paths_ff.txt 2>&1
	grep -h -A8 "^PATCH PATHS\|^Endpoint" $(CLOCK_SLEW_DIR)/patch_paths_ss.txt $(CLOCK_SLEW_DIR)/patch_paths_ff.txt | head -40

revb-route-change revb-patch-paths: revb-%:
	$(MAKE) --no-print-directory $(REVB_SETTINGS) $* CHECKS_DIR=$(CHECKS_DIR)/revb $(REVB_KEPT)

.PHONY: route-change patch-paths revb-route-change revb-patch-paths

# ---------------------------------------------------------------------------
# Region density before and after the ECO
# ---------------------------------------------------------------------------
# The project's region check on release 1.1's final layout and on the ECO's,
# by the specification's count (section 12.3), which leaves out the layout's
# own buffers and the ECO's gates named eco_*, and counts its registers and
# spare groups. The budgets hold at the start of placement, so here the
# densities are recorded against no limit.
eco-regions: REGION_LIMIT = 100
eco-regions: $(FLOW_WORK)/patch.done
	mkdir -p $(CHECKS_DIR)/eco_regions
	for stage in $(BASE_STAGE) $(PATCH_STAGE); do \
	  $(call region_check,$(FLOW_RESULTS)/$$stage.def,$(CHECKS_DIR)/eco_regions/$$stage.log) || exit 1; \
	  echo "== $$stage"; grep -v "^\[\|^$$" $(CHECKS_DIR)/eco_regions/$$stage.log | tail -9; \
	done

revb-eco-regions:
	$(MAKE) --no-print-directory $(REVB_SETTINGS) eco-regions CHECKS_DIR=$(CHECKS_DIR)/revb $(REVB_KEPT)

.PHONY: eco-regions revb-eco-regions
