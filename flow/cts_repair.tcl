# ---------------------------------------------------------------------------
# cts_repair.tcl : timing repair against the built clock tree
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The scan enable is left free in the layout, so that the links of the
# chains get hold repair. Sign-off times them in the shift mode.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
repair_timing_helper -setup
repair_timing_helper -hold

# Legalization
source [file join [file dirname [info script]] cell_padding.tcl]
detailed_placement
check_placement -verbose

# Figures
estimate_parasitics -placement
set stage_name 4_cts
source [file join [file dirname [info script]] stage_report.tcl]
