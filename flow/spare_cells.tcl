# ---------------------------------------------------------------------------
# spare_cells.tcl : spare cell groups spread over the placed logic
# ---------------------------------------------------------------------------
# Run by the router between global placement and repair. It reads the
# global placement's database and writes one of its own, which repair reads.
# Rev B finds rev A's groups in its netlist and moves them by the same rule.

read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source [file join [file dirname [info script]] regions.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set pitch     $::env(SPARE_PITCH)
set reach     $::env(SPARE_REACH)
set limit     $::env(SPARE_REGION_LIMIT)
set margin    $::env(SPARE_REGION_MARGIN)
set min_cells $::env(SPARE_MIN_CELLS)

# ---------------------------------------------------------------------------
# Group mix
# ---------------------------------------------------------------------------
# Chosen for the usual late fixes, not for any particular change. Each input
# is tied low and each output left open. The flops hold their reset, so
# that a netlist simulation reads a known value on their outputs.
set group_mix {
  sky130_fd_sc_hd__nand2_1  2
  sky130_fd_sc_hd__nor2_1   2
  sky130_fd_sc_hd__inv_2    2
  sky130_fd_sc_hd__a21oi_1  1
  sky130_fd_sc_hd__o21ai_1  1
  sky130_fd_sc_hd__mux2_1   1
  sky130_fd_sc_hd__xor2_1   1
  sky130_fd_sc_hd__buf_2    1
  sky130_fd_sc_hd__sdfrtp_1 2
}
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]

# A tie drives at most this many spare inputs
set tie_loads 8

proc master_area {master} {
  global dbu
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ---------------------------------------------------------------------------
# Regions and budgets
# ---------------------------------------------------------------------------
set regions [floorplan_regions $block]
if {[string match no* $regions]} {
  utl::error FLW 901 "Spare cells: $regions."
}
set obstacles [region_obstacles $block]
dict for {region bounds} $regions {
  dict set free_area   $region [region_free_area $bounds $obstacles]
  dict set budget_area $region 0.0
}

# ---------------------------------------------------------------------------
# Logic cells and groups in place
# ---------------------------------------------------------------------------
# Spare coverage counts every placed standard cell other than taps, fill,
# ties and the spares themselves.
set points {}
set standing [dict create]
foreach inst [$block getInsts] {
  if {![logic_cell $inst]} {
    continue
  }
  lassign [centre $inst] x y
  set home [region_of $regions $x $y]
  if {[regexp {^spare_g(\d+)_} [$inst getName]  -> group]} {
    dict lappend standing $group $inst
    continue
  }
  if {$home ne "" && [budget_cell $inst]} {
    dict set budget_area $home [expr {[dict get $budget_area $home] + [master_area [$inst getMaster]]}]
  }
  if {$home ne "" && [$inst getMaster] ne $tie_master} {
    lappend points [list $x $y $home]
  }
}
utl::info FLW 902 "Spare cells: [llength $points] logic cells placed, [dict size $standing] groups in the netlist."

set group_area 0.0
foreach {master_name count} $group_mix {
  set group_area [expr {$group_area + $count * [master_area [$db findMaster $master_name]]}]
}
set input_count 0
foreach {master_name count} $group_mix {
  foreach mterm [[$db findMaster $master_name] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      incr input_count $count
    }
  }
}
set ties_per_group [expr {int(ceil(double($input_count) / $tie_loads))}]
set group_area [expr {$group_area + $ties_per_group * [master_area $tie_master]}]

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
# Each region is cut into tiles no larger than the pitch. A tile that holds
# enough logic gets a group at the logic cell nearest the centroid of its
# logic, so the group never lands on a macro.
set targets {}
dict for {region bounds} $regions {
  lassign $bounds x0 y0 x1 y1
  set columns [expr {int(ceil(($x1 - $x0) / $pitch))}]
  set rows    [expr {int(ceil(($y1 - $y0) / $pitch))}]
  set tile_x  [expr {($x1 - $x0) / $columns}]
  set tile_y  [expr {($y1 - $y0) / $rows}]
  set tiles [dict create]
  foreach point $points {
    lassign $point x y home
    if {$home ne $region} {
      continue
    }
    set column [expr {min($columns - 1, int(($x - $x0) / $tile_x))}]
    set row    [expr {min($rows - 1, int(($y - $y0) / $tile_y))}]
    dict lappend tiles "$row $column" [list $x $y]
  }
  foreach tile [lsort -dictionary [dict keys $tiles]] {
    set members [dict get $tiles $tile]
    if {[llength $members] < $min_cells} {
      continue
    }
    set mean_x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / [llength $members]}]
    set mean_y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
    set best ""
    set best_distance 1e9
    foreach member $members {
      lassign $member x y
      set distance [expr {hypot($x - $mean_x, $y - $mean_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $x $y]
      }
    }
    lappend targets [list {*}$best $region [llength $members]]
  }
}

