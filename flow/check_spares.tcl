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

# ---------------------------------------------------------------------------
# Spares present, inputs tied, outputs open
# ---------------------------------------------------------------------------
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

set missing 0
set untied  0
set loaded  0
set groups  [dict create]
foreach entry $listed {
  lassign $entry name master_name
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
    incr missing
    continue
  }
  regexp {^spare_g(\d+)_} $name -> group
  dict lappend groups $group $inst
  set is_tie [string match *__conb_* $master_name]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || ![string match *__conb_* [[[$driver getInst] getMaster] getName]]} {
        incr untied
      }
    } elseif {!$is_tie && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      incr loaded
    }
  }
}
puts [format "%d spare cells listed in %d groups, %d missing, %d inputs not tied, %d outputs loaded" \
  [llength $listed] [dict size $groups] $missing $untied $loaded]
if {$missing > 0} {
  fail "$missing listed spare cells are missing from the layout"
}
if {$untied > 0} {
  fail "$untied spare inputs are not driven by a tie cell"
}
if {$loaded > 0} {
  fail "$loaded spare outputs drive a load"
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
set region_groups [dict create]
set group_area 0.0
dict for {group insts} $groups {
  set xs [lmap inst $insts { lindex [centre $inst] 0 }]
  set ys [lmap inst $insts { lindex [centre $inst] 1 }]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lappend centres [list $x $y]
  dict lappend region_groups [region_of $regions $x $y] $group
  set group_area [expr {$group_area + [tcl::mathop::+ {*}[lmap inst $insts { area $inst }]]}]
}
set group_area [expr {$group_area / max(1, [dict size $groups])}]

dict for {region bounds} $regions {
  dict set distances $region {}
  dict set fifth $region {}
  dict set budget $region 0.0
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

if {$failures > 0} {
  puts "SPARES FAIL $failures check(s)"
  exit 1
}
puts "SPARES PASS every spare tied off, every logic cell within $reach um of a group unless its region's budget is full"
