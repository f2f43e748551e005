# ---------------------------------------------------------------------------
# flow.mk : gatesyn and laypnr commands for the layout targets
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
SYNTH_THREADS = 4
SYNTH_LOG     = $(FLOW_SYNTH)/synth.log

define run_synthesis
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)" \
	SYNTH_TECH_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	SYNTH_LEFS="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)" \
	SYNTH_RTL="$(RTL_FILES)" \
	SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_OUT_DIR=$(FLOW_SYNTH) \
	gatesyn tools/synth.tcl > $(SYNTH_LOG) 2>&1 || (tail -20 $(SYNTH_LOG); false)
	grep -h "FLOW-040" $(SYNTH_LOG)
endef

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
# The stock flow runs on laypnr. It takes the netlist as given, and -o keeps
# it from rebuilding the netlist itself from the RTL.
LAYOUT_EXE = /usr/local/bin/laypnr

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  OPENROAD_EXE=$(LAYOUT_EXE) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
  $(ORFS_DIRS) \
  -o $(abspath $(FLOW_RESULTS))/1_2_yosys.v \
  -o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc

# laypnr writes its own database, which openroad can't read, so later
# steps and pictures take DEF.
define write_def
	ODB_FILE=$(abspath $(1)) DEF_FILE=$(abspath $(2)) $(LAYOUT_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(2).log 2>&1
endef
