# ---------------------------------------------------------------------------
# regions.tcl : floorplan regions, free area and budget cells
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] core_extent.tcl]

# Macro footprints and hard blockages, in microns
proc region_obstacles {block} {
  set dbu [$block getDbUnitsPerMicron]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend obstacles [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      set box [$blockage getBBox]
      lappend obstacles [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
    }
  }
  return $obstacles
}

# The side columns are the macros flush with the core's west and east edges.
# Each column, and the centre between them, is split at half the core's
# height. Returns a dict of region name to {x0 y0 x1 y1} in microns, or an
# error message that starts with "no".
proc floorplan_regions {block} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value [core_extent $block] { expr {$value / double($dbu)} }] core_x0 core_y0 core_x1 core_y1

  set west_x $core_x1
  set east_x $core_x0
  set west_found 0
  set east_found 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    if {abs($x0 - $core_x0) < 0.01} {
      set west_x [expr {$west_found ? max($west_x, $x1) : $x1}]
      set west_found 1
    }
    if {abs($x1 - $core_x1) < 0.01} {
      set east_x [expr {$east_found ? min($east_x, $x0) : $x0}]
      set east_found 1
    }
  }
  if {!$west_found || !$east_found} {
    return "no macro column stands on the core's west or east edge"
  }
  set split_y [expr {($core_y0 + $core_y1) / 2}]

  return [dict create \
    west_upper   [list $core_x0 $split_y $west_x  $core_y1] \
    west_lower   [list $core_x0 $core_y0 $west_x  $split_y] \
    centre_upper [list $west_x  $split_y $east_x  $core_y1] \
    centre_lower [list $west_x  $core_y0 $east_x  $split_y] \
    east_upper   [list $east_x  $split_y $core_x1 $core_y1] \
    east_lower   [list $east_x  $core_y0 $core_x1 $split_y]]
}

# The region less the macro footprints and hard blockages, as utilization is
# measured
proc region_free_area {bounds obstacles} {
  lassign $bounds x0 y0 x1 y1
  set free [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach obstacle $obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    set overlap_x [expr {min($x1, $ox1) - max($x0, $ox0)}]
    set overlap_y [expr {min($y1, $oy1) - max($y0, $oy0)}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      set free [expr {$free - $overlap_x * $overlap_y}]
    }
  }
  return $free
}

# Region that holds a point, or ""
proc region_of {regions x y} {
  dict for {region bounds} $regions {
    lassign $bounds x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $region
    }
  }
  return ""
}

# Standard cell other than taps, fill and decap
proc logic_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [string match CORE* [$master getType]] &&
                [$master getType] ni {CORE_WELLTAP CORE_SPACER} &&
                ![regexp {(fill|decap|tapvpwrvgnd)} [$master getName]]}]
}

# The budget counts the synthesized netlist and the spare cells. Synthesis
# names every cell by its unit, or _N_ at the top, and the spare stage names
# its cells spare_g<group>_<cell>. The other cells that the layout adds
# (repair and tree buffers, ties, antenna diodes) are left out.
proc budget_cell {inst} {
  set name [$inst getName]
  return [expr {[string first . $name] >= 0 || [regexp {^_\d+_$} $name] || [regexp {^spare_g\d+_} $name]}]
}

proc spare_cell {inst} {
  return [regexp {^spare_g\d+_} [$inst getName]]
}
