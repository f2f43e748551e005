# ---------------------------------------------------------------------------
# output_spares.tcl : spare groups beside the output stage
# ---------------------------------------------------------------------------
# Sourced by the ECO stage in the router's shell, with the fill removed and
# every other cell placed.

source [file join [file dirname [file normalize [info script]]] .. flow regions.tcl]

namespace eval output_spares {
  variable flow_dir [file join [file dirname [file normalize [info script]]] .. flow]

  # Six groups take the output stage from 12 to 18 groups within 250 um of
  # the lanes' output registers. The count is fixed, so that both revisions
  # carry the same cells.
  variable group_count 6
  variable reach       250.0
  variable near        200.0

  # Each group goes at least this far from every other group's centre, and
  # the 50 um square around it must have twice the group's area free.
  variable spacing     50.0
  variable bin         10.0
  variable window      2
  variable room_factor 2.0

  # Legalization moves cells across region edges, so a region takes spares
  # only up to this many points below its budget.
  variable margin 0.25

  # Group mix
  # The range patch's gates in its proportions: eight NAND, NOR and
  # three-input gates, six inverters and buffers, half of them x4, and a mux
  # and an XOR. One flop is kept, since the standard groups nearby hold 24.
  variable group_mix {
    sky130_fd_sc_hd__nand2_1  1
    sky130_fd_sc_hd__nand2_2  1
    sky130_fd_sc_hd__nor2_1   2
    sky130_fd_sc_hd__nand3_1  1
    sky130_fd_sc_hd__nor3_1   1
    sky130_fd_sc_hd__a21oi_1  1
    sky130_fd_sc_hd__o21ai_1  1
    sky130_fd_sc_hd__inv_2    2
    sky130_fd_sc_hd__inv_4    2
    sky130_fd_sc_hd__buf_2    1
    sky130_fd_sc_hd__buf_4    1
    sky130_fd_sc_hd__mux2_1   1
    sky130_fd_sc_hd__xor2_1   1
    sky130_fd_sc_hd__sdfrtp_1 1
  }
  variable tie_master_name sky130_fd_sc_hd__conb_1
  variable tie_loads 8

  # Cell classes
  variable classes {
    nand_nor {nand2 nor2 nand3 nor3 a21oi o21ai}
    inv_buf  {inv buf}
    mux_xor  {mux2 xor2}
    flop     {sdfrtp}
  }

  # Cells of release 1.2's range patch on rev A's spares, repeaters included
  variable needed {nand_nor 91 inv_buf 67 mux_xor 22 flop 3}

  # Cells that the layout adds (tree, repair and port buffers, antenna
  # cells) count in no budget, whatever their unit.
  variable layout_cells {^(clkbuf_|rebuffer|load_slew|hold|input|output|antbuf|antload|ANTENNA_|remap|split|wire|max_|scan_port_buf_|eco_clock_)}
}

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------
proc output_spares::centre {inst dbu} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc output_spares::area {master dbu} {
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

proc output_spares::short_name {master_name} {
  regsub {^sky130_fd_sc_hd__} $master_name {} name
  regsub {_\d+$} $name {} name
  return $name
}

proc output_spares::class_of {kind} {
  variable classes
  dict for {class kinds} $classes {
    if {$kind in $kinds} {
      return $class
    }
  }
  return ""
}

# The region budget counts the synthesized netlist and the spares. A cell
# that the ECO adds counts too, whatever its name, unless it is a tie or one
# of the layout's own buffers.
proc output_spares::counted {inst} {
  variable layout_cells
  if {![logic_cell $inst]} {
    return 0
  }
  if {[budget_cell $inst]} {
    return 1
  }
  return [expr {![string match *__conb_* [[$inst getMaster] getName]] && ![regexp $layout_cells [$inst getName]]}]
}

# The lanes' output registers, as {x y lane}
proc output_spares::lane_registers {block dbu} {
  set registers {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_lane([01])\.out_pixel\\?\[} [$inst getName] -> lane]} {
      lappend registers [list {*}[centre $inst $dbu] $lane]
    }
  }
  if {[llength $registers] == 0} {
    error "Output spares: no output register of u_lane0 or u_lane1 found."
  }
  return $registers
}

proc output_spares::nearest {x y points} {
  set best 1e9
  foreach point $points {
    set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Spare groups as a dict of group number to {x y cells}, the centre being
# the mean of the cells' centres
proc output_spares::groups {block dbu} {
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_g(\d+)_} [$inst getName] -> group]} {
      dict lappend members $group $inst
    }
  }
  set groups [dict create]
  dict for {group insts} $members {
    set places [lmap inst $insts { centre $inst $dbu }]
    set x [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]
    dict set groups $group [list $x $y $insts]
  }
  return $groups
}

