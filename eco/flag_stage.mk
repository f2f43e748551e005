# ---------------------------------------------------------------------------
# flag_stage.mk : release 1.3's metal-only stage on each revision
# ---------------------------------------------------------------------------
# The stage's input stamp reads this file, so only the stage is kept here.

# ---------------------------------------------------------------------------
# Metal-only stage
# ---------------------------------------------------------------------------
# The stage starts from release 1.2's final database only, as its hand-off
# manifest gives it, and writes 9_flag in the same work folder. Rev B takes
# the spares that rev A's report names.
FLAG_STAGE    = 9_flag
FLAG_THREADS  = 8
FLAG_MANIFEST ?= doc/handoff/release_1.2/seabreeze_tmo_reva.manifest
FLAG_PLAN     ?=

flag: $(FLOW_WORK)/flag.done

$(FLOW_WORK)/flag.inputs: $(FLOW_WORK)/patch.done $(FLAG_DIFF) FORCE
	$(call content_stamp,$(FLOW_RESULTS)/$(PATCH_STAGE).odb $(FLAG_DIFF) $(FLAG_NETLIST) $(FLAG_PLAN) eco/range_flag.tcl \
	  eco/register_diff.py eco/flag_stage.mk \
	  tools/eco.mk flow/global_route_prepare.tcl flow/cell_padding.tcl $(FUNC_SDC))

$(FLOW_WORK)/flag.done: $(FLOW_WORK)/flag.inputs
	$(call check_release_base,$(FLOW_RESULTS)/$(PATCH_STAGE).odb,$(FLAG_MANIFEST))
	mkdir -p $(FLOW_WORK)/logs
	FLAG_INPUT=$(abspath $(FLOW_RESULTS))/$(PATCH_STAGE).odb FLAG_DIFF=$(abspath $(FLAG_DIFF)) \
	  FLAG_SYNTH=$(abspath $(FLAG_NETLIST)) FLAG_LIBERTY=$(FLAG_LIBERTY) \
	  FLAG_PLAN=$(if $(FLAG_PLAN),$(abspath $(FLAG_PLAN))) FLAG_OUT=$(abspath $(FLOW_RESULTS))/$(FLAG_STAGE) \
	  FLAG_THREADS=$(FLAG_THREADS) $(ECO_ENVIRONMENT) \
	  $(call eco_session,$(FLOW_WORK),eco/range_flag.tcl,$(FLAG_STAGE)) > $(FLOW_WORK)/logs/$(FLAG_STAGE).out 2>&1 || \
	  (tail -20 $(FLOW_WORK)/logs/$(FLAG_STAGE).out; false)
	grep "^FLAG " $(FLOW_WORK)/logs/$(FLAG_STAGE).out
	test ! -s $(FLOW_RESULTS)/$(FLAG_STAGE)_drc.rpt
	cp -p $(FLOW_RESULTS)/$(PATCH_STAGE).sdc $(FLOW_RESULTS)/$(FLAG_STAGE).sdc
	cp -p $(FLOW_RESULTS)/$(PATCH_STAGE)_scan_chains.txt $(FLOW_RESULTS)/$(FLAG_STAGE)_scan_chains.txt
	cp -p $(FLOW_RESULTS)/$(PATCH_STAGE)_spare_cells.txt $(FLOW_RESULTS)/$(FLAG_STAGE)_spare_cells.txt
	$(call merge_gds,$(FLOW_RESULTS)/$(FLAG_STAGE).def,$(FLOW_RESULTS)/$(FLAG_STAGE)_merged.gds)
	$(call copy_pin_shapes,$(FLOW_RESULTS)/$(FLAG_STAGE)_merged.gds,$(FLOW_RESULTS)/$(FLAG_STAGE).gds)
	touch $@

# Rev B's stage in its own work folder, on its release 1.2 database.
REVB_SETTINGS += FLAG_MANIFEST=doc/handoff/release_1.2/seabreeze_tmo_revb.manifest \
  FLAG_PLAN=$(REVA_WORK)/results/$(FLAG_STAGE)_report.txt

revb-flag: revb-patch $(REVA_WORK)/flag.done
	$(MAKE) --no-print-directory $(REVB_SETTINGS) flag $(REVB_KEPT)

.PHONY: flag-diff flag-diff-bad flag revb-flag
