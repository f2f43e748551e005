# ---------------------------------------------------------------------------
# pin_report.tcl : top-level pin table and edge checks
# ---------------------------------------------------------------------------
# Run in openroad with CHECK_LEFS, CHECK_DEF and PIN_REPORT, the table to
# write. Coordinates are in um, x and y at the lower left of each shape.

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc box_microns {box} {
  global dbu
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}

lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
source [file join [file dirname [info script]] core_extent.tcl]
lassign [lmap value [core_extent $block] { expr {$value / double($dbu)} }] core_x0 core_y0 core_x1 core_y1

# The north row is every macro whose top edge lies on the core's top edge.
set north_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [box_microns [$inst getBBox]]
    if {abs([lindex $box 3] - $core_y1) < 0.01} {
      lappend north_row [list [$inst getName] {*}$box]
    }
  }
}

# ---------------------------------------------------------------------------
# Pin table
# ---------------------------------------------------------------------------
set report [open $::env(PIN_REPORT) w]
puts $report [format "# %s, die %.3f %.3f %.3f %.3f um" [$block getName] $die_x0 $die_y0 $die_x1 $die_y1]
puts $report [format "%-20s %-6s %-6s %10s %10s %8s %8s" pin edge layer x y width height]

set faults {}
set shapes 0
set supply_shapes [dict create]
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
  set bterm  [$block findBTerm $name]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set placed 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      set placed 1
      set layer [[$box getTechLayer] getName]
      lassign [box_microns $box] x0 y0 x1 y1

      # A shape belongs to the die edge that it touches.
      set distances [dict create west [expr {$x0 - $die_x0}] east [expr {$die_x1 - $x1}] \
                                 south [expr {$y0 - $die_y0}] north [expr {$die_y1 - $y1}]]
      lassign [lsort -real -stride 2 -index 1 $distances] edge distance
      if {$distance > 0.001} {
        set edge inside
      }
      puts $report [format "%-20s %-6s %-6s %10.3f %10.3f %8.3f %8.3f" \
        $name $edge $layer $x0 $y0 [expr {$x1 - $x0}] [expr {$y1 - $y0}]]

      # Assigned edges
      if {$supply} {
        set expected {west east}
      } else {
        switch -glob $name {
          s_axis_*   { set expected west }
          m_axis_*   { set expected east }
          core_clk   -
          core_rst_n -
          scan_*     { set expected north }
          default    { set expected none }
        }
      }
      if {$edge ni $expected} {
        lappend faults "$name on the $edge edge, expected [join $expected { or }]"
      }
      if {$supply} {
        dict incr supply_shapes $edge
        if {$layer ne "met5"} {
          lappend faults "$name on $layer, expected met5"
        }
      }

      # North pins clear of the north row
      if {$edge eq "north"} {
        foreach macro $north_row {
          lassign $macro macro_name macro_x0 macro_y0 macro_x1
          if {$x1 > $macro_x0 && $x0 < $macro_x1} {
            lappend faults [format "%s at x = %.3f over %s" $name $x0 $macro_name]
          }
        }
      }
    }
  }
  if {!$placed} {
    lappend faults "$name has no pin shape"
  }
}
close $report

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
puts "$shapes pin shapes of [llength [$block getBTerms]] pins written to $::env(PIN_REPORT)"
puts "north row: [join [lmap macro $north_row { lindex $macro 0 }] {, }]"
if {[dict size $supply_shapes] == 0} {
  puts "note  the DEF has no supply pins"
} else {
  puts "supply shapes: [join [lmap {edge count} $supply_shapes { list $edge $count }] {, }]"
}
foreach fault $faults {
  puts "FAIL  $fault"
}
if {[llength $faults] > 0} {
  puts "PINS FAIL [llength $faults] fault(s)"
  exit 1
}
puts "PINS PASS every pin on its assigned edge, none over the north row"
