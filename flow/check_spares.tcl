# ---------------------------------------------------------------------------
# check_spares.tcl : spare cells present, tied off and within reach
# ---------------------------------------------------------------------------
# Run in openroad with CHECK_LEFS, CHECK_DEF, SPARE_LIST, SPARE_REACH (um)
# and CHECK_LIMIT (the region budget, percent).

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
source [file join [file dirname [info script]] regions.tcl]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set reach $::env(SPARE_REACH)
set limit $::env(CHECK_LIMIT)
set failures 0

proc fail {message} {
  upvar failures failures
  puts "FAIL  $message"
  incr failures
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc area {inst} {
  global dbu
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

proc loaded {net} {
  return [expr {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)}]
}

# Driver of a net as {name master pin}, an input port as {name PORT {}}
proc net_driver {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set iterm [$net getFirstOutput]
  if {$iterm ne "NULL"} {
    set inst [$iterm getInst]
    return [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list [$bterm getName] PORT {}]
    }
  }
  return {}
}

# ---------------------------------------------------------------------------
# Spares present, inputs tied, outputs open
# ---------------------------------------------------------------------------
# A spare whose output drives a load is in use by an ECO. It must then have
# a driver on every input, and the free spares keep their tie-off. An input
# of a used gate may stay on a tie, and a tie may drive from its HI pin.
set list_file [open $::env(SPARE_LIST)]
set listed {}
foreach line [split [read $list_file] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lappend listed $line
}
close $list_file
if {[llength $listed] == 0} {
  puts "SPARES FAIL the list $::env(SPARE_LIST) names no spare cell"
  exit 1
}

set kinds      {nand2 nand3 nor2 nor3 inv a21oi o21ai mux2 xor2 buf sdfrtp}
set missing    0
set untied     0
set loaded     0
set high_ties  0
set groups     [dict create]
set held_kinds [dict create]
set free_kinds [dict create]
set used_kinds [dict create]
set untied_spares {}
set half_spares   {}
foreach entry $listed {
  lassign $entry name master_name
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
    incr missing
    continue
  }
  regexp {^spare_g(\d+)_([a-z0-9]+)_} $name -> group kind
  dict lappend groups $group $inst
  if {[string match *__conb_* $master_name]} {
    set high [$inst findITerm HI]
    if {$high ne "NULL" && [loaded [$high getNet]]} {
      incr high_ties
    }
    continue
  }
  dict lappend held_kinds $group $kind

  set inputs  {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      lappend inputs $iterm
    } else {
      lappend outputs $iterm
    }
  }
  set used 0
  foreach iterm $outputs {
    if {[loaded [$iterm getNet]]} {
      set used 1
      incr loaded
    }
  }

  # Free spare
  if {!$used} {
    dict lappend free_kinds $group $kind
    foreach iterm $inputs {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      lassign [net_driver $net] source master
      if {[string match *__conb_* $master]} {
        continue
      }
      incr untied
      if {$net eq "NULL"} {
        lappend untied_spares "$name input $pin has no net"
      } elseif {$source eq ""} {
        lappend untied_spares "$name input $pin is on [$net getName], which has no driver"
      } else {
        lappend untied_spares "$name has its output open but input $pin on [$net getName], driven by $source"
      }
    }
    continue
  }

  # Used spare
  dict lappend used_kinds $group $kind
  foreach iterm $outputs {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set drivers 0
    foreach other [$net getITerms] {
      if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
        incr drivers
      }
    }
    if {$drivers > 1} {
      lappend half_spares "$name drives [$net getName] together with another output"
    }
  }
  # A used flop whose clock stays tied never loads, and one whose reset
  # stays tied low never leaves reset.
  foreach iterm $inputs {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    lassign [net_driver $net] source master level
    if {$net eq "NULL"} {
      lappend half_spares "$name drives a load but its input $pin has no net"
    } elseif {$source eq ""} {
      lappend half_spares "$name drives a load but its input $pin is on [$net getName], which has no driver"
    } elseif {[string match *__conb_* $master] && ($pin eq "CLK" || ($pin eq "RESET_B" && $level eq "LO"))} {
      lappend half_spares "$name drives a load but its $pin is still tied $level"
    }
  }
}
puts [format "%d spare cells listed in %d groups, %d missing, %d inputs not tied, %d outputs loaded" \
  [llength $listed] [dict size $groups] $missing $untied $loaded]

