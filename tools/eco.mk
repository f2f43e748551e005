# ---------------------------------------------------------------------------
# eco.mk : laypnr sessions of the ECO stage
# ---------------------------------------------------------------------------

ECO_THREADS = 4

# ---------------------------------------------------------------------------
# Repair options
# ---------------------------------------------------------------------------
# laypnr's setup repair may also move cells, rebuild logic and place a
# crowded die again, and its hold repair pads every endpoint that it finds
# too close for crosstalk. The ECO may only size and buffer at its own
# targets, so each of these is turned off.
ECO_SETUP_REPAIR = -sequence size,buffer -skip_placing_again
ECO_HOLD_REPAIR  = -hold_missed_only -skip_cell_moves -skip_placing_again

# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------
# A session runs a script through the flow's run target on the layout folder
# given as the first argument, so that a broken copy of the layout can be
# repaired beside the real one. Arguments: folder, script, log name.
eco_session = ECO_SETUP_REPAIR="$(ECO_SETUP_REPAIR)" ECO_HOLD_REPAIR="$(ECO_HOLD_REPAIR)" \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  OPENROAD_EXE=$(LAYOUT_EXE) \
  NUM_CORES=$(ECO_THREADS) \
  WORK_HOME=$(abspath $(1)) \
  RESULTS_DIR=$(abspath $(1))/results \
  LOG_DIR=$(abspath $(1))/logs \
  REPORTS_DIR=$(abspath $(1))/reports \
  OBJECTS_DIR=$(abspath $(1))/objects \
  run RUN_SCRIPT=$(abspath $(2)) RUN_LOG_NAME_STEM=$(3)
