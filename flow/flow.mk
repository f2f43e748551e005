# ---------------------------------------------------------------------------
# flow.mk : synthesis, placement, clock tree and routing targets
# ---------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow

FLOW_WORK   ?= build/flow/seabreeze_tmo
FLOW_SYNTH   = $(FLOW_WORK)/synth
FLOW_RESULTS = $(FLOW_WORK)/results
MACRO_VIEWS  = $(FLOW_WORK)/macros
KIT_LIBS     = $(PDK_ROOT)/sky130A/libs.ref

ORFS_DIRS = \
  WORK_HOME=$(abspath $(FLOW_WORK)) \
  RESULTS_DIR=$(abspath $(FLOW_RESULTS)) \
  LOG_DIR=$(abspath $(FLOW_WORK))/logs \
  REPORTS_DIR=$(abspath $(FLOW_WORK))/reports \
  OBJECTS_DIR=$(abspath $(FLOW_WORK))/objects

RTL_FILES    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC      = constraints/seabreeze_tmo_func.sdc
SYNTH_NETLIST = $(FLOW_SYNTH)/seabreeze_tmo.v

SRAM_MASTERS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS    = $(foreach master,$(SRAM_MASTERS),$(MACRO_VIEWS)/$(master)_TT_1p8V_25C.lib)
SRAM_LEFS    = $(foreach master,$(SRAM_MASTERS),$(MACRO_VIEWS)/$(master).lef)

include tools/flow.mk

.PHONY: synth floorplan place place-spares place-repair cts global-route route final place-image route-image spare-image check-floorplan FORCE

# ---------------------------------------------------------------------------
# Hook scripts by stage
# ---------------------------------------------------------------------------
CTS_SCRIPTS          = flow/cts_prepare.tcl flow/cts_repair.tcl flow/cell_padding.tcl flow/stage_report.tcl
GLOBAL_ROUTE_SCRIPTS = flow/global_route_prepare.tcl flow/global_route_finish.tcl flow/cell_padding.tcl flow/stage_report.tcl
FINAL_SCRIPTS        = flow/final_figures.tcl flow/stage_report.tcl flow/gds_pins.py
SPARE_SCRIPTS        = flow/spare_cells.tcl flow/regions.tcl flow/core_extent.tcl

# ---------------------------------------------------------------------------
# Input stamps
# ---------------------------------------------------------------------------
# A stamp holds the hashes of a stage's inputs and is rewritten only when
# one of them changes, so a stage reruns on a change of content alone. Each
# check writes a file of its own first, so that make calls that run side by
# side (the test lanes) can check one stamp at the same time.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new.$$$$ && if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

$(FLOW_WORK)/synth.inputs: FORCE | $(SRAM_LIBS) $(SRAM_LEFS)
	$(call content_stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/flow.mk $(SRAM_LIBS))

$(FLOW_WORK)/floorplan.inputs: $(FLOW_WORK)/synth.done FORCE
	$(call content_stamp,$(SYNTH_NETLIST) $(FUNC_SDC) tools/flow.mk flow/config.mk flow/floorplan.tcl flow/gap_blockages.tcl flow/scan.tcl flow/pdn.tcl $(SRAM_LEFS))

$(FLOW_WORK)/place.inputs: $(FLOW_WORK)/floorplan.done FORCE
	$(call content_stamp,$(FLOW_RESULTS)/2_floorplan.odb $(FUNC_SDC) tools/flow.mk flow/config.mk flow/global_place_finish.tcl flow/sram_registers.tcl flow/scan_stitch.tcl flow/cell_padding.tcl flow/place_repair.tcl $(SPARE_SCRIPTS))

$(FLOW_WORK)/cts.inputs: $(FLOW_WORK)/place.done FORCE
	$(call content_stamp,$(FLOW_RESULTS)/3_place.odb $(FUNC_SDC) tools/flow.mk flow/config.mk $(CTS_SCRIPTS))

$(FLOW_WORK)/grt.inputs: $(FLOW_WORK)/cts.done FORCE
	$(call content_stamp,$(FLOW_RESULTS)/4_cts.odb tools/flow.mk flow/config.mk $(GLOBAL_ROUTE_SCRIPTS))

$(FLOW_WORK)/route.inputs: $(FLOW_WORK)/grt.done FORCE
	$(call content_stamp,$(FLOW_RESULTS)/5_1_grt.odb tools/flow.mk flow/config.mk)

$(FLOW_WORK)/final.inputs: $(FLOW_WORK)/route.done FORCE
	$(call content_stamp,$(FLOW_RESULTS)/5_route.odb tools/flow.mk flow/config.mk $(FINAL_SCRIPTS))

