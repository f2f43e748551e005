# ---------------------------------------------------------------------------
# eco_plant.tcl : routed layout with planted ECO targets
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl

set eco_input $::env(ECO_SOURCE)
source [file join [file dirname [info script]] .. .. flow eco_targets.tcl]

set db      [ord::get_db]
set planted {}
set swapped {}

proc smallest {master} {
  if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} [$master getName] -> base size] || $size < 2} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_1]
}

proc output_pin {inst} {
  return [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
}

proc setup_failures {} {
  set ends [find_timing_paths -path_delay max -scenes $::setup_corner -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]
  return [lmap end $ends { if {[get_property $end slack] >= 0} continue; get_full_name [get_property $end endpoint] }]
}

# ---------------------------------------------------------------------------
# Weak drivers on long nets
# ---------------------------------------------------------------------------
# Three buffers or inverters on nets of 500 to 1,500 um, far from critical,
# are cut to the smallest size. Each must then miss slew by far and leave
# setup met.
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  set length [expr {[[$net getWire] getLength] / double($dbu)}]
  set driver [lindex [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
  if {$length < 500 || $length > 1500 || $driver eq ""} {
    continue
  }
  set master [[$driver getInst] getMaster]
  if {![regexp {__(buf|inv)_[0-9]+$} [$master getName]] || [smallest $master] eq "NULL" || [[$driver getInst] isDoNotTouch]} {
    continue
  }
  if {[get_property [output_pin [$driver getInst]] slack_max] > 3.0} {
    lappend candidates [list [$driver getInst] $length]
  }
}

set weak 0
foreach candidate [lsort -real -decreasing -index 1 $candidates] {
  set inst   [lindex $candidate 0]
  set master [$inst getMaster]
  $inst swapMaster [smallest $master]
  set output [output_pin $inst]
  if {[get_property $output slew_max] > 2.0 && [llength [setup_failures]] == 0} {
    lappend planted [list limits [get_full_name [get_nets -of_objects $output]]]
    lappend swapped $inst
    puts "Planted weak driver [$inst getName]: [$master getName] to [[$inst getMaster] getName]"
    if {[incr weak] == 3} {
      break
    }
  } else {
    $inst swapMaster $master
  }
}

# ---------------------------------------------------------------------------
# Setup miss
# ---------------------------------------------------------------------------
# A cell on a near-critical path with a single load is cut to the smallest
# size, so that its endpoints miss by over 0.1 ns and its own slew stays
# well inside the limit.
set trials {}
foreach end [find_timing_paths -path_delay max -scenes $setup_corner -slack_max 0.7 \
    -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
  foreach point [get_property $end points] {
    set output [get_property $point pin]
    if {[$output is_top_level_port] || [get_property $output direction] ne "output"
        || [llength [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]] != 1} {
      continue
    }
    set inst [sta::sta_to_db_inst [$output instance]]
    if {[smallest [$inst getMaster]] ne "NULL" && [llength [output_pin $inst]] == 1 && ![$inst isDoNotTouch]
        && $inst ni $swapped && $inst ni $trials} {
      lappend trials $inst
    }
  }
}

set setup_planted 0
foreach inst $trials {
  set master [$inst getMaster]
  $inst swapMaster [smallest $master]
  set failures [setup_failures]
  set near [find_timing_paths -path_delay max -scenes $setup_corner -slack_min -0.1 -slack_max 0.1 \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $failures] > 0 && [llength $failures] <= 5 && [llength $near] == 0
      && [get_property [output_pin $inst] slew_max] < 1.2} {
    foreach endpoint $failures {
      lappend planted [list setup $endpoint]
    }
    lappend swapped $inst
    puts "Planted setup miss at [$inst getName]: [$master getName] to [[$inst getMaster] getName]"
    set setup_planted 1
    break
  }
  $inst swapMaster $master
}

# The planted cells must account for every target, with the parasitics of
# the original layout.
set targets [find_targets]
set found {}
foreach class {slew capacitance fanout} {
  foreach entry [dict get $targets $class] {
    lappend found [list limits [lindex $entry 1]]
  }
}
foreach class {setup hold} {
  foreach entry [dict get $targets $class] {
    lappend found [list $class [lindex $entry 0]]
  }
}
if {[lsort -unique $found] ne [lsort -unique $planted] || $weak < 3 || !$setup_planted} {
  error "Planted [lsort -unique $planted], but the targets are [lsort -unique $found]."
}

# ---------------------------------------------------------------------------
# Detour
# ---------------------------------------------------------------------------
# A short net from a weak driver, far from critical, gets an extra load
# about 1 mm away. Once routed, the load is taken out again, and the branch
# that led to it stays as a dangling detour of the net.
set fill_sites [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__fill_8"} continue
  $inst getLocation
}]
remove_fillers
source [file join [file dirname [info script]] .. .. flow global_route_prepare.tcl]
global_route -start_incremental

set detour ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set length [expr {[[$net getWire] getLength] / double($dbu)}]
  set driver [lindex [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
  if {$length < 40 || $length > 150 || $driver eq "" || [$driver getInst] in $swapped
      || ![regexp {__(buf|inv)_1$} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {[get_property [output_pin [$driver getInst]] slack_max] < 6.0} {
    continue
  }
  lassign [[$driver getInst] getLocation] x0 y0
  foreach site $fill_sites {
    lassign $site x y
    set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
    if {$distance > 1000 && $distance < 1100} {
      set detour $net
      break
    }
  }
  if {$detour ne ""} {
    break
  }
}
if {$detour eq ""} {
  error "No net was found for the planted detour."
}

set stub [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_1] eco_plant_stub]
$stub setLocation {*}$site
$stub setPlacementStatus PLACED
[$stub findITerm A] connect $detour
lappend planted [list detour [$detour getName]] [list limits [get_full_name [get_nets [$detour getName]]]]
puts "Planted detour on [$detour getName], loaded at $site"

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
  if {$inst ne $stub && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched [list $detour]
foreach inst $swapped {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend touched [$iterm getNet]
    }
  }
}
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set drc_report [file join $::env(REPORTS_DIR) eco_plant_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1
set report [open $drc_report]
if {[regexp {violation type} [read $report]]} {
  error "The broken copy routed with violations, see $drc_report."
}
close $report

odb::dbInst_destroy $stub
set length [expr {[[$detour getWire] getLength] / double($dbu)}]
puts [format "Detour of %s: %.1f um routed" [$detour getName] $length]

# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $::env(FILL_CELLS)
global_connect

write_db [file join $::env(RESULTS_DIR) 6_final.odb]
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def [file join $::env(RESULTS_DIR) 6_final.def]
write_verilog [file join $::env(RESULTS_DIR) 6_final.v] -remove_cells [find_physical_only_masters]

set file [open [file join $::env(WORK_HOME) planted.txt] w]
foreach entry [lsort -unique $planted] {
  puts $file [join $entry " "]
}
close $file
