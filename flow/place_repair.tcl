# ---------------------------------------------------------------------------
# place_repair.tcl : the flow's repair step on the spare database
# ---------------------------------------------------------------------------

# The flow's repair script names the global placement's database, but opens
# nothing over a design that is already open. The spare stage's database is
# opened first, so that repair starts from it and the global placement's
# own database stays as that stage left it.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables place
load_design 3_3_spares.odb 2_floorplan.sdc

source $::env(SCRIPTS_DIR)/resize.tcl
