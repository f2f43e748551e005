# ---------------------------------------------------------------------------
# revb.mk : rev B as an ECO of rev A's routed database
# ---------------------------------------------------------------------------
# Rev B starts from rev A's final database. Its floorplan script cuts the
# strip, moves the macros and the east pins and clears the layout, and the
# flow's own stages then place, build the clock tree, repair and route it in
# a work folder of its own.

REVA_WORK  ?= build/flow/seabreeze_tmo
REVA_STAGE ?= $(BASE_STAGE)
REVB_WORK  ?= build/revb/seabreeze_tmo

# The netlist is frozen apart from sizing and buffering, so setup repair
# rebuilds no logic and swaps no pins. Rev B's ECO stage reads parasitics
# that its own sign-off configuration extracts.
REVB_CONFIG   = signoff/seabreeze_tmo_revb.toml
REVB_SETTINGS = FLOW_WORK=$(REVB_WORK) SKIP_PIN_SWAP=1 ECO_CONFIG=$(REVB_CONFIG) SPARE_REGION_LIMIT=63 \
  ECO_SIGNOFF=$(BUILD)/signoff/revb_final_parasitics

# Stamps of the stages that rev B does not run
REVB_KEPT = $(foreach stamp,synth.inputs synth.done floorplan.inputs floorplan.done,-o $(REVB_WORK)/$(stamp))

.PHONY: revb-floorplan revb-place revb-route revb-final revb-floorplan-stage

$(REVB_WORK)/floorplan.inputs: $(REVA_WORK)/eco.done FORCE
	$(call content_stamp,$(REVA_WORK)/results/$(REVA_STAGE).odb $(REVA_WORK)/results/2_floorplan.sdc \
	  flow/revb_floorplan.tcl flow/gap_blockages.tcl flow/pdn.tcl flow/config.mk tools/flow.mk)

$(REVB_WORK)/floorplan.done: $(REVB_WORK)/floorplan.inputs
	mkdir -p $(REVB_WORK)/results
	$(MAKE) --no-print-directory $(REVB_SETTINGS) revb-floorplan-stage
	cp $(REVA_WORK)/results/2_floorplan.sdc $(REVB_WORK)/results/2_floorplan.sdc
	$(call write_def,$(REVB_WORK)/results/2_floorplan.odb,$(REVB_WORK)/results/2_floorplan.def)
	touch $@

# Run with FLOW_WORK set to rev B's folder, so that the flow's paths are its
revb-floorplan-stage: $(SRAM_LIBS) $(SRAM_LEFS)
	REVA_ODB=$(abspath $(REVA_WORK)/results/$(REVA_STAGE).odb) \
	  $(call run_stage,run RUN_SCRIPT=$(abspath flow/revb_floorplan.tcl) RUN_LOG_NAME_STEM=2_revb_floorplan,2_revb_floorplan,2_revb_floorplan)

revb-floorplan: $(REVB_WORK)/floorplan.done

revb-place: $(REVB_WORK)/floorplan.done
	$(MAKE) --no-print-directory $(REVB_SETTINGS) place $(REVB_KEPT)

revb-route: $(REVB_WORK)/floorplan.done
	$(MAKE) --no-print-directory $(REVB_SETTINGS) route $(REVB_KEPT)

revb-final: $(REVB_WORK)/floorplan.done
	$(MAKE) --no-print-directory $(REVB_SETTINGS) final $(REVB_KEPT)

# ---------------------------------------------------------------------------
# Checks of rev B
# ---------------------------------------------------------------------------
# The floorplan check holds rev B to 58% or more, the region check to 63%,
# and the pin comparison reads both revisions' final DEFs.
.PHONY: revb-check-floorplan revb-check-regions revb-compare-pins revb-sram-slew revb-cut-analysis revb-signoff-run \
  revb-spare-coverage

revb-check-floorplan:
	$(MAKE) --no-print-directory $(REVB_SETTINGS) check-floorplan CHECK_UTILIZATION_MIN=58 CHECK_UTILIZATION_MAX=100 CHECK_SPARE_UTILIZATION_MIN=58 $(REVB_KEPT)

revb-check-regions:
	$(MAKE) --no-print-directory $(REVB_SETTINGS) check-regions REGION_LIMIT=63 $(REVB_KEPT)

# Rev B must hold every spare cell of rev A's list.
revb-spare-coverage:
	$(MAKE) --no-print-directory $(REVB_SETTINGS) spare-coverage REGION_LIMIT=63 SPARE_DIR=$(CHECKS_DIR)/spares_revb \
	  SPARE_LIST=$(REVA_WORK)/results/$(FINAL_STAGE)_spare_cells.txt $(REVB_KEPT)

revb-compare-pins:
	$(MAKE) --no-print-directory compare-pins REVB_DEF=$(REVB_WORK)/results/$(FINAL_STAGE).def

revb-sram-slew:
	$(MAKE) --no-print-directory $(REVB_SETTINGS) sram-slew SLEW_PARASITICS=$(BUILD)/signoff/seabreeze_tmo_revb/parasitics $(REVB_KEPT)

revb-cut-analysis:
	$(MAKE) --no-print-directory $(REVB_SETTINGS) cut-analysis CUT_NAME=revb $(REVB_KEPT)

revb-signoff-run: revb-flag
	$(WHOLE_SIGNOFF) $(REVB_CONFIG) -j 8 --record

# Rev B's patch stage writes its chain list beside its netlist.
.PHONY: revb-spare-image revb-route-image
revb-spare-image revb-route-image: revb-%:
	$(MAKE) --no-print-directory $(REVB_SETTINGS) $* $(REVB_KEPT)

.PHONY: revb-scan-sim
revb-scan-sim:
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(REVB_WORK)/results/$(FINAL_STAGE).v SCAN_DIR=$(BUILD)/scan_revb