# Nearest target of each logic cell
proc nearest_distances {points targets} {
  set distances {}
  foreach point $points {
    lassign $point x y
    set nearest 1e9
    foreach target $targets {
      set distance [expr {hypot($x - [lindex $target 0], $y - [lindex $target 1])}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    lappend distances $nearest
  }
  return $distances
}

# Logic that no tile's group reaches, such as a port buffer at the die's
# edge, gets a group at the centroid of the uncovered cells around it.
set distances [nearest_distances $points $targets]
for {set added 0} {$added < 200} {incr added} {
  set uncovered {}
  foreach point $points distance $distances {
    if {$distance > $reach} {
      lappend uncovered $point
    }
  }
  if {[llength $uncovered] == 0} {
    break
  }
  lassign [lindex $uncovered 0] seed_x seed_y home
  set near [lmap point $uncovered {
    expr {[lindex $point 2] eq $home && hypot([lindex $point 0] - $seed_x, [lindex $point 1] - $seed_y) <= $reach ? $point : [continue]}
  }]
  set mean_x [expr {[tcl::mathop::+ {*}[lmap point $near { lindex $point 0 }]] / [llength $near]}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap point $near { lindex $point 1 }]] / [llength $near]}]
  set best [lindex $near 0]
  foreach point $near {
    if {hypot([lindex $point 0] - $mean_x, [lindex $point 1] - $mean_y) <
        hypot([lindex $best 0] - $mean_x, [lindex $best 1] - $mean_y)} {
      set best $point
    }
  }
  set target [list [lindex $best 0] [lindex $best 1] $home [llength $near]]
  lappend targets $target
  set distances [lmap point $points distance $distances {
    expr {min($distance, hypot([lindex $point 0] - [lindex $target 0], [lindex $point 1] - [lindex $target 1]))}
  }]
}

# ---------------------------------------------------------------------------
# Region budgets
# ---------------------------------------------------------------------------
# A region takes only as many groups as its budget, less the margin, leaves
# room for. The tiles with the most logic keep theirs.
set kept {}
dict for {region bounds} $regions {
  set room [expr {($limit - $margin) / 100.0 * [dict get $free_area $region] - [dict get $budget_area $region]}]
  set capacity [expr {max(0, int(floor($room / $group_area)))}]
  dict set capacity_of $region $capacity
  set own [lsort -integer -decreasing -index 3 [lmap target $targets { expr {[lindex $target 2] eq $region ? $target : [continue]} }]]
  if {[llength $own] > $capacity} {
    utl::warn FLW 903 [format "Spare cells: region %s has room for %d of its %d groups under %.2f%%." \
      $region $capacity [llength $own] [expr {$limit - $margin}]]
  }
  lappend kept {*}[lrange $own 0 [expr {$capacity - 1}]]
  dict set capacity_of $region [expr {$capacity - min($capacity, [llength $own])}]
}

# ---------------------------------------------------------------------------
# Groups to targets
# ---------------------------------------------------------------------------
# New groups are made for every target. Standing groups keep their names
# and take the targets in order. A surplus of standing groups doubles up on
# the targets with the most logic, where the budget allows.
set kept [lsort -real -index 0 [lsort -real -index 1 $kept]]
set assignments {}
if {[dict size $standing] == 0} {
  set index 0
  foreach target $kept {
    incr index
    lappend assignments [list [format %03d $index] $target]
  }
} else {
  set names [lsort [dict keys $standing]]
  if {[llength $names] < [llength $kept]} {
    set kept [lrange [lsort -integer -decreasing -index 3 $kept] 0 [expr {[llength $names] - 1}]]
    utl::warn FLW 904 "Spare cells: [llength $names] standing groups for more targets; the targets with the least logic go without."
    set kept [lsort -real -index 0 [lsort -real -index 1 $kept]]
  }
  set extra [lrange $names [llength $kept] end]
  foreach name [lrange $names 0 [expr {[llength $kept] - 1}]] target $kept {
    lappend assignments [list $name $target]
  }
  set busiest [lsort -integer -decreasing -index 3 $kept]
  set slot 0
  foreach name $extra {
    set placed 0
    for {set tries 0} {$tries < [llength $busiest]} {incr tries} {
      set target [lindex $busiest [expr {$slot % [llength $busiest]}]]
      incr slot
      set region [lindex $target 2]
      if {[dict get $capacity_of $region] > 0} {
        dict incr capacity_of $region -1
        lappend assignments [list $name $target]
        set placed 1
        break
      }
    }
    if {!$placed} {
      utl::error FLW 905 "Spare cells: no region has room for group $name."
    }
  }
}

