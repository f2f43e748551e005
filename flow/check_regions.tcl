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

source [file join [file dirname [info script]] regions.tcl]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
set groups [dict create group_a 0 group_b 0 state 0]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set wrapper [lindex [split [$inst getName] ./] end-1]
  switch -regexp $wrapper {
    {^u_lb[0-3]$} { dict incr groups group_a }
    {^u_lb[4-7]$} { dict incr groups group_b }
    {^u_st[0-2]$} { dict incr groups state }
  }
}
set counts [dict values $groups]
if {$counts ne {4 4 3}} {
  puts "REGIONS FAIL expected 4, 4 and 3 macros in group A, group B and the state SRAMs, found $counts"
  exit 1
}

# ---------------------------------------------------------------------------
# Regions and free area
# ---------------------------------------------------------------------------
set regions [floorplan_regions $block]
if {[string match no* $regions]} {
  puts "REGIONS FAIL $regions"
  exit 1
}
set obstacles [region_obstacles $block]
dict for {region bounds} $regions {
  dict set free_area  $region [region_free_area $bounds $obstacles]
  dict set cell_area  $region 0.0
  dict set cell_count $region 0
  dict set spare_count $region 0
}

# ---------------------------------------------------------------------------
# Cell area
# ---------------------------------------------------------------------------
# A cell counts in the region that holds its centre. The budget holds the
# synthesized netlist and the spare cells.
set outside 0
set added   0
foreach inst [$block getInsts] {
  if {![logic_cell $inst]} {
    continue
  }
  if {![budget_cell $inst]} {
    incr added
    continue
  }
  lassign [box_microns [$inst getBBox]] cx0 cy0 cx1 cy1
  set home [region_of $regions [expr {($cx0 + $cx1) / 2}] [expr {($cy0 + $cy1) / 2}]]
  if {$home eq ""} {
    incr outside
    continue
  }
  dict set cell_area $home [expr {[dict get $cell_area $home] + ($cx1 - $cx0) * ($cy1 - $cy0)}]
  dict incr cell_count $home
  if {[spare_cell $inst]} {
    dict incr spare_count $home
  }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
puts [format "%-12s %9s %9s %9s %9s %10s %8s %7s %10s %8s  %s" \
  region x0_um y0_um x1_um y1_um free_mm2 cells spares cells_mm2 density result]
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
  puts [format "%-12s %9.2f %9.2f %9.2f %9.2f %10.4f %8d %7d %10.4f %7.2f%%  %s" \
    $region {*}$bounds [expr {$free / 1e6}] $count [dict get $spare_count $region] [expr {$used / 1e6}] $density $result]
}
puts [format "%-12s %9s %9s %9s %9s %10.4f %8d %7d %10.4f %7.2f%%" total "" "" "" "" \
  [expr {$total_free / 1e6}] $total_count [tcl::mathop::+ {*}[dict values $spare_count]] \
  [expr {$total_cells / 1e6}] [expr {100.0 * $total_cells / $total_free}]]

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
