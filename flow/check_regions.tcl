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

lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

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
# The groups share the west part of the core. They divide at the middle of
# the space between group A's lowest macros and group B's highest, and end
# half way across the gap to the state SRAMs. The east region is the rest.
proc extent {boxes index function} {
  return [tcl::mathfunc::$function {*}[lmap box $boxes { lindex $box $index }]]
}

set line_buffers [concat [dict get $groups group_a] [dict get $groups group_b]]
set buffers_east [extent $line_buffers 2 max]
set state_west   [extent [dict get $groups state] 0 min]
if {$state_west < $buffers_east} {
  puts "REGIONS FAIL the state SRAMs do not lie east of the line buffers"
  exit 1
}
set split_x [expr {($buffers_east + $state_west) / 2}]
set split_y [expr {([extent [dict get $groups group_a] 1 min] + [extent [dict get $groups group_b] 3 max]) / 2}]

set regions [dict create \
  group_a [list $core_x0 $split_y $split_x $core_y1] \
  group_b [list $core_x0 $core_y0 $split_x $split_y] \
  east    [list $split_x $core_y0 $core_x1 $core_y1]]

# ---------------------------------------------------------------------------
# Free area
# ---------------------------------------------------------------------------
# Row area inside the region, less the parts of each row that a macro or a
# hard blockage covers
dict for {region bounds} $regions {
  lassign $bounds x0 y0 x1 y1
  set free 0.0
  foreach row [$block getRows] {
    lassign [box_microns [$row getBBox]] row_x0 row_y0 row_x1 row_y1
    set height [expr {min($row_y1, $y1) - max($row_y0, $y0)}]
    set left   [expr {max($row_x0, $x0)}]
    set right  [expr {min($row_x1, $x1)}]
    if {$height <= 0 || $right <= $left} {
      continue
    }

    set covered {}
    foreach obstacle $obstacles {
      lassign $obstacle ox0 oy0 ox1 oy1
      if {$ox0 < $right && $ox1 > $left && $oy0 < $row_y1 && $oy1 > $row_y0} {
        lappend covered [list [expr {max($ox0, $left)}] [expr {min($ox1, $right)}]]
      }
    }
    set open_length [expr {$right - $left}]
    set reach $left
    foreach span [lsort -real -index 0 $covered] {
      lassign $span start end
      set start [expr {max($start, $reach)}]
      if {$end > $start} {
        set open_length [expr {$open_length - ($end - $start)}]
        set reach $end
      }
    }
    set free [expr {$free + $open_length * $height}]
  }
  dict set free_area $region $free
  dict set cell_area $region 0.0
  dict set cell_count $region 0
}

# ---------------------------------------------------------------------------
# Cell area
# ---------------------------------------------------------------------------
# A cell counts in the region that holds its centre.
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]] ||
      [$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {(fill|decap|tapvpwrvgnd)} [$master getName]]} {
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
puts [format "%-8s %9s %9s %9s %9s %10s %8s %10s %8s  %s" \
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
  puts [format "%-8s %9.2f %9.2f %9.2f %9.2f %10.4f %8d %10.4f %7.2f%%  %s" \
    $region {*}$bounds [expr {$free / 1e6}] $count [expr {$used / 1e6}] $density $result]
}
puts [format "%-8s %9s %9s %9s %9s %10.4f %8d %10.4f %7.2f%%" total "" "" "" "" \
  [expr {$total_free / 1e6}] $total_count [expr {$total_cells / 1e6}] [expr {100.0 * $total_cells / $total_free}]]

if {$outside > 0} {
  puts "REGIONS FAIL $outside cells lie outside the core"
  exit 1
}
if {$failures > 0} {
  puts "REGIONS FAIL $failures region(s) above $limit%"
  exit 1
}
puts "REGIONS PASS every region at $limit% or below"
