# ---------------------------------------------------------------------------
# gap_blockages.tcl : rows and soft blockages in gaps between macros
# ---------------------------------------------------------------------------
# Sourced by the floorplan of each revision once the macros stand and the
# rows are cut. It treats each gap between two macros of a row whose pins
# face the same channel, where the pins of both meet.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set mouth_depth 50.0
set gap_rows_removed 0

set gap_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend gap_macros $inst
  }
}

foreach left $gap_macros {
  set left_box [$left getBBox]
  foreach right $gap_macros {
    set right_box [$right getBBox]
    set gap_x0 [expr {[$left_box xMax] / double($dbu)}]
    set gap_x1 [expr {[$right_box xMin] / double($dbu)}]
    set gap_width [expr {$gap_x1 - $gap_x0}]
    if {$gap_width <= 0 || $gap_width > 300.0 || abs([$right_box yMin] - [$left_box yMin]) > 20 * $dbu} {
      continue
    }
    set left_pins  [expr {[$left getOrient] in {R0 MY} ? "S" : "N"}]
    set right_pins [expr {[$right getOrient] in {R0 MY} ? "S" : "N"}]
    if {$left_pins ne $right_pins} {
      continue
    }
    set y_low  [expr {max([$left_box yMin], [$right_box yMin]) / double($dbu)}]
    set y_high [expr {min([$left_box yMax], [$right_box yMax]) / double($dbu)}]

    # A narrow gap holds no rows. Its row pieces would lie between two
    # macros, where a met4 strap of each supply cannot be guaranteed at the
    # 81.42 um pitch, and it is left to the pins and the wires that pass.
    if {$gap_width < 100.0} {
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] >= [$left_box xMax] && [$row_box xMax] <= [$right_box xMin] &&
            [$row_box yMax] > [expr {round($y_low * $dbu)}] && [$row_box yMin] < [expr {round($y_high * $dbu)}]} {
          odb::dbRow_destroy $row
          incr gap_rows_removed
        }
      }
      continue
    }

    # A wider gap keeps its rows, and global placement stays out of the end
    # that opens on the channel.
    if {$left_pins eq "S"} {
      create_blockage -region [list $gap_x0 $y_low $gap_x1 [expr {$y_low + $mouth_depth}]] -soft
    } else {
      create_blockage -region [list $gap_x0 [expr {$y_high - $mouth_depth}] $gap_x1 $y_high] -soft
    }
  }
}
utl::info FLW 910 "Row pieces removed from narrow gaps: $gap_rows_removed."