proc output_spares::groups_within {groups registers distance} {
  set count 0
  dict for {group entry} $groups {
    if {[nearest [lindex $entry 0] [lindex $entry 1] $registers] <= $distance} {
      incr count
    }
  }
  return $count
}

# Free spares of each class in the groups within reach of the registers
proc output_spares::free_classes {groups registers} {
  variable reach
  set free [dict create nand_nor 0 inv_buf 0 mux_xor 0 flop 0]
  dict for {group entry} $groups {
    lassign $entry x y insts
    if {[nearest $x $y $registers] > $reach} {
      continue
    }
    foreach inst $insts {
      regexp {^spare_g\d+_([a-z0-9]+)_} [$inst getName] -> kind
      set class [class_of $kind]
      if {$class eq ""} {
        continue
      }
      set used 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          set used 1
        }
      }
      if {!$used} {
        dict incr free $class
      }
    }
  }
  return $free
}

# Budget area of each region
proc output_spares::region_areas {block dbu regions} {
  set areas [dict create]
  dict for {region bounds} $regions {
    dict set areas $region 0.0
  }
  foreach inst [$block getInsts] {
    if {![counted $inst]} {
      continue
    }
    set home [region_of $regions {*}[centre $inst $dbu]]
    if {$home eq ""} {
      continue
    }
    dict set areas $home [expr {[dict get $areas $home] + [area [$inst getMaster] $dbu]}]
  }
  return $areas
}

