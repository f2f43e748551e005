# ---------------------------------------------------------------------------
# final_figures.tcl : figures of the routed design on extracted wires
# ---------------------------------------------------------------------------

set stage_name 6_final
source [file join [file dirname [info script]] stage_report.tcl]
