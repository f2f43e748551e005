# ---------------------------------------------------------------------------
# revb_floorplan.tcl : rev B outline, macros and pins on rev A
# ---------------------------------------------------------------------------
# Run by the router on rev A's routed database. Rev B gives a full-height
# strip of 2.5% of the die width off the east edge to the encoder. The
# netlist is kept, apart from the clock tree, which is built again, and the
# layout is cleared down to the macros and pins for placement.

read_db $::env(REVA_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site_width  0.46
set wide_width  683.10
set small_width 479.78

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# ---------------------------------------------------------------------------
# Strip
# ---------------------------------------------------------------------------
# 2.5% of the die width in whole pairs of sites, so that the new edge stays
# on the met2 and met4 track grids
set die  [$block getDieArea]
set core [$block getCoreArea]
set die_x1  [microns [$die xMax]]
set die_y1  [microns [$die yMax]]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set strip [expr {2 * $site_width * ceil(0.025 * $die_x1 / (2 * $site_width))}]
set new_die_x1  [expr {$die_x1 - $strip}]
set new_core_x1 [expr {$core_x1 - $strip}]
utl::info FLW 601 [format "Rev B strip %.2f um (%.2f%% of %.2f um)." $strip [expr {100 * $strip / $die_x1}] $die_x1]

# ---------------------------------------------------------------------------
# Layout cleared
# ---------------------------------------------------------------------------
# Fill, taps and antenna diodes go, and so do the clock tree's buffers: the
# tree is built again for the new places, and the netlist keeps every other
# cell. Rev A's diodes on the clock nets and its clock gates, which repair
# had sized up, made the tree builder use clkbuf cells alone, and rev B's
# tree came out 1.5 ns later than rev A's. The gates therefore go back to
# their synthesized size, and routing and repair add and size diodes and
# gates again for the new tree.
set tree_buffers {}
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_1]
set removed_diodes 0
set resized_gates  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [regexp {^(FILLER|TAP)_} $name]} {
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      incr removed_diodes
    }
    odb::dbInst_destroy $inst
  } elseif {[regexp {^clk(buf|load|inv)_} $name]} {
    lappend tree_buffers $inst
  } elseif {[string match sky130_fd_sc_hd__sdlclkp_* [$master getName]] && $master ne $gate_master} {
    $inst swapMaster $gate_master
    incr resized_gates
  }
}
utl::info FLW 609 "Antenna diodes removed: $removed_diodes. Clock gates back to sdlclkp_1: $resized_gates."

set removed 0
foreach buffer $tree_buffers {
  set output_net ""
  set input_net  ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    } elseif {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    }
  }
  if {$input_net eq "" || $input_net eq "NULL"} {
    utl::error FLW 602 "Clock tree cell [$buffer getName] has no input net."
  }
  if {$output_net ne "" && $output_net ne "NULL"} {
    foreach load [$output_net getITerms] {
      if {[$load getInst] ne $buffer} {
        $load disconnect
        $load connect $input_net
      }
    }
    if {[llength [$output_net getBTerms]] > 0} {
      utl::error FLW 603 "Clock tree cell [$buffer getName] drives a port."
    }
  }
  odb::dbInst_destroy $buffer
  if {$output_net ne "" && $output_net ne "NULL"} {
    odb::dbNet_destroy $output_net
  }
  incr removed
}
utl::info FLW 604 "Clock tree cells removed: $removed."

foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net setNonDefaultRule NULL
}
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}

# ---------------------------------------------------------------------------
# Cells for placement
# ---------------------------------------------------------------------------
# Every cell is taken off its place before the rows are cut, since a row
# that holds a placed cell is not cut. The port 1 ties keep their places
# relative to their SRAMs and are put back once the rows stand.
set tie_places {}
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match *.u_port1_tie [$inst getName]]} {
    dict set tie_places [$inst getName] [$inst getLocation]
  }
  $inst setPlacementStatus NONE
  incr unplaced
}
utl::info FLW 608 "Cells left for placement: $unplaced."

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
initialize_floorplan -die_area [list 0 0 $new_die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $new_core_x1 $core_y1] -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/make_tracks.tcl

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# The west column stays. The east column moves with the edge, and the centre
# column takes the middle of what is left, so both gaps keep the same width.
set gap [expr {$site_width * floor(($new_core_x1 - $core_x0 - 3 * $wide_width) / 2 / $site_width)}]
set centre_x [expr {$core_x0 + $wide_width + $gap}]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0  [microns [$box xMin]]
  set x1  [microns [$box xMax]]
  set width [microns [$master getWidth]]
  if {abs($x0 - $core_x0) < 0.01} {
    set new_x $x0
  } elseif {abs($x1 - $core_x1) < 0.01} {
    set new_x [expr {$x0 - $strip}]
  } elseif {abs($width - $wide_width) < 0.01} {
    set new_x $centre_x
  } else {
    set new_x [expr {$core_x0 + $site_width * ceil(($new_core_x1 - $core_x0 - $width) / 2 / $site_width)}]
  }
  set shift [expr {$new_x - $x0}]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $new_x [microns [$box yMin]]] \
    -orientation [$inst getOrient] -exact
  $inst setPlacementStatus FIRM

  # Each SRAM's port 1 tie moves with it
  set tie_name "[file rootname [$inst getName]].u_port1_tie"
  if {![dict exists $tie_places $tie_name]} {
    utl::error FLW 605 "No port 1 tie for [$inst getName]."
  }
  lassign [dict get $tie_places $tie_name] tie_x tie_y
  dict set tie_places $tie_name [list [expr {$tie_x + round($shift * $dbu)}] $tie_y]
  utl::info FLW 606 [format "%s moved by %.2f um." [$inst getName] $shift]
}

cut_rows -halo_width_x 2.0 -halo_width_y 2.0
source [file join [file dirname [info script]] gap_blockages.tcl]

dict for {tie_name place} $tie_places {
  set tie [$block findInst $tie_name]
  $tie setLocation {*}$place
  $tie setPlacementStatus FIRM
}
source $::env(TAPCELL_TCL)

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# North, south and west pins stay as they are. Each east pin moves onto the
# new edge at its own height, on its own layer.
set east_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMax] == [$die xMax]} {
        lappend east_pins [list [$bterm getName] [[$box getTechLayer] getName] \
          [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      }
    }
  }
}
foreach pin $east_pins {
  lassign $pin name layer y
  place_pin -pin_name $name -layer $layer -location [list $new_die_x1 $y] -force_to_die_boundary
}
utl::info FLW 607 "East pins moved onto the new edge: [llength $east_pins]."

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
source $::env(PDN_TCL)
pdngen
source $::env(PDN_TCL)

write_db $::env(RESULTS_DIR)/2_floorplan.odb

set size_file [open $::env(WORK_HOME)/floorplan_size.mk w]
puts $size_file "# Written by flow/revb_floorplan.tcl from rev A's database"
puts $size_file [format "export DIE_AREA  = 0 0 %.2f %.2f" $new_die_x1 $die_y1]
puts $size_file [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $core_x0 $core_y0 $new_core_x1 $core_y1]
close $size_file
