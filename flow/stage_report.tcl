# ---------------------------------------------------------------------------
# stage_report.tcl : slack, skew and area figures of a stage
# ---------------------------------------------------------------------------
# The calling hook sets stage_name. Figures go to the log between two
# marker lines, and the worst paths to a file of their own.

set excerpt_dir [file join $::env(WORK_HOME) excerpts]
file mkdir $excerpt_dir
set path_file [file join $excerpt_dir ${stage_name}_paths.txt]

puts "STAGE FIGURES $stage_name"

# ---------------------------------------------------------------------------
# Slack by corner
# ---------------------------------------------------------------------------
foreach corner $::env(CORNERS) {
  puts "Setup slack by group, $corner corner"
  report_checks -path_delay max -scenes $corner -format slack_only
  puts "Hold slack by group, $corner corner"
  report_checks -path_delay min -scenes $corner -format slack_only
}
report_tns
report_tns -min
report_clock_skew
report_clock_skew -hold

# ---------------------------------------------------------------------------
# Worst paths
# ---------------------------------------------------------------------------
set fields {slew capacitance fanout}
report_checks -path_delay max -scenes slow -group_path_count 1 -fields $fields -digits 3 > $path_file
report_checks -path_delay min -scenes fast -group_path_count 1 -fields $fields -digits 3 >> $path_file

# ---------------------------------------------------------------------------
# Area
# ---------------------------------------------------------------------------
# Utilization counts the standard cells without taps and fill, over the core
# less the SRAM footprints.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core      [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
puts [format "Cells %d, cell area %.0f um2, utilization %.1f%%" \
  $cells $cell_area [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
report_design_area

puts "STAGE FIGURES END"