# ---------------------------------------------------------------------------
# SRAM views
# ---------------------------------------------------------------------------
# Run-time copies of the kit's views: the Liberty with a slew limit of
# 0.5 ns on every SRAM input in place of its 0.04 ns on address and mask
# pins, which no cell drives, and the LEF with a gate area on every input
# for antenna repair.
$(MACRO_VIEWS)/%_TT_1p8V_25C.lib: $(KIT_LIBS)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib flow/flow.mk
	@mkdir -p $(@D)
	sed -e 's/max_transition *: *0.04 *;/max_transition : 0.5 ;/' \
	    -e '/^ *\(bus(din[01])\|pin(csb[01])\|pin(web0)\|pin(clk[01])\) *{/a\        max_transition : 0.5 ;' $< > $@

$(MACRO_VIEWS)/%.lef: $(KIT_LIBS)/sky130_sram_macros/lef/%.lef flow/flow.mk
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
# Each stage from the clock tree on leaves its excerpt for the run records,
# also when it fails.
run_stage = $(ORFS) $(1); status=$$?; $(call stage_excerpt,$(2),$(3)); exit $$status

synth: $(FLOW_WORK)/synth.done

$(FLOW_WORK)/synth.done: $(FLOW_WORK)/synth.inputs
	@mkdir -p $(FLOW_SYNTH) $(FLOW_RESULTS)
	$(run_synthesis)
	cp -p $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_synth.v
	cp -p $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp -p $(FUNC_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	cat $(FLOW_SYNTH)/synth_units.txt
	touch $@

floorplan: $(FLOW_WORK)/floorplan.done

$(FLOW_WORK)/floorplan.done: $(FLOW_WORK)/floorplan.inputs
	$(ORFS) do-1_synth
	$(ORFS) do-floorplan
	$(call write_def,$(FLOW_RESULTS)/2_floorplan.odb,$(FLOW_RESULTS)/2_floorplan.def)
	head -4 $(FLOW_WORK)/floorplan_size.mk
	touch $@

# The spare cells are a stage of their own between global placement and
# repair. It reads 3_3_place_gp.odb and writes 3_3_spares.odb, which repair
# reads in its place. The targets place-spares and place-repair run either
# step again alone, from the database of the step before it.
SPARE_STAGE  = $(call run_stage,run RUN_SCRIPT=$(abspath flow/spare_cells.tcl) RUN_LOG_NAME_STEM=3_3_spares,3_3_spares,3_3_spares)
REPAIR_STAGE = $(ORFS) run RUN_SCRIPT=$(abspath flow/place_repair.tcl) RUN_LOG_NAME_STEM=3_4_place_resized

place: $(FLOW_WORK)/place.done

$(FLOW_WORK)/place.done: $(FLOW_WORK)/place.inputs
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(SPARE_STAGE)
	$(REPAIR_STAGE)
	$(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc
	$(call write_def,$(FLOW_RESULTS)/3_place.odb,$(FLOW_RESULTS)/3_place.def)
	touch $@

place-spares:
	$(SPARE_STAGE)

place-repair:
	$(REPAIR_STAGE)

cts: $(FLOW_WORK)/cts.done

$(FLOW_WORK)/cts.done: $(FLOW_WORK)/cts.inputs
	$(call run_stage,do-cts,4_1_cts,4_cts)
	$(call write_def,$(FLOW_RESULTS)/4_cts.odb,$(FLOW_RESULTS)/4_cts.def)
	touch $@

# Global routing is a stage of its own, so that its congestion and slack
# can be judged before the long detailed route starts.
global-route: $(FLOW_WORK)/grt.done

$(FLOW_WORK)/grt.done: $(FLOW_WORK)/grt.inputs
	$(call run_stage,do-5_1_grt,5_1_grt,5_1_grt)
	touch $@

route: $(FLOW_WORK)/route.done

$(FLOW_WORK)/route.done: $(FLOW_WORK)/route.inputs
	$(call run_stage,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_2_route,5_route)
	$(call write_def,$(FLOW_RESULTS)/5_route.odb,$(FLOW_RESULTS)/5_route.def)
	@violations=$$(grep -c "violation type" $(FLOW_WORK)/reports/5_route_drc.rpt); \
	  if [ $$violations -gt 0 ]; then echo "Detailed routing left $$violations violations."; exit 1; fi
	touch $@

# The final stage writes the DEF, netlist and GDS of the routed layout. The
# ECO stage of flow/eco.mk follows it, and its 7_eco is release 1.1's
# layout. Release 1.2's patch stage (eco/eco.mk) starts from it and writes
# 8_patch. Release 1.3's metal-only stage (eco/flag.mk) starts from that,
# and its 9_flag is the layout that sign-off and the later steps read.
BASE_STAGE  = 7_eco
FINAL_STAGE = 9_flag

final: $(FLOW_WORK)/eco.done

$(FLOW_WORK)/final.done: $(FLOW_WORK)/final.inputs
	$(call run_stage,do-finish,6_report,6_final)
	$(ORFS) do-gds
	$(call copy_pin_shapes,$(FLOW_RESULTS)/6_1_merged.gds,$(FLOW_RESULTS)/6_final.gds)
	touch $@

# ---------------------------------------------------------------------------
# GDS merge and pins
# ---------------------------------------------------------------------------
# The final stage merges through the flow's own target, which reads
# 6_final.def only, so later stages call the same merge script on their DEF.
GDS_CELL_FILES = $(wildcard $(FLOW_HOME)/platforms/sky130hd/gds/*.gds) \
                 $(foreach master,$(SRAM_MASTERS),$(KIT_LIBS)/sky130_sram_macros/gds/$(master).gds)

define merge_gds
	klayout -zz -rd design_name=seabreeze_tmo -rd in_def=$(abspath $(1)) \
	  -rd in_files="$(GDS_CELL_FILES)" -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=$(abspath $(FLOW_WORK))/objects/klayout.lyt -rd out_file=$(abspath $(2)) \
	  -r $(FLOW_HOME)/util/def2stream.py > $(2).log 2>&1 || (tail -20 $(2).log; false)
endef

define copy_pin_shapes
	klayout -zz -rd in_gds=$(1) -rd out_gds=$(2) -r flow/gds_pins.py > $(2).log 2>&1 || (cat $(2).log; false)
	cat $(2).log
endef

# ---------------------------------------------------------------------------
# Pictures and floorplan check
# ---------------------------------------------------------------------------
PLACE_IMAGE = $(FLOW_WORK)/seabreeze_tmo_place.png
LAYOUT_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
              $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
              $(SRAM_LEFS)

place-image: $(PLACE_IMAGE)

$(PLACE_IMAGE): $(FLOW_WORK)/place.done
	printf '%s\n' $(foreach lef,$(LAYOUT_LEFS),'read_lef $(lef)') \
	  'read_def $(FLOW_RESULTS)/3_place.def' \
	  'save_image -width 800 $(foreach hidden,Nets/Power Nets/Ground Layers/li1 Layers/met1,-display_option {$(hidden) false}) $@' \
	  > $(FLOW_WORK)/place_image.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(FLOW_WORK)/place_image.tcl > $(FLOW_WORK)/place_image.log 2>&1

ROUTE_IMAGE = $(FLOW_WORK)/seabreeze_tmo_route.png

route-image: $(ROUTE_IMAGE)

$(ROUTE_IMAGE): $(FLOW_WORK)/flag.done
	printf '%s\n' $(foreach lef,$(LAYOUT_LEFS),'read_lef $(lef)') \
	  'read_def $(FLOW_RESULTS)/$(FINAL_STAGE).def' \
	  'save_image -width 640 $(foreach hidden,Nets/Power Nets/Ground,-display_option {$(hidden) false}) $@' \
	  > $(FLOW_WORK)/route_image.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(FLOW_WORK)/route_image.tcl > $(FLOW_WORK)/route_image.log 2>&1

# The free spare cells in red and the used ones in blue over the placed
# logic, on the final layout
SPARE_IMAGE = $(FLOW_WORK)/seabreeze_tmo_spares.png

spare-image: $(SPARE_IMAGE)

$(SPARE_IMAGE): $(FLOW_WORK)/flag.done flow/spare_map.py
	python3 flow/spare_map.py $(FLOW_RESULTS)/$(FINAL_STAGE).def $@ 640

# The specification's starting utilization: 54% for rev A, within half a
# point, and 58% or more for rev B. Once placed, with the spare cells
# counted, 54% and 58% or more.
CHECK_UTILIZATION_MIN ?= 53.5
CHECK_UTILIZATION_MAX ?= 54.5
CHECK_SPARE_UTILIZATION_MIN ?= 54

check-floorplan: $(FLOW_WORK)/place.done
	for stage in floorplan place; do \
	  CHECK_LEFS="$(LAYOUT_LEFS)" \
	  CHECK_DEF=$(FLOW_RESULTS)/$$( [ $$stage = floorplan ] && echo 2_floorplan || echo 3_place ).def \
	  CHECK_STAGE=$$stage \
	  CHECK_SETTINGS=flow/config.mk \
	  CHECK_UTILIZATION_MIN=$(CHECK_UTILIZATION_MIN) CHECK_UTILIZATION_MAX=$(CHECK_UTILIZATION_MAX) \
	  CHECK_SPARE_UTILIZATION_MIN=$(CHECK_SPARE_UTILIZATION_MIN) \
	  openroad -no_init -no_splash -exit flow/check_floorplan.tcl || exit 1; \
	done
