# ---------------------------------------------------------------------------
# global_route_finish.tcl : antenna repair and figures after global routing
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
# A margin of 30% below the ratio limits covers the wire that detailed
# routing adds to each net.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file [file join $::env(REPORTS_DIR) grt_antennas.log]

# ---------------------------------------------------------------------------
# Slew and capacitance
# ---------------------------------------------------------------------------
# Setup repair and antenna repair leave new long nets that the flow's own
# design repair has not seen, so it runs once more on the global routes.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
set stage_name 5_1_grt
source [file join [file dirname [info script]] stage_report.tcl]