# ---------------------------------------------------------------------------
# Groups for the output stage
# ---------------------------------------------------------------------------
proc add_output_spares {limit} {
  namespace upvar output_spares group_count group_count reach reach near near spacing spacing \
    bin bin window window room_factor room_factor margin margin group_mix group_mix tie_master_name tie_master_name \
    tie_loads tie_loads needed needed flow_dir flow_dir
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [$block getDbUnitsPerMicron]

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      error "Output spares: fill cells must be removed first ([$inst getName])."
    }
  }

  set registers [output_spares::lane_registers $block $dbu]
  set old_groups [output_spares::groups $block $dbu]
  if {[dict size $old_groups] == 0} {
    error "Output spares: the layout holds no spare group."
  }
  set first [expr {[tcl::mathfunc::max {*}[lmap group [dict keys $old_groups] { scan $group %d }]] + 1}]

  # Regions and budgets
  set regions [floorplan_regions $block]
  if {[string match no* $regions]} {
    error "Output spares: $regions."
  }
  set obstacles [region_obstacles $block]
  dict for {region bounds} $regions {
    dict set free_area $region [region_free_area $bounds $obstacles]
  }
  set areas_before [output_spares::region_areas $block $dbu $regions]
  set eco_cells 0
  foreach inst [$block getInsts] {
    if {[output_spares::counted $inst] && ![budget_cell $inst]} {
      incr eco_cells
    }
  }

  # Group area, ties and padding
  set tie_master [$db findMaster $tie_master_name]
  set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
  set input_count 0
  set group_area 0.0
  foreach {master_name count} $group_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "Output spares: no master $master_name."
    }
    set group_area [expr {$group_area + $count * [output_spares::area $master $dbu]}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        incr input_count $count
      }
    }
  }
  set ties_per_group [expr {int(ceil(double($input_count) / $tie_loads))}]
  set group_area [expr {$group_area + $ties_per_group * [output_spares::area $tie_master $dbu]}]
  set padded_area [expr {$group_area + $ties_per_group * 2 * $site_width * [$tie_master getHeight] / double($dbu)}]

  # -------------------------------------------------------------------------
  # Free area map
  # -------------------------------------------------------------------------
  # Bins of 10 um over the core, each with the row area that no cell
  # covers. Macros and hard blockages hold no rows.
  lassign [lmap value [core_extent $block] { expr {$value / double($dbu)} }] core_x0 core_y0 core_x1 core_y1
  set columns [expr {int(ceil(($core_x1 - $core_x0) / $bin))}]
  set rows    [expr {int(ceil(($core_y1 - $core_y0) / $bin))}]
  array set free {}
  set boxes {}
  foreach row [$block getRows] {
    lappend boxes [list [$row getBBox] 1.0]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      lappend boxes [list [$inst getBBox] -1.0]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      lappend boxes [list [$blockage getBBox] -1.0]
    }
  }
  foreach entry $boxes {
    lassign $entry box sign
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    set first_column [expr {max(0, int(($x0 - $core_x0) / $bin))}]
    set last_column  [expr {min($columns - 1, int(($x1 - $core_x0) / $bin))}]
    set first_row    [expr {max(0, int(($y0 - $core_y0) / $bin))}]
    set last_row     [expr {min($rows - 1, int(($y1 - $core_y0) / $bin))}]
    for {set column $first_column} {$column <= $last_column} {incr column} {
      set bx0 [expr {$core_x0 + $column * $bin}]
      set overlap_x [expr {min($x1, $bx0 + $bin) - max($x0, $bx0)}]
      if {$overlap_x <= 0} {
        continue
      }
      for {set row $first_row} {$row <= $last_row} {incr row} {
        set by0 [expr {$core_y0 + $row * $bin}]
        set overlap_y [expr {min($y1, $by0 + $bin) - max($y0, $by0)}]
        if {$overlap_y > 0} {
          set key $column,$row
          set free($key) [expr {([info exists free($key)] ? $free($key) : 0.0) + $sign * $overlap_x * $overlap_y}]
        }
      }
    }
  }

  # Candidate places, nearest to each lane first and nearest to either. A
  # place needs the free area for the group in the 5 x 5 bins around it.
  set lane_registers [dict create 0 {} 1 {}]
  foreach register $registers {
    dict lappend lane_registers [lindex $register 2] $register
  }
  set candidates [dict create 0 {} 1 {} either {}]
  foreach key [array names free] {
    lassign [split $key ,] column row
    set room 0.0
    for {set dx -$window} {$dx <= $window} {incr dx} {
      for {set dy -$window} {$dy <= $window} {incr dy} {
        set other [expr {$column + $dx}],[expr {$row + $dy}]
        if {[info exists free($other)]} {
          set room [expr {$room + $free($other)}]
        }
      }
    }
    if {$room < $room_factor * $padded_area} {
      continue
    }
    set x [expr {$core_x0 + ($column + 0.5) * $bin}]
    set y [expr {$core_y0 + ($row + 0.5) * $bin}]
    set home [region_of $regions $x $y]
    if {$home eq ""} {
      continue
    }

    # The square stays inside one region, because legalization would carry
    # cells over the edge into a region whose budget was not asked.
    set half [expr {($window + 0.5) * $bin}]
    set inside 1
    foreach dx [list -$half $half] {
      foreach dy [list -$half $half] {
        if {[region_of $regions [expr {$x + $dx}] [expr {$y + $dy}]] ne $home} {
          set inside 0
        }
      }
    }
    if {!$inside} {
      continue
    }
    set distances {}
    foreach lane {0 1} {
      set distance [output_spares::nearest $x $y [dict get $lane_registers $lane]]
      dict lappend candidates $lane [list $distance $x $y $home]
      lappend distances $distance
    }
    dict lappend candidates either [list [tcl::mathfunc::min {*}$distances] $x $y $home]
  }
  dict for {key entries} $candidates {
    dict set candidates $key [lsort -real -index 0 $entries]
  }

  # -------------------------------------------------------------------------
  # Targets
  # -------------------------------------------------------------------------
  # The groups alternate between lane 0 and lane 1. Each takes the place
  # nearest to its lane's registers, within reach of them, that keeps the
  # spacing from every group and whose region's budget has room. Where none
  # keeps the spacing, it is relaxed in steps of 10 um. A group that still
  # finds no place takes the nearest place with room to either lane, within
  # reach first and then beyond.
  set centres [lmap entry [dict values $old_groups] { lrange $entry 0 1 }]
  set areas $areas_before
  set targets {}
  set steps {}
  for {set gap $spacing} {$gap > 0} {set gap [expr {$gap - 10.0}]} {
    lappend steps [list own $gap $reach]
  }
  lappend steps [list own 0.0 $reach] [list either 0.0 $reach] [list either 0.0 1e9]
  for {set index 0} {$index < $group_count} {incr index} {
    set lane [expr {$index % 2}]
    set chosen ""
    foreach step $steps {
      lassign $step key gap bound
      foreach candidate [dict get $candidates [expr {$key eq "own" ? $lane : "either"}]] {
        lassign $candidate distance x y home
        if {$distance > $bound} {
          break
        }
        set budget [expr {($limit - $margin) / 100.0 * [dict get $free_area $home]}]
        if {[dict get $areas $home] + $group_area > $budget} {
          continue
        }
        if {[output_spares::nearest $x $y $centres] < $gap} {
          continue
        }
        set chosen $candidate
        break
      }
      if {$chosen ne ""} {
        break
      }
    }
    if {$chosen eq ""} {
      error "Output spares: no region has room for group [format %03d [expr {$first + $index}]] under its budget."
    }
    lassign $chosen distance x y home
    set distance [output_spares::nearest $x $y $registers]
    if {$distance > $reach} {
      utl::warn FLW 931 [format "Output spares: group %03d lies %.1f um from the lanes' output registers, beyond %.0f um, held by the region budgets." \
        [expr {$first + $index}] $distance $reach]
    }
    dict set areas $home [expr {[dict get $areas $home] + $group_area}]
    lappend centres [list $x $y]
    lappend targets [list [format %03d [expr {$first + $index}]] $x $y $lane]
  }

  # -------------------------------------------------------------------------
  # Cells and ties
  # -------------------------------------------------------------------------
  # As in the standard groups: every input on the group's own tie cells, at
  # most eight to a tie, outputs open, gates and ties dont_touch. The flops
  # stay free for the clock tree builder and out of the scan chains, held
  # in reset with the clock low.
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
  }
  set created {}
  set start [dict create]
  foreach target $targets {
    lassign $target group x y
    set cells {}
    set ties {}
    set tie_index 0
    set tie_used $tie_loads
    set indices [dict create]
    foreach {master_name count} $group_mix {
      set master [$db findMaster $master_name]
      set kind [output_spares::short_name $master_name]
      for {set copy 0} {$copy < $count} {incr copy} {
        set index [expr {[dict exists $indices $kind] ? [dict get $indices $kind] : 0}]
        dict set indices $kind [expr {$index + 1}]
        set cell [odb::dbInst_create $block $master "spare_g${group}_${kind}_$index"]
        if {$cell eq "NULL"} {
          error "Output spares: spare_g${group}_${kind}_$index exists already."
        }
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
        if {$kind ne "sdfrtp"} {
          $cell setDoNotTouch 1
        }
      }
    }

    # Rows of about 20 um around the target, for the legalizer to start from
    set offset_x 0.0
    set offset_y 0.0
    foreach inst [concat $cells $ties] {
      set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
      if {$offset_x + $width > 20.0} {
        set offset_x 0.0
        set offset_y [expr {$offset_y + 2.72}]
      }
      $inst setLocation [expr {round(($x - 10.0 + $offset_x) * $dbu)}] [expr {round(($y - 5.44 + $offset_y) * $dbu)}]
      $inst setPlacementStatus PLACED
      dict set start [$inst getName] [$inst getLocation]
      set offset_x [expr {$offset_x + $width}]
      lappend created $inst
    }

    # A held net takes no new pins, so the ties are held last
    foreach tie $ties {
      $tie setDoNotTouch 1
      [[$tie findITerm LO] getNet] setDoNotTouch 1
    }
  }
  global_connect
  foreach inst $created {
    foreach pin {VPWR VGND} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
        error "Output spares: [$inst getName]/$pin is not connected to a supply."
      }
    }
  }

  # -------------------------------------------------------------------------
  # Legalization of the new cells alone
  # -------------------------------------------------------------------------
  dict for {name entry} $before {
    [$block findInst $name] setPlacementStatus LOCKED
  }
  source [file join $flow_dir cell_padding.tcl]
  set failed [catch {detailed_placement} message]
  dict for {name entry} $before {
    [$block findInst $name] setPlacementStatus [lindex $entry 0]
  }
  if {$failed} {
    error "Output spares: legalization failed: $message"
  }
  set moved 0
  dict for {name entry} $before {
    set inst [$block findInst $name]
    if {[$inst getLocation] ne [lindex $entry 1] || [$inst getOrient] ne [lindex $entry 2]} {
      utl::warn FLW 932 "Output spares: $name moved in legalization."
      incr moved
    }
  }
  if {$moved > 0} {
    error "Output spares: legalization moved $moved cells other than the new spares."
  }
  set displacement 0.0
  foreach inst $created {
    lassign [dict get $start [$inst getName]] x y
    lassign [$inst getLocation] final_x final_y
    set displacement [expr {max($displacement, (abs($final_x - $x) + abs($final_y - $y)) / double($dbu))}]
  }

  # -------------------------------------------------------------------------
  # Figures
  # -------------------------------------------------------------------------
  set new_groups [output_spares::groups $block $dbu]
  set areas_after [output_spares::region_areas $block $dbu $regions]
  set kinds [dict create]
  foreach inst $created {
    set master [$inst getMaster]
    dict set kinds [$master getName] [expr {[dict exists $kinds [$master getName]] ? [dict get $kinds [$master getName]] + 1 : 1}]
  }

  puts "OUTPUT SPARES"
  puts [format "groups added %d (g%03d to g%03d), %d cells, %.1f um2 a group, %.1f um2 in all" \
    [llength $targets] $first [expr {$first + [llength $targets] - 1}] [llength $created] $group_area \
    [expr {$group_area * [llength $targets]}]]
  puts [format "largest move in legalization %.1f um, no other cell moved" $displacement]
  puts [format "%-28s %6s %10s" cell count area_um2]
  dict for {master_name count} $kinds {
    puts [format "%-28s %6d %10.2f" $master_name $count [expr {$count * [output_spares::area [$db findMaster $master_name] $dbu]}]]
  }
  puts ""
  puts "distance from a group's centre (mean of its cells' centres) to the nearest of [llength $registers] lane output registers"
  puts [format "%-6s %5s %8s %8s %11s %9s %6s  %s" group lane x_um y_um distance_um spread_um cells region]
  foreach target $targets {
    lassign $target group target_x target_y lane
    lassign [dict get $new_groups $group] x y insts
    set spread [tcl::mathfunc::max {*}[lmap inst $insts { output_spares::nearest $x $y [list [output_spares::centre $inst $dbu]] }]]
    puts [format "g%-5s %5d %8.1f %8.1f %11.1f %9.1f %6d  %s" $group $lane $x $y \
      [output_spares::nearest $x $y $registers] $spread [llength $insts] [region_of $regions $x $y]]
  }
  puts [format "groups within %.0f um: %d before, %d after" $near \
    [output_spares::groups_within $old_groups $registers $near] [output_spares::groups_within $new_groups $registers $near]]
  puts [format "groups within %.0f um: %d before, %d after" $reach \
    [output_spares::groups_within $old_groups $registers $reach] [output_spares::groups_within $new_groups $registers $reach]]
  puts ""
  puts [format "%-14s %9s %9s %9s %8s  %s" region free_mm2 before_% after_% limit_% result]
  dict for {region bounds} $regions {
    set free_region [dict get $free_area $region]
    set density_before [expr {100.0 * [dict get $areas_before $region] / $free_region}]
    set density_after  [expr {100.0 * [dict get $areas_after $region] / $free_region}]
    if {$density_after <= $limit} {
      set result within
    } elseif {$density_after > $density_before} {
      set result over
      utl::warn FLW 933 [format "Output spares: region %s rose to %.2f%%, over its budget of %.2f%%." $region $density_after $limit]
    } else {
      set result "over before, no spare added"
    }
    puts [format "%-14s %9.4f %9.2f %9.2f %8.2f  %s" $region [expr {$free_region / 1e6}] $density_before $density_after \
      $limit $result]
  }
  puts "$eco_cells cells of the ECO counted in the budgets beside the synthesized netlist and the spares"
  puts ""
  set fit_before [output_spares::free_classes $old_groups $registers]
  set fit_after  [output_spares::free_classes $new_groups $registers]
  set fits 1
  puts [format "range patch in the groups within %.0f um (free spares)" $reach]
  puts [format "%-10s %7s %7s %7s  %s" class before after needed result]
  foreach {class count} $needed {
    set result [expr {[dict get $fit_after $class] >= $count ? "fits" : "short"}]
    if {$result ne "fits"} {
      set fits 0
    }
    puts [format "%-10s %7d %7d %7d  %s" $class [dict get $fit_before $class] [dict get $fit_after $class] $count $result]
  }
  puts "range patch [expr {$fits ? "fits" : "does not fit"}] in the output stage's groups"
  puts "OUTPUT SPARES END"

  return [lmap inst $created { $inst getName }]
}

# ---------------------------------------------------------------------------
# Spare list
# ---------------------------------------------------------------------------
proc write_spare_list {path} {
  set block [ord::get_db_block]
  set names [lsort -dictionary [lmap inst [$block getInsts] { expr {[spare_cell $inst] ? [$inst getName] : [continue]} }]]
  set groups [lsort -unique [lmap name $names { regexp -inline {^spare_g\d+} $name }]]
  set list_file [open $path w]
  puts $list_file "# Spare cells of [llength $groups] groups, written by eco/output_spares.tcl"
  foreach name $names {
    puts $list_file "$name [[[$block findInst $name] getMaster] getName]"
  }
  close $list_file
}
