# ---------------------------------------------------------------------------
# config.mk : layout settings for seabreeze_tmo on sky130hd
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
export DESIGN_NAME     = seabreeze_tmo
export DESIGN_NICKNAME = seabreeze_tmo
export PLATFORM        = sky130hd

# WORK_HOME is the layout's work folder, build/flow/seabreeze_tmo.
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
MACRO_VIEWS  := $(WORK_HOME)/macros
KIT_LIBS     := $(PDK_ROOT)/sky130A/libs.ref

export SDC_FILE      = $(PROJECT_ROOT)/constraints/seabreeze_tmo_func.sdc
export FLOW_SDC      = $(SDC_FILE)
export VERILOG_FILES = $(WORK_HOME)/synth/seabreeze_tmo.v

# Runs repeat exactly only with a fixed thread count.
export NUM_CORES = 8

# ---------------------------------------------------------------------------
# Libraries and macros
# ---------------------------------------------------------------------------
SRAM_MASTERS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# The macro views are run-time copies: the Liberty without the 0.04 ns slew
# limit on address and mask pins, and the LEF with a gate area on each input
# so that antenna repair protects them.
SRAM_LIBS = $(foreach master,$(SRAM_MASTERS),$(MACRO_VIEWS)/$(master)_TT_1p8V_25C.lib)

export ADDITIONAL_LEFS = $(foreach master,$(SRAM_MASTERS),$(MACRO_VIEWS)/$(master).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export ADDITIONAL_GDS  = $(foreach master,$(SRAM_MASTERS),$(KIT_LIBS)/sky130_sram_macros/gds/$(master).gds)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Die and core come from the synthesized cell area, worked out by
# flow/floorplan.tcl after synthesis and kept in the file included here.
-include $(WORK_HOME)/floorplan_size.mk

# The macro arrangement, described in flow/floorplan.tcl, and the narrowest
# gap between macro columns that rev B may keep, which bounds the width
export FLOORPLAN_ARRANGEMENT ?= spine
export FLOORPLAN_MIN_GAP     ?= 20

export POST_SYNTH_TCL      = $(PROJECT_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/scan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export PDN_TCL             = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_PDN_TCL        = $(PROJECT_ROOT)/flow/pdn.tcl

# The met4 straps stand three times further apart than the first grid's, to
# give the channels back the met2 and met3 tracks that the via stacks at
# each rail take; IR drop stays under 0.5%.
export PDN_STRAP_PITCH ?= 81.42

# The floorplan gives each SRAM its own port 1 tie in the nearest gap, so
# the flow's own tie splitting is left out.
export SKIP_REPAIR_TIE_FANOUT = 1

# Taps come from the platform's script, a checkerboard at 14 um in rows cut
# at the 2 um SRAM halos.

export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export IO_PLACER_H       = met3
export IO_PLACER_V       = met2

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# Cells take 54% of the free core. The placer aims just above that, so that
# the pyramid logic spreads over the centre rather than packing the
# passages beside u_st2, and leaves room for repair and the tree.
export PLACE_DENSITY ?= 0.57

export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/cell_padding.tcl

# Spare cell groups, one to each tile of logic no larger than the pitch in
# each region, and more where logic lies beyond the reach of any group. A
# region takes only the groups that its budget leaves room for.
export SPARE_PITCH        ?= 170
export SPARE_REACH        ?= 150
export SPARE_MIN_CELLS    ?= 40
export SPARE_REGION_LIMIT ?= 60

# Legalization moves cells across region edges after the spare stage. It
# added 0.09 points to rev B's centre upper region, so a region is filled
# with spares only up to 0.25 points below its budget.
export SPARE_REGION_MARGIN ?= 0.25

# The chains are stitched by location once global placement has put the
# flops in their places, ahead of repair and legalization.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/global_place_finish.tcl

# Repair aims below the slew and capacitance limits, so that the extracted
# wires of the routed design keep every pin under them.
export SLEW_MARGIN = 40
export CAP_MARGIN  = 10

# ---------------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------------
# Repair runs in the hook, after the constraints are read again against the
# built tree.
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/cts_prepare.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The platform RC reads some long nets optimistic against the sign-off
# extraction, so repair keeps a margin. A margin of 0.35 ns added enough
# buffers to overflow global routing in the first floorplan.
export SETUP_SLACK_MARGIN = 0.25
export HOLD_SLACK_MARGIN  = 0.10

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
export MIN_CLK_ROUTING_LAYER = met3
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_ROOT)/flow/global_route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/global_route_finish.tcl

# Antennas are repaired once, with a margin, in the hook.
export SKIP_ANTENNA_REPAIR = 1

# ---------------------------------------------------------------------------
# Fill and final
# ---------------------------------------------------------------------------
export FILL_CELLS = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8

# Static drop is left to sign-off, which feeds the grid at the supply pins.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_figures.tcl