# Spares in use, by group and kind
set used_count 0
if {[dict size $used_kinds] > 0} {
  set complete_groups {}
  dict for {group insts} $groups {
    set free [expr {[dict exists $free_kinds $group] ? [dict get $free_kinds $group] : {}}]
    set held [expr {[dict exists $held_kinds $group] ? [lsort -unique [dict get $held_kinds $group]] : {}}]
    set complete 1
    foreach kind $held {
      if {$kind ni $free} {
        set complete 0
      }
    }
    if {$complete} {
      lappend complete_groups $group
    }
  }
  set columns [lmap kind $kinds { expr {$kind in [concat {*}[dict values $held_kinds]] ? $kind : [continue]} }]
  puts ""
  puts "Spares in use"
  puts [format "%-6s %s %5s  %s" group [join [lmap kind $columns { format %6s $kind }] " "] used complete]
  set totals [dict create]
  foreach group [lsort [dict keys $used_kinds]] {
    set group_used [dict get $used_kinds $group]
    set row {}
    foreach kind $columns {
      set count [llength [lsearch -all -exact $group_used $kind]]
      lappend row [format %6d $count]
      dict incr totals $kind $count
    }
    incr used_count [llength $group_used]
    puts [format "g%-5s %s %5d  %s" $group [join $row " "] [llength $group_used] [expr {$group in $complete_groups ? "yes" : "no"}]]
  }
  puts [format "%-6s %s %5d" all [join [lmap kind $columns { format %6d [dict get $totals $kind] }] " "] $used_count]
  puts [format "%d spare cells in use in %d groups, %d tie cells driving from HI, %d of %d groups still complete" \
    $used_count [dict size $used_kinds] $high_ties [llength $complete_groups] [dict size $groups]]
  puts ""
}

set shown 20
if {$missing > 0} {
  fail "$missing listed spare cells are missing from the layout"
}
if {$untied > 0} {
  fail "$untied spare inputs are not driven by a tie cell"
  foreach line [lrange $untied_spares 0 [expr {$shown - 1}]] {
    puts "      $line"
  }
}
if {[llength $half_spares] > 0} {
  fail "[llength $half_spares] connections of used spares are missing or wrong"
  foreach line [lrange $half_spares 0 [expr {$shown - 1}]] {
    puts "      $line"
  }
}
if {max([llength $untied_spares], [llength $half_spares]) > $shown} {
  puts "      and more, only the first $shown of each kind are listed"
}

# ---------------------------------------------------------------------------
# Coverage by region
# ---------------------------------------------------------------------------
# A group stands at the mean of its cells' centres. Every placed standard
# cell other than taps, fill, ties and spares is measured to the nearest
# group, in a straight line between centres.
set regions [floorplan_regions $block]
if {[string match no* $regions]} {
  puts "SPARES FAIL $regions"
  exit 1
}
set obstacles [region_obstacles $block]
set centres {}
set complete_centres {}
set region_groups [dict create]
set region_complete [dict create]
set group_area 0.0
dict for {group insts} $groups {
  set xs [lmap inst $insts { lindex [centre $inst] 0 }]
  set ys [lmap inst $insts { lindex [centre $inst] 1 }]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lappend centres [list $x $y]
  dict set group_centres $group [list $x $y]
  dict lappend region_groups [region_of $regions $x $y] $group
  if {$used_count > 0 && $group in $complete_groups} {
    lappend complete_centres [list $x $y]
    dict lappend region_complete [region_of $regions $x $y] $group
  }
  set group_area [expr {$group_area + [tcl::mathop::+ {*}[lmap inst $insts { area $inst }]]}]
}
set group_area [expr {$group_area / max(1, [dict size $groups])}]

dict for {region bounds} $regions {
  dict set distances $region {}
  dict set fifth $region {}
  dict set budget $region 0.0
  dict set remaining $region {}
  dict set beyond $region 0
  dict set farthest $region {0.0 "" 0 0}
}
foreach inst [$block getInsts] {
  if {![logic_cell $inst]} {
    continue
  }
  lassign [centre $inst] x y
  set home [region_of $regions $x $y]
  if {$home eq ""} {
    continue
  }
  if {[budget_cell $inst]} {
    dict set budget $home [expr {[dict get $budget $home] + [area $inst]}]
  }
  if {[spare_cell $inst] || [string match *__conb_* [[$inst getMaster] getName]]} {
    continue
  }
  set ranked [lsort -real [lmap point $centres { expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])} }]]
  dict lappend distances $home [lindex $ranked 0]
  dict lappend fifth $home [lindex $ranked [expr {min(4, [llength $ranked] - 1)}]]
  if {[llength $complete_centres] == 0} {
    continue
  }

  # Nearest complete group
  set nearest [tcl::mathfunc::min {*}[lmap point $complete_centres { expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])} }]]
  dict lappend remaining $home $nearest
  if {$nearest > $reach} {
    dict incr beyond $home
    if {$nearest > [lindex [dict get $farthest $home] 0]} {
      dict set farthest $home [list $nearest [$inst getName] $x $y]
    }
  }
}

# A region whose budget leaves no room for one more group may hold fewer
# groups than the rule asks. Its distance is reported, not failed. The
# fifth nearest group is what a fix of five groups' worth would reach.
puts [format "%-12s %7s %8s %9s %9s %9s %9s  %s" region groups cells worst_um mean_um fifth_um density result]
dict for {region bounds} $regions {
  set own [dict get $distances $region]
  set worst [expr {[llength $own] ? [tcl::mathfunc::max {*}$own] : 0.0}]
  set mean  [expr {[llength $own] ? [tcl::mathop::+ {*}$own] / [llength $own] : 0.0}]
  set free  [region_free_area $bounds $obstacles]
  set density [expr {100.0 * [dict get $budget $region] / $free}]
  set count [expr {[dict exists $region_groups $region] ? [llength [dict get $region_groups $region]] : 0}]
  set result pass
  if {$worst > $reach} {
    if {$density + 100.0 * $group_area / $free > $limit} {
      set result "over $reach um, held by the region budget"
    } else {
      set result FAIL
      incr failures
    }
  }
  set fifth_own [dict get $fifth $region]
  set fifth_mean [expr {[llength $fifth_own] ? [tcl::mathop::+ {*}$fifth_own] / [llength $fifth_own] : 0.0}]
  puts [format "%-12s %7d %8d %9.1f %9.1f %9.1f %8.2f%%  %s" $region $count [llength $own] $worst $mean $fifth_mean $density $result]
}

