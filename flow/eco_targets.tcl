# ---------------------------------------------------------------------------
# eco_targets.tcl : ECO timing set-up and search for targets
# ---------------------------------------------------------------------------

set corners      $::env(ECO_CORNERS)
set setup_corner $::env(ECO_SETUP_CORNER)
set hold_corner  $::env(ECO_HOLD_CORNER)

# ---------------------------------------------------------------------------
# Libraries and database
# ---------------------------------------------------------------------------
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [file join $::env(ECO_CELL_LIBS) sky130_fd_sc_hd__$corner.lib]
  foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty -corner $corner $lib
  }
}

read_db $eco_input
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# A SPEF written before the database was extracted from an earlier layout.
foreach corner $corners {
  set spef [file join $::env(ECO_INPUT_PARASITICS) $corner.spef]
  if {[file mtime $spef] < [file mtime $eco_input]} {
    error "ECO: $spef is older than [file tail $eco_input], so it belongs to an earlier layout."
  }
}

# A folder holds one SPEF a corner. A driven net that the files leave out
# means that they were extracted from another layout, so the stage stops.
proc read_parasitics {folder} {
  foreach corner $::corners {
    read_spef -corner $corner [file join $folder $corner.spef]
  }

  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set missing {}
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) partially unannotated} $line -> count] && $count > 0} {
      error "ECO: $count nets are only partly annotated by $folder."
    }
    if {![string match " *" $line]} {
      continue
    }
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq ""} {
      lappend missing [string trim $line]
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend missing [$net getName]
    }
  }
  if {[llength $missing] > 0} {
    error "ECO: $folder has no parasitics for [llength $missing] nets, such as [lindex $missing 0]."
  }
  puts "ECO parasitics: $folder"
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The SDC measures the clock arrival at the registers for its port budgets,
# so the parasitics are read ahead of it.
read_parasitics $::env(ECO_INPUT_PARASITICS)

set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
# In the run 8 layout, 1,991 nets are routed longer than 300 um. Their
# length over the half perimeter of their pins has a median of 1.15 and a
# 99th percentile of 2.56, and 27 of them exceed 2.5, the worst at 11.3
# (net6728, 2,390 um for 212 um, beside u_lb5). Each of those 27 meets
# every limit at sign-off, so a detour is only repaired where the net also
# carries a slew, capacitance or fanout miss or lies on a failing setup path.
set detour_ratio  2.5
set detour_length 300.0

proc net_name {pin} {
  set object [get_pins -quiet $pin]
  if {$object eq ""} {
    set object [get_ports $pin]
  }
  return [get_full_name [get_nets -of_objects $object]]
}

# Returns a dictionary of the classes below, each a list of entries.
#   slew, capacitance, fanout: {pin net value limit corner}, worst corner
#   setup, hold:               {endpoint slack}
#   detour:                    {net length hpwl failing}, database names
proc find_targets {} {
  set targets [dict create]
  set failing_nets [dict create]

  # Limits at every corner
  foreach {class check} {slew max_slew capacitance max_capacitance fanout max_fanout} {
    set worst [dict create]
    foreach corner $::corners {
      with_output_to_variable text [list report_check_types -$check -violators -scenes $corner -digits 4 -no_line_splits]
      foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \(VIOLATED\)$} [string trim $line] -> pin limit value slack]} {
          continue
        }
        if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] end]} {
          dict set worst $pin [list $value $limit $corner $slack]
        }
      }
    }
    set entries {}
    dict for {pin figures} $worst {
      set net [net_name $pin]
      dict set failing_nets $net 1
      lappend entries [list $pin $net {*}[lrange $figures 0 2]]
    }
    dict set targets $class [lsort -index 0 $entries]
  }

  # Setup at the slow corner, hold at the fast one
  foreach {class corner side} [list setup $::setup_corner max hold $::hold_corner min] {
    set entries {}
    set ends [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]
    foreach end $ends {
      set slack [get_property $end slack]
      if {$slack >= 0} {
        continue
      }
      lappend entries [list [get_full_name [get_property $end endpoint]] $slack]
      if {$class eq "setup"} {
        foreach point [get_property $end points] {
          set net [get_nets -quiet -of_objects [get_property $point pin]]
          if {$net ne ""} {
            dict set failing_nets [get_full_name $net] 1
          }
        }
      }
    }
    dict set targets $class [lsort -index 0 $entries]
  }

  # Detours
  set entries {}
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set length [expr {[$wire getLength] / double($::dbu)}]
    if {$length <= $::detour_length} {
      continue
    }
    set boxes [concat [lmap iterm [$net getITerms] { $iterm getBBox }] [lmap bterm [$net getBTerms] { $bterm getBBox }]]
    if {[llength $boxes] < 2} {
      continue
    }
    set xs [lmap box $boxes { expr {([$box xMin] + [$box xMax]) / 2.0} }]
    set ys [lmap box $boxes { expr {([$box yMin] + [$box yMax]) / 2.0} }]
    set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
    if {$length > $::detour_ratio * $hpwl} {
      set failing [dict exists $failing_nets [get_full_name [get_nets [$net getName]]]]
      lappend entries [list [$net getName] [format %.1f $length] [format %.1f $hpwl] $failing]
    }
  }
  dict set targets detour [lsort -index 0 $entries]
  return $targets
}

# Counts the targets, with detours only where they fail something.
proc target_count {targets} {
  set count 0
  foreach class {slew capacitance fanout setup hold} {
    incr count [llength [dict get $targets $class]]
  }
  foreach entry [dict get $targets detour] {
    incr count [lindex $entry end]
  }
  return $count
}

# Prints one line a target, tagged with the label (before, round1, ...).
proc report_targets {label targets} {
  foreach class {slew capacitance fanout} {
    set entries [dict get $targets $class]
    set nets [lsort -unique [lmap entry $entries { lindex $entry 1 }]]
    puts [format "ECO %-7s %-12s %5d pins on %d nets" $label $class [llength $entries] [llength $nets]]
    foreach entry $entries {
      lassign $entry pin net value limit corner
      puts [format "ECO %-7s %-12s %s net %s %.3f limit %.3f %s" $label $class $pin $net $value $limit $corner]
    }
  }
  foreach {class corner} [list setup $::setup_corner hold $::hold_corner] {
    set entries [dict get $targets $class]
    puts [format "ECO %-7s %-12s %5d endpoints at %s" $label $class [llength $entries] $corner]
    foreach entry $entries {
      puts [format "ECO %-7s %-12s %s slack %.3f" $label $class {*}$entry]
    }
  }
  set entries [dict get $targets detour]
  set failing [llength [lsearch -all -index 3 $entries 1]]
  puts [format "ECO %-7s %-12s %5d nets over %.1f x HPWL and %.0f um, %d of them failing" \
    $label detour [llength $entries] $::detour_ratio $::detour_length $failing]
  foreach entry $entries {
    lassign $entry net length hpwl failing
    puts [format "ECO %-7s %-12s %s length %.1f hpwl %.1f %s" $label detour $net $length $hpwl \
      [expr {$failing ? "target" : "meets limits"}]]
  }
}

# Worst setup slack at the slow corner and hold slack at the fast one.
proc worst_slacks {} {
  set slacks {}
  foreach {corner side} [list $::setup_corner max $::hold_corner min] {
    set end [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
    lappend slacks [format %.3f [get_property $end slack]]
  }
  return $slacks
}
