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

# laypnr's tree builder spends skew on slack unless -max_skew bounds it.
# The slew aim at the slow corner keeps the clock pins under 0.15 ns at the
# typical one. CTS_ARGS replaces the flow's own flags, so those that it
# would pass are repeated.
CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 0.20 -max_slew 0.15

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  OPENROAD_EXE=$(LAYOUT_EXE) \
  CTS_ARGS="$(CTS_ARGS)" \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
  $(ORFS_DIRS) \
  -o $(abspath $(FLOW_RESULTS))/1_2_yosys.v \
  -o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc

# laypnr writes its own database, which openroad can't read, so later
# steps and pictures take DEF.
define write_def
	ODB_FILE=$(abspath $(1)) DEF_FILE=$(abspath $(2)) $(LAYOUT_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(2).log 2>&1
endef

# ---------------------------------------------------------------------------
# Stage excerpts
# ---------------------------------------------------------------------------
# A stage excerpt holds the figures that the hooks print, then laypnr's own
# lines on the tree, repair, congestion, antennas, violations, wire length
# and run time. The congestion table is the last one of the log.
EXCERPT_MESSAGES = CTS-09(01|11|12|28)|RSZ-00(32|40|51)|GRT-(0015|0018|0116|0232|9010|9011|9012|1285)|ANT-000[12]|DRT-(0199|9910)|Total wire length|Elapsed time

stage_excerpt = mkdir -p $(FLOW_WORK)/excerpts; { \
  awk '/^STAGE FIGURES/, /^STAGE FIGURES END/' $(FLOW_WORK)/logs/$(1).log; \
  awk '/GRT-0096/ { table = ""; keep = 12 } keep > 0 { table = table $$0 "\n"; keep-- } END { printf "%s", table }' $(FLOW_WORK)/logs/$(1).log; \
  grep -h -E '$(EXCERPT_MESSAGES)' $(FLOW_WORK)/logs/$(1).log; \
  } > $(FLOW_WORK)/excerpts/$(2).txt
