# ---------------------------------------------------------------------------
# check_regions.tcl : cell density of each floorplan region
# ---------------------------------------------------------------------------
# Run in openroad with CHECK_LEFS, CHECK_DEF and CHECK_LIMIT (percent).

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set limit $::env(CHECK_LIMIT)

proc box_microns {box} {
  global dbu
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}

source [file join [file dirname [info script]] core_extent.tcl]
lassign [lmap value [core_extent $block] { expr {$value / double($dbu)} }] core_x0 core_y0 core_x1 core_y1

# ---------------------------------------------------------------------------
# Macros and hard blockages
# ---------------------------------------------------------------------------
set obstacles {}
set groups [dict create group_a {} group_b {} state {}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [box_microns [$inst getBBox]]
  lappend obstacles $box
  set wrapper [lindex [split [$inst getName] ./] end-1]
  switch -regexp $wrapper {
    {^u_lb[0-3]$} { dict lappend groups group_a $box }
    {^u_lb[4-7]$} { dict lappend groups group_b $box }
    {^u_st[0-2]$} { dict lappend groups state $box }
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend obstacles [box_microns [$blockage getBBox]]
  }
}

set counts [lmap group {group_a group_b state} { llength [dict get $groups $group] }]
if {$counts ne {4 4 3}} {
  puts "REGIONS FAIL expected 4, 4 and 3 macros in group A, group B and the state SRAMs, found $counts"
  exit 1
}

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------
# The side columns are the macros flush with the core's west and east edges.
# Each column, and the centre between them, is split at half the core's
# height.
proc extent {boxes index function} {
  return [tcl::mathfunc::$function {*}[lmap box $boxes { lindex $box $index }]]
}

set all_macros [concat [dict get $groups group_a] [dict get $groups group_b] [dict get $groups state]]
set west_column [lmap box $all_macros { expr {abs([lindex $box 0] - $core_x0) < 0.01 ? $box : [continue]} }]
set east_column [lmap box $all_macros { expr {abs([lindex $box 2] - $core_x1) < 0.01 ? $box : [continue]} }]
if {[llength $west_column] == 0 || [llength $east_column] == 0} {
  puts "REGIONS FAIL no macro column stands on the core's west or east edge"
  exit 1
}
set west_x [extent $west_column 2 max]
set east_x [extent $east_column 0 min]
set split_y [expr {($core_y0 + $core_y1) / 2}]

set regions [dict create \
  west_upper   [list $core_x0 $split_y $west_x  $core_y1] \
  west_lower   [list $core_x0 $core_y0 $west_x  $split_y] \
  centre_upper [list $west_x  $split_y $east_x  $core_y1] \
  centre_lower [list $west_x  $core_y0 $east_x  $split_y] \
  east_upper   [list $east_x  $split_y $core_x1 $core_y1] \
  east_lower   [list $east_x  $core_y0 $core_x1 $split_y]]

# ---------------------------------------------------------------------------
# Free area
# ---------------------------------------------------------------------------
# The region less the macro footprints and hard blockages, as utilization is
# measured
dict for {region bounds} $regions {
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
  dict set free_area $region $free
  dict set cell_area $region 0.0
  dict set cell_count $region 0
}

# ---------------------------------------------------------------------------
# Cell area
# ---------------------------------------------------------------------------
# A cell counts in the region that holds its centre. The budget is the
# synthesized netlist's, so the cells that the layout adds (repair and tree
# buffers, ties, antenna diodes) are left out. Synthesis names every cell
# by its unit, or _N_ at the top.
set outside 0
set added   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]] ||
      [$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {(fill|decap|tapvpwrvgnd)} [$master getName]]} {
    continue
  }
  if {[string first . [$inst getName]] < 0 && ![regexp {^_\d+_$} [$inst getName]]} {
    incr added
    continue
  }
  lassign [box_microns [$inst getBBox]] cx0 cy0 cx1 cy1
  set x [expr {($cx0 + $cx1) / 2}]
  set y [expr {($cy0 + $cy1) / 2}]
  set home ""
  dict for {region bounds} $regions {
    lassign $bounds x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set home $region
      break
    }
  }
  if {$home eq ""} {
    incr outside
    continue
  }
  dict set cell_area $home [expr {[dict get $cell_area $home] + ($cx1 - $cx0) * ($cy1 - $cy0)}]
  dict incr cell_count $home
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
puts [format "%-12s %9s %9s %9s %9s %10s %8s %10s %8s  %s" \
  region x0_um y0_um x1_um y1_um free_mm2 cells cells_mm2 density result]
set failures 0
set total_free  0.0
set total_cells 0.0
set total_count 0
dict for {region bounds} $regions {
  set free  [dict get $free_area $region]
  set used  [dict get $cell_area $region]
  set count [dict get $cell_count $region]
  set density [expr {$free > 0 ? 100.0 * $used / $free : 100.0}]
  set total_free  [expr {$total_free + $free}]
  set total_cells [expr {$total_cells + $used}]
  incr total_count $count
  set result pass
  if {$density > $limit} {
    set result FAIL
    incr failures
  }
  puts [format "%-12s %9.2f %9.2f %9.2f %9.2f %10.4f %8d %10.4f %7.2f%%  %s" \
    $region {*}$bounds [expr {$free / 1e6}] $count [expr {$used / 1e6}] $density $result]
}
puts [format "%-12s %9s %9s %9s %9s %10.4f %8d %10.4f %7.2f%%" total "" "" "" "" \
  [expr {$total_free / 1e6}] $total_count [expr {$total_cells / 1e6}] [expr {100.0 * $total_cells / $total_free}]]

puts "$added cells added by the layout are not counted"
if {$outside > 0} {
  puts "REGIONS FAIL $outside cells lie outside the core"
  exit 1
}
if {$failures > 0} {
  puts "REGIONS FAIL $failures region(s) above $limit%"
  exit 1
}
puts "REGIONS PASS every region at $limit% or below"