# ---------------------------------------------------------------------------
# Cells of each group
# ---------------------------------------------------------------------------
# The cells stand in rows of about 20 um around the target and the
# legalizer then finds their sites.
proc arrange {insts x y} {
  global dbu
  set row_height 2.72
  set row_width  20.0
  set offset_x 0.0
  set offset_y 0.0
  foreach inst $insts {
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    if {$offset_x + $width > $row_width} {
      set offset_x 0.0
      set offset_y [expr {$offset_y + $row_height}]
    }
    $inst setLocation [expr {round(($x - $row_width / 2 + $offset_x) * $dbu)}] [expr {round(($y + $offset_y) * $dbu)}]
    $inst setPlacementStatus PLACED
    set offset_x [expr {$offset_x + $width}]
  }
}

proc short_name {master_name} {
  regsub {^sky130_fd_sc_hd__} $master_name {} name
  regsub {_\d+$} $name {} name
  return $name
}

set created 0
foreach assignment $assignments {
  lassign $assignment group target
  lassign $target x y
  if {[dict exists $standing $group]} {
    arrange [lsort -dictionary -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [dict get $standing $group]] $x $y
    continue
  }

  set cells {}
  set ties  {}
  set tie_index 0
  set tie_used $tie_loads
  foreach {master_name count} $group_mix {
    set master [$db findMaster $master_name]
    for {set copy 0} {$copy < $count} {incr copy} {
      set cell [odb::dbInst_create $block $master "spare_g${group}_[short_name $master_name]_$copy"]
      lappend cells $cell
      foreach iterm [$cell getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$tie_used == $tie_loads} {
          set tie [odb::dbInst_create $block $tie_master "spare_g${group}_tie_$tie_index"]
          set tie_net [odb::dbNet_create $block "spare_g${group}_tie_${tie_index}_lo"]
          [$tie findITerm LO] connect $tie_net
          lappend ties $tie
          incr tie_index
          set tie_used 0
        }
        $iterm connect $tie_net
        incr tie_used
      }
      if {![regexp {df} $master_name]} {
        $cell setDoNotTouch 1
      }
      incr created
    }
  }
  arrange [concat $cells $ties] $x $y

  # Held only once every input is joined, since a net that is held takes
  # no new pins
  foreach tie $ties {
    $tie setDoNotTouch 1
    [[$tie findITerm LO] getNet] setDoNotTouch 1
  }
}
global_connect

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set list_file [open $::env(RESULTS_DIR)/spare_cells.txt w]
puts $list_file "# Spare cells of [dict size $standing] standing and [expr {[llength $assignments] - [dict size $standing]}] new groups, written by flow/spare_cells.tcl"
foreach inst [lsort -dictionary [lmap inst [$block getInsts] { expr {[spare_cell $inst] ? [$inst getName] : [continue]} }]] {
  puts $list_file "$inst [[[$block findInst $inst] getMaster] getName]"
}
close $list_file

set final_targets [lmap assignment $assignments { lindex $assignment 1 }]
set distances [nearest_distances $points $final_targets]
puts "STAGE FIGURES"
puts [format "spare groups %d, %.1f um2 each, %d cells created, limit %.1f%% a region" \
  [llength $assignments] $group_area $created $limit]
puts [format "%-12s %6s %10s %10s %9s %9s" region groups density_% with_% worst_um mean_um]
dict for {region bounds} $regions {
  set groups [llength [lmap target $final_targets { expr {[lindex $target 2] eq $region ? 1 : [continue]} }]]
  set own [lmap point $points distance $distances { expr {[lindex $point 2] eq $region ? $distance : [continue]} }]
  set free [dict get $free_area $region]
  set used [dict get $budget_area $region]
  puts [format "%-12s %6d %10.2f %10.2f %9.1f %9.1f" $region $groups [expr {100 * $used / $free}] \
    [expr {100 * ($used + $groups * $group_area) / $free}] \
    [tcl::mathfunc::max 0 {*}$own] [expr {[llength $own] ? [tcl::mathop::+ {*}$own] / [llength $own] : 0}]]
}
puts "STAGE FIGURES END"

write_db $::env(RESULTS_DIR)/3_3_spares.odb
