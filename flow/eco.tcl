# ---------------------------------------------------------------------------
# eco.tcl : repair of sign-off misses on the routed database
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl

set script_dir [file dirname [info script]]
set results    $::env(RESULTS_DIR)
set eco_input  [file join $results 6_final.odb]
source [file join $script_dir eco_targets.tcl]

# ---------------------------------------------------------------------------
# Targets at sign-off
# ---------------------------------------------------------------------------
set targets [find_targets]
report_targets before $targets
set first_targets $targets
set first_slacks  [worst_slacks]

# A clean layout passes on unchanged, so that sign-off reads the same files.
if {[target_count $targets] == 0} {
  puts "ECO: no target"
  foreach extension {odb def v sdc} {
    file copy -force [file join $results 6_final.$extension] [file join $results 7_eco.$extension]
  }
  exit
}

# ---------------------------------------------------------------------------
# Repair rounds
# ---------------------------------------------------------------------------
# Each round repairs what the last parasitics show, routes the changed nets,
# fills, and extracts the layout again as sign-off does. Rounds end when
# no target is left, or after the third.
source [file join $script_dir global_route_prepare.tcl]

set drc_report [file join $::env(REPORTS_DIR) 7_eco_drc.rpt]
set route_args [list -output_drc $drc_report -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}

set rerouted  [dict create]
set new_cells [dict create]
set round 0
while {[target_count $targets] > 0 && $round < 3} {
  incr round
  remove_fillers
  global_route -start_incremental

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
  }

  # A failing detour is routed again, once. Repair leaves it alone in that
  # round, because its buffers would be placed for the detoured wire.
  set detour_nets {}
  foreach entry [dict get $targets detour] {
    lassign $entry net length hpwl failing
    if {$failing && ![dict exists $rerouted $net]} {
      lappend detour_nets $net
      dict set rerouted $net $round
    }
  }
  set detour_names [lmap net $detour_nets { get_full_name [get_nets $net] }]

  # Slew, capacitance and fanout. Nets that meet their limits are held,
  # so that the margin is spent on the targets alone and a signed-off net
  # close to its limit stays as it is.
  set design_nets {}
  foreach class {slew capacitance fanout} {
    foreach entry [dict get $targets $class] {
      if {[lindex $entry 1] ni $detour_names} {
        lappend design_nets [lindex $entry 1]
      }
    }
  }
  set design_nets [lsort -unique $design_nets]
  set kept_nets   [lmap net [$block getNets] { if {![$net isDoNotTouch]} continue; set net }]

  # Repair legalizes as it goes, and would move the antenna diodes that
  # the routing stage left abutting tie cells, so the tie padding is
  # cleared until the new cells are legalized.
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  if {[llength $design_nets] > 0} {
    set_dont_touch [get_nets *]
    unset_dont_touch [get_nets $design_nets]
    repair_design -slew_margin 20 -cap_margin 20
    unset_dont_touch [get_nets *]
  }

  # Setup and hold
  if {[llength $detour_names] > 0} {
    set_dont_touch [get_nets $detour_names]
  }
  if {[llength [dict get $targets setup]] > 0} {
    repair_timing -setup -setup_margin 0.1 {*}$::env(ECO_SETUP_REPAIR)
  }
  if {[llength [dict get $targets hold]] > 0} {
    repair_timing -hold -hold_margin 0.05 {*}$::env(ECO_HOLD_REPAIR)
  }
  unset_dont_touch [get_nets *]
  foreach net $kept_nets {
    $net setDoNotTouch 1
  }

  # New and resized cells
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getMaster]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
      dict set new_cells $name [[$inst getMaster] getName]
    }
  }
  set removed [llength [lmap name [dict keys $before] { if {[$block findInst $name] ne "NULL"} continue; set name }]]
  if {$removed > 0} {
    error "ECO: repair removed $removed cells, where it may only size and buffer."
  }
  puts "ECO round $round: [llength $changed] cells new or resized, [llength $detour_nets] detours to route again"

  # Only new and resized cells are legalized.
  source [file join $script_dir cell_padding.tcl]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $locked {
    if {[$inst getLocation] ne [lindex [dict get $before [$inst getName]] 1]} {
      error "ECO: [$inst getName] moved although repair left it as it was."
    }
  }

  # Changed nets
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $detour_nets {
    dict set touched $name [$block findNet $name]
  }
  puts "ECO round $round: [dict size $touched] nets routed again"
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args

  # Rerouted long nets can break the antenna ratio again, and each round
  # of diodes needs another detailed route.
  set antenna_round 0
  while {[check_antennas] > 0 && $antenna_round < 3} {
    repair_antennas -ratio_margin 30
    detailed_route {*}$route_args
    incr antenna_round
  }

  set report [open $drc_report]
  set violations [regexp -all {violation type} [read $report]]
  close $report
  if {$violations > 0 || ![design_is_routed]} {
    error "ECO: routing of round $round left $violations violations or open nets."
  }

  # Fill and supplies. The tie cells lose their padding for the check,
  # because antenna diodes from the routing stage already abut some of them.
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  # Parasitics of this round
  set round_def  [file join $::env(OBJECTS_DIR) 7_eco_round$round.def]
  set round_spef [file join $::env(OBJECTS_DIR) 7_eco_round$round]
  write_def $round_def
  file mkdir $round_spef
  set ::env(ECO_DEF)      $round_def
  set ::env(ECO_SPEF_DIR) $round_spef
  exec {*}$::env(ECO_EXTRACT) > [file join $::env(LOG_DIR) 7_eco_parasitics_round$round.log] 2>@1
  read_parasitics $round_spef

  set targets [find_targets]
  report_targets round$round $targets
}

# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------
write_db [file join $results 7_eco.odb]

source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions

write_def [file join $results 7_eco.def]
write_verilog [file join $results 7_eco.v] -remove_cells [find_physical_only_masters]
file copy -force [file join $results 6_final.sdc] [file join $results 7_eco.sdc]

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------
puts "STAGE FIGURES 7_eco"
puts [format "%-26s %8s %8s" "ECO summary" before after]
foreach class {slew capacitance fanout setup hold} unit {pins pins pins endpoints endpoints} {
  puts [format "%-26s %8d %8d" "$class $unit" [llength [dict get $first_targets $class]] [llength [dict get $targets $class]]]
}
foreach label {"detoured nets" "failing detours"} index {0 1} {
  set figures {}
  foreach found [list $first_targets $targets] {
    set entries [dict get $found detour]
    lappend figures [expr {$index ? [llength [lsearch -all -index 3 $entries 1]] : [llength $entries]}]
  }
  puts [format "%-26s %8d %8d" $label {*}$figures]
}
lassign $first_slacks setup_before hold_before
lassign [worst_slacks] setup_after hold_after
puts [format "%-26s %8.3f %8.3f" "setup slack $setup_corner" $setup_before $setup_after]
puts [format "%-26s %8.3f %8.3f" "hold slack $hold_corner" $hold_before $hold_after]
puts "ECO cells: [dict size $new_cells] new or resized in $round rounds"
dict for {name master} $new_cells {
  puts "ECO cell $name $master"
}
puts "STAGE FIGURES END"

if {[target_count $targets] > 0} {
  error "ECO: [target_count $targets] targets are left after $round rounds."
}