# ---------------------------------------------------------------------------
# Coverage left after an ECO
# ---------------------------------------------------------------------------
# A complete group still has a free spare of every kind that it holds.
# Logic beyond the reach of one is expected once an ECO has used spares near
# it, and cells are not moved for it, so this table never fails.
if {$used_count > 0} {
  puts ""
  puts "Coverage by the [llength $complete_groups] complete groups, reported, not failed"
  if {[llength $complete_centres] == 0} {
    puts "no group has a free spare of every kind"
  } else {
    puts [format "%-12s %8s %8s %9s %9s %8s  %s" region complete cells worst_um mean_um beyond result]
    dict for {region bounds} $regions {
      set own [dict get $remaining $region]
      set worst [expr {[llength $own] ? [tcl::mathfunc::max {*}$own] : 0.0}]
      set mean  [expr {[llength $own] ? [tcl::mathop::+ {*}$own] / [llength $own] : 0.0}]
      set count [expr {[dict exists $region_complete $region] ? [llength [dict get $region_complete $region]] : 0}]
      set result [expr {[dict get $beyond $region] > 0 ? "over $reach um, reported" : "pass"}]
      puts [format "%-12s %8d %8d %9.1f %9.1f %8d  %s" $region $count [llength $own] $worst $mean [dict get $beyond $region] $result]
    }
    dict for {region bounds} $regions {
      if {[dict get $beyond $region] == 0} {
        continue
      }
      lassign [dict get $farthest $region] distance cell x y
      puts [format "%s: %d cells beyond %s um of a complete group, the farthest %.1f um away (%s at %.1f %.1f)" \
        $region [dict get $beyond $region] $reach $distance $cell $x $y]
    }
  }
}

# ---------------------------------------------------------------------------
# Output stage
# ---------------------------------------------------------------------------
# The free spares of the groups within 250 um of the lanes' output
# registers, against the cells that release 1.2's range patch took on rev
# A. Reported, not failed.
set stage_reach 250.0
set stage_near  200.0
set classes {
  nand_nor {nand2 nor2 nand3 nor3 a21oi o21ai}
  inv_buf  {inv buf}
  mux_xor  {mux2 xor2}
  flop     {sdfrtp}
}
set needed {nand_nor 91 inv_buf 67 mux_xor 22 flop 3}
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_lane[01]\.out_pixel\\?\[} [$inst getName]]} {
    lappend registers [centre $inst]
  }
}
if {[llength $registers] == 0} {
  fail "no output register of u_lane0 or u_lane1 in the layout, so the output stage's groups cannot be found"
} else {
  set near_groups  0
  set reach_groups 0
  set free_classes [dict create]
  foreach {class members} $classes {
    dict set free_classes $class 0
  }
  dict for {group place} $group_centres {
    lassign $place x y
    set distance [tcl::mathfunc::min {*}[lmap point $registers { expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])} }]]
    if {$distance <= $stage_near} {
      incr near_groups
    }
    if {$distance > $stage_reach} {
      continue
    }
    incr reach_groups
    if {![dict exists $free_kinds $group]} {
      continue
    }
    foreach kind [dict get $free_kinds $group] {
      foreach {class members} $classes {
        if {$kind in $members} {
          dict incr free_classes $class
        }
      }
    }
  }
  puts ""
  puts [format "Output stage: %d groups within %.0f um and %d within %.0f um of the %d lane output registers, reported, not failed" \
    $near_groups $stage_near $reach_groups $stage_reach [llength $registers]]
  puts [format "%-10s %6s %7s  %s" class free needed result]
  set short {}
  foreach {class count} $needed {
    set result [expr {[dict get $free_classes $class] >= $count ? "fits" : "short"}]
    if {$result eq "short"} {
      lappend short $class
    }
    puts [format "%-10s %6d %7d  %s" $class [dict get $free_classes $class] $count $result]
  }
  if {[llength $short] == 0} {
    puts "The range patch's cells fit in the free spares of the output stage's groups."
  } else {
    puts "The range patch's cells do not fit in the free spares of the output stage's groups ([join $short {, }] short)."
  }
}

if {$failures > 0} {
  puts "SPARES FAIL $failures check(s)"
  exit 1
}
if {$used_count > 0} {
  puts "SPARES PASS every free spare tied off, every used spare wired, every logic cell within $reach um of a group unless its region's budget is full"
} else {
  puts "SPARES PASS every spare tied off, every logic cell within $reach um of a group unless its region's budget is full"
}
