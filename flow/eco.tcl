# ---------------------------------------------------------------------------
# eco.tcl : slew and capacitance repair on the routed database
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set final_db [file join $::env(RESULTS_DIR) 6_final.odb]
set rc_rules $::env(ECO_RC_RULES)
define_process_corner -ext_model_index 0 X

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# The platform RC underestimates long wires against the kit's extraction,
# so repair starts from the sign-off parasitics of each corner. A SPEF older
# than the database belongs to another layout and is not read.
set spef_read 0
foreach {corner kit_corner} {slow ss_100C_1v60 fast ff_n40C_1v95} {
  set spef [file join $::env(ECO_PARASITICS) $kit_corner.spef]
  if {[file exists $spef] && [file mtime $spef] > [file mtime $final_db]} {
    puts "ECO parasitics: $spef for the $corner corner"
    read_spef -corner $corner $spef
    incr spef_read
  }
}

proc extract_slow_corner {spef_name} {
  set spef [file join $::env(OBJECTS_DIR) $spef_name]
  extract_parasitics -ext_model_file $::rc_rules
  write_spef $spef
  read_spef -corner slow $spef
}

# Without them the slow corner is extracted here with the kit's worst-case
# rules, and the fast corner keeps the platform estimate.
if {$spef_read < 2} {
  puts "ECO parasitics: extracted with $rc_rules"
  extract_slow_corner 7_eco_start.spef
}

puts "Slew and capacitance before the ECO, slow corner"
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow

# ---------------------------------------------------------------------------
# Edit rounds
# ---------------------------------------------------------------------------
remove_fillers
source [file join [file dirname [info script]] global_route_prepare.tcl]

set route_args [list -output_drc [file join $::env(REPORTS_DIR) 7_eco_drc.rpt] -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
set eco_insts [dict create]

proc record_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
  }
  return $masters
}

# Places and routes the cells that an edit added or resized, then extracts
# the slow corner again. Cells that the edit left as they were are locked
# around legalization, so that only the new and resized ones move. Returns
# the number of changed cells.
proc route_edits {masters_before round} {
  set changed_insts {}
  set locked_insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [$inst getMaster]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked_insts $inst
      }
    } else {
      lappend changed_insts $inst
      dict set ::eco_insts $name [[$inst getMaster] getName]
    }
  }
  puts "ECO round $round: [llength $changed_insts] cells new or resized"

  if {[llength $changed_insts] > 0} {
    detailed_placement
  }
  foreach inst $locked_insts {
    $inst setPlacementStatus PLACED
  }

  # Changed nets
  set changed_nets [dict create]
  foreach inst $changed_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  puts "ECO round $round: [dict size $changed_nets] nets rerouted"
  dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  if {[llength $changed_insts] > 0} {
    detailed_route {*}$::route_args
    extract_slow_corner 7_eco_round$round.spef
    puts "Slew and capacitance after round $round, slow corner"
    report_check_types -max_slew -max_capacitance -max_count 12 -scenes slow
  }
  return [llength $changed_insts]
}

# ---------------------------------------------------------------------------
# Buffers on the channel detours
# ---------------------------------------------------------------------------
# The channel between u_lb4 and u_lb5 is full at its south mouth, so nets
# from the channel to the row below are routed round u_lb4 through the die
# margin, 2.7 to 3.5 mm long, and miss the slew limit whatever drives them.
# Repair sees straight wires and can't mend them. Each gets a buffer at the
# west end of the row between u_lb6 and u_lb4, where its detour passes, so
# that each half is about 1.3 mm or less.
set dbu [$block getDbUnitsPerMicron]
set row_below [[$block findInst u_pyramid.u_lb6.u_macro] getBBox]
set row_above [[$block findInst u_pyramid.u_lb4.u_macro] getBBox]
set west_x [expr {[[$block getCoreArea] xMin] / double($dbu) + 5.0}]
set west_y [expr {([$row_below yMax] + [$row_above yMin]) / 2.0 / $dbu}]

set detour_loads {
  {u_pyramid._15376_/A1 u_pyramid._14498_/B1 u_pyramid._15208_/B1 u_pyramid._15503_/A1}
  {u_pyramid._24680_/A}
  {load_slew8733/A antload149/A}
}

# The pins belong to this database. After a rebuild the detours must be
# found again, so a missing pin stops the stage.
foreach loads $detour_loads {
  foreach pin $loads {
    if {[get_pins -quiet $pin] eq ""} {
      error "ECO detour pin $pin is not in 6_final.odb."
    }
  }
}

set masters_before [record_masters]
global_route -start_incremental
foreach loads $detour_loads {
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_12 -load_pins [get_pins $loads] \
    -location [list $west_x $west_y] -buffer_name eco_detour -net_name eco_detour
}
route_edits $masters_before 0

# Repair would size these buffers for the straight wire that it assumes, and
# chain more buffers across the macro, so they and their nets are held.
set detour_buffers [get_cells eco_detour*]
set_dont_touch $detour_buffers
set_dont_touch [get_nets -of_objects [get_pins -of_objects $detour_buffers]]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Rounds of repair on the extracted wires end when repair leaves the design
# as it is. Margins of 20% aim every pin at 1.2 ns or less under the limit.
set round 0
while {$round < 3} {
  incr round
  set masters_before [record_masters]
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  if {[route_edits $masters_before $round] == 0} {
    break
  }
}
puts "ECO cells: [dict size $eco_insts] new or resized"

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
# Rerouted long nets can break the ratio again. Each round of diodes needs
# another detailed route.
set antenna_round 0
while {[check_antennas] > 0 && $antenna_round < 3} {
  repair_antennas -ratio_margin 30
  detailed_route {*}$route_args
  incr antenna_round
}
check_antennas -report_file [file join $::env(REPORTS_DIR) 7_eco_antennas.log]

if {![design_is_routed]} {
  error "ECO left unrouted nets."
}

# ---------------------------------------------------------------------------
# Fill and supplies
# ---------------------------------------------------------------------------
# The padding beside tie cells is cleared before the check, because four
# antenna diodes from the routing stage already abut them.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------
write_db [file join $::env(RESULTS_DIR) 7_eco.odb]

source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions

write_def [file join $::env(RESULTS_DIR) 7_eco.def]
write_verilog [file join $::env(RESULTS_DIR) 7_eco.v] -remove_cells [find_physical_only_masters]

# ---------------------------------------------------------------------------
# Figures on extracted wires
# ---------------------------------------------------------------------------
# The written layout is extracted again with the kit's worst-case rules for
# the slow corner. Hold at the fast corner is left to sign-off.
extract_slow_corner 7_eco_final.spef
puts "Slew and capacitance after the ECO, slow corner"
report_check_types -max_slew -max_capacitance -max_fanout -max_count 12 -scenes slow

set stage_name 7_eco
source [file join [file dirname [info script]] stage_report.tcl]
