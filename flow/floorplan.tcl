# ---------------------------------------------------------------------------
# floorplan.tcl : core size, macros, pins and SRAM ties
# ---------------------------------------------------------------------------
# The flow sources this file twice. Right after synthesis, before there are
# rows, it only sizes the core into floorplan_size.mk, which the layout
# settings include.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

set site_width 0.46
set row_height 2.72
set die_margin_x [expr {33 * $site_width}]
set die_margin_y [expr {6 * $row_height}]

# SRAM outline, from the kit's LEF
set wide_width   683.10
set wide_height  416.54
set small_width  479.78
set small_height 397.50

# Spacing between macros
set back_to_back 14.0
set min_channel  60.0

# ---------------------------------------------------------------------------
# Core size
# ---------------------------------------------------------------------------
if {[llength [$block getRows]] == 0} {
  set target_utilization 0.54
  set aspect_ratio       1.1
  set die_area_goal      4312000.0

  # Cell area as it will stand after the scan swap, taps excluded
  set cell_area  0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[regexp {^sky130_fd_sc_hd__(e?df\w+)_(\d+)$} [$master getName] -> base drive]} {
      set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s${base}_$drive]
      if {$twin eq "NULL"} {
        set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s${base}_1]
      }
      if {$twin ne "NULL"} {
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
      }
    }
    set cell_area [expr {$cell_area + $area}]
  }
  set core_area [expr {$macro_area + $cell_area / $target_utilization}]

  # Rev B is 2.5% narrower and must still hold the three wide SRAMs of a
  # macro row side by side. In the spine arrangement only the SRAMs' side
  # pins face the column gaps, so the narrowest gap is FLOORPLAN_MIN_GAP
  # (20 um), and no core can be narrower than 2142.9 um.
  set min_gap   $::env(FLOORPLAN_MIN_GAP)
  set min_width [expr {(3 * $wide_width + 2 * $min_gap) / 0.975}]
  set width  [expr {max(sqrt($core_area * $aspect_ratio), $min_width)}]
  set sites  [expr {int(ceil($width / $site_width))}]
  set width  [expr {$sites * $site_width}]

  # Whole rows are taken off rather than added, so that utilization stays
  # at 54% or above and the die within the outline goal.
  set rows   [expr {int(floor($core_area / $width / $row_height))}]
  while {($width + 2 * $die_margin_x) * ($rows * $row_height + 2 * $die_margin_y) > $die_area_goal} {
    incr rows -1
  }
  set height [expr {$rows * $row_height}]

  set channel [expr {($height - 4 * $wide_height - $back_to_back) / 2}]
  if {$channel < $min_channel} {
    utl::error FLW 901 [format "Four SRAM rows leave channels of %.1f um in a core of %.1f x %.1f um." \
      $channel $width $height]
  }

  set core_x0 $die_margin_x
  set core_y0 $die_margin_y
  set core_x1 [expr {$core_x0 + $width}]
  set core_y1 [expr {$core_y0 + $height}]
  set die_x1  [expr {$core_x1 + $die_margin_x}]
  set die_y1  [expr {$core_y1 + $die_margin_y}]

  set size_file [open $::env(WORK_HOME)/floorplan_size.mk w]
  puts $size_file "# Written by flow/floorplan.tcl from the synthesized netlist"
  puts $size_file [format "# cell area %.1f um2 with scan flops, macro area %.1f um2" $cell_area $macro_area]
  puts $size_file [format "# core %.2f x %.2f um, channels %.1f um, die %.0f um2" $width $height $channel [expr {$die_x1 * $die_y1}]]
  puts $size_file [format "# utilization %.2f%% (cells over core less macros)" [expr {100.0 * $cell_area / ($width * $height - $macro_area)}]]
  puts $size_file [format "export DIE_AREA  = 0 0 %.2f %.2f" $die_x1 $die_y1]
  puts $size_file [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $core_x0 $core_y0 $core_x1 $core_y1]
  close $size_file
  return
}

# ---------------------------------------------------------------------------
# Macro grid
# ---------------------------------------------------------------------------
set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set height  [expr {$core_y1 - $core_y0}]
set channel [expr {($height - 4 * $wide_height - $back_to_back) / 2}]

proc snap {value step} {
  return [expr {$step * ceil($value / $step - 1e-9)}]
}

# Three columns and four rows. Rows R1 and R3 have their pins south, R2 and
# R4 north, so R1 and R2 face channel C1 and R3 and R4 face channel C2. R2
# and R3 stand back to back.
set gap      [expr {$site_width * floor(($core_x1 - $core_x0 - 3 * $wide_width) / 2 / $site_width)}]
set column_w $core_x0
set column_m [expr {$core_x0 + [snap [expr {$wide_width + $gap}] $site_width]}]
set column_e [expr {$core_x1 - [snap $wide_width $site_width]}]

set row_4 $core_y0
set row_3 [expr {$core_y0 + [snap [expr {$wide_height + $channel}] $row_height]}]
set row_2 [expr {$row_3 + [snap [expr {$wide_height + $back_to_back}] $row_height]}]
set row_1 [expr {$core_y1 - $wide_height}]

# Port 0 lies on the south edge and the south end of the west edge in R0.
proc facing {pins side} {
  return [dict get {S,W R0 S,E MY N,W MX N,E R180} "$pins,$side"]
}

# ---------------------------------------------------------------------------
# Arrangements
# ---------------------------------------------------------------------------
# Each entry is the wrapper, its lower left corner and its orientation.
set arrangement $::env(FLOORPLAN_ARRANGEMENT)

if {$arrangement eq "spine"} {
  # Group A fills the west column and group B the east one, each pair of
  # SRAMs facing a channel that opens into the centre. The state SRAMs stand
  # at the top and bottom of the centre column with u_st2 half way up, so
  # the expand, lanes and most logic share one open region in the middle.
  set centre_bottom [expr {$row_4 + $wide_height}]
  set st2_y  [snap [expr {($centre_bottom + $row_1 - $small_height) / 2 - $core_y0}] $row_height]
  set st2_x  [expr {$core_x0 + [snap [expr {($core_x1 - $core_x0 - $small_width) / 2}] $site_width]}]
  set sram_places [dict create \
    u_lb0 [list $column_w $row_1 [facing S E]] \
    u_lb1 [list $column_w $row_2 [facing N E]] \
    u_lb2 [list $column_e $row_1 [facing S W]] \
    u_lb3 [list $column_e $row_2 [facing N W]] \
    u_lb4 [list $column_w $row_3 [facing S E]] \
    u_lb5 [list $column_w $row_4 [facing N E]] \
    u_lb6 [list $column_e $row_3 [facing S W]] \
    u_lb7 [list $column_e $row_4 [facing N W]] \
    u_st0 [list $column_m $row_1 [facing S E]] \
    u_st1 [list $column_m $row_4 [facing N E]] \
    u_st2 [list $st2_x [expr {$core_y0 + $st2_y}] [facing S W]]]

  # Inputs at the west mouth of the upper channel, outputs at the east one
  set west_pin_y  [expr {($row_2 + $wide_height + $row_1) / 2}]
  set east_pin_y  $west_pin_y

  # North pins over the gap west of u_st0. Rev B takes a strip of 2.5% of
  # the die width, in whole pairs of sites, and its two gaps share what is
  # left, so the pins sit over the middle of rev B's narrower gap, which
  # lies inside rev A's.
  set die_width  [expr {$core_x1 + $core_x0}]
  set strip      [expr {2 * $site_width * ceil(0.025 * $die_width / (2 * $site_width))}]
  set gap_b      [expr {$site_width * floor(($core_x1 - $core_x0 - $strip - 3 * $wide_width) / 2 / $site_width)}]
  set north_pitch 0.92
  set north_groups [list [expr {$column_w + $wide_width + $gap_b / 2}] \
    [list scan_in\[7\] scan_mode core_rst_n core_clk scan_en scan_out\[7\] \
          scan_in\[0\] scan_out\[0\] scan_in\[1\] scan_out\[1\] scan_in\[2\] scan_out\[2\] scan_in\[3\] scan_out\[3\] \
          scan_in\[4\] scan_out\[4\] scan_in\[5\] scan_out\[5\] scan_in\[6\] scan_out\[6\]]]
} elseif {$arrangement eq "rows"} {
  # Group A faces C1 and group B C2 around the first gap, each group about
  # the crossing where its adder tree sits. The state SRAMs fill the east
  # column below an open region that holds the lanes.
  set sram_places [dict create \
    u_lb0 [list $column_w $row_1 [facing S E]] \
    u_lb1 [list $column_m $row_1 [facing S W]] \
    u_lb2 [list $column_w $row_2 [facing N E]] \
    u_lb3 [list $column_m $row_2 [facing N W]] \
    u_st0 [list $column_e $row_2 [facing N W]] \
    u_lb4 [list $column_w $row_3 [facing S E]] \
    u_lb5 [list $column_m $row_3 [facing S W]] \
    u_st2 [list $column_e $row_3 [facing S W]] \
    u_lb6 [list $column_w $row_4 [facing N E]] \
    u_lb7 [list $column_m $row_4 [facing N W]] \
    u_st1 [list $column_e $row_4 [facing N W]]]

  set west_pin_y  [expr {($row_2 + $wide_height + $row_1) / 2}]
  set east_pin_y  $west_pin_y
  set north_groups [list \
    [expr {$column_w + $wide_width + $gap / 2}] [list scan_in\[7\] scan_mode core_rst_n core_clk scan_en scan_out\[7\]] \
    [expr {$column_m + $wide_width + $gap / 2}] [list scan_in\[0\] scan_out\[0\] scan_in\[1\] scan_out\[1\] scan_in\[2\] scan_out\[2\] \
                                                  scan_in\[3\] scan_out\[3\] scan_in\[4\] scan_out\[4\] scan_in\[5\] scan_out\[5\] scan_in\[6\] scan_out\[6\]]]
} elseif {$arrangement eq "bridge"} {
  # The empty slot of the grid is the middle of R2, and u_st2, the narrow
  # SRAM, takes the middle of R3 against its west gap. The two channels are
  # joined there by an open bridge. Group A faces C1, group B C2, and the
  # state SRAMs stand back to back at the east end of the bridge.
  set sram_places [dict create \
    u_lb0 [list $column_w $row_1 [facing S E]] \
    u_lb1 [list $column_m $row_1 [facing S W]] \
    u_lb3 [list $column_e $row_1 [facing S W]] \
    u_lb2 [list $column_w $row_2 [facing N E]] \
    u_st0 [list $column_e $row_2 [facing N W]] \
    u_lb4 [list $column_w $row_3 [facing S E]] \
    u_st2 [list $column_m [expr {$row_3 + $wide_height - $small_height}] [facing N E]] \
    u_st1 [list $column_e $row_3 [facing S W]] \
    u_lb5 [list $column_w $row_4 [facing N E]] \
    u_lb6 [list $column_m $row_4 [facing N W]] \
    u_lb7 [list $column_e $row_4 [facing N W]]]

  set west_pin_y  [expr {($row_2 + $wide_height + $row_1) / 2}]
  set east_pin_y  $west_pin_y

  # North pins over the two gaps of R1
  set north_groups [list \
    [expr {$column_w + $wide_width + $gap / 2}] [list scan_in\[7\] scan_mode core_rst_n core_clk scan_en scan_out\[7\]] \
    [expr {$column_m + $wide_width + $gap / 2}] [list scan_in\[0\] scan_out\[0\] scan_in\[1\] scan_out\[1\] scan_in\[2\] scan_out\[2\] \
                                                  scan_in\[3\] scan_out\[3\] scan_in\[4\] scan_out\[4\] scan_in\[5\] scan_out\[5\] scan_in\[6\] scan_out\[6\]]]
} else {
  utl::error FLW 904 "Unknown floorplan arrangement $arrangement."
}

set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set wrapper [lindex [split [$inst getName] ./] end-1]
  if {![dict exists $sram_places $wrapper]} {
    utl::error FLW 902 "No place is planned for macro [$inst getName]."
  }
  lassign [dict get $sram_places $wrapper] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set_macro_halo -macro_name [$inst getName] -halo {2.0 2.0 2.0 2.0}
  dict set srams $wrapper $inst
}
if {[dict size $srams] != 11} {
  utl::error FLW 903 "Found [dict size $srams] SRAMs, not 11."
}

# ---------------------------------------------------------------------------
# Rows in the gaps
# ---------------------------------------------------------------------------
# The rows are cut at the macro halos first. A row that holds a placed cell
# is not cut later, and a tie standing on a whole row would leave that row
# running under the macros beside it.
cut_rows -halo_width_x 2.0 -halo_width_y 2.0
source [file join [file dirname [info script]] gap_blockages.tcl]

# ---------------------------------------------------------------------------
# SRAM port 1 ties
# ---------------------------------------------------------------------------
# Port 1 is unused. Each SRAM gets its own tie cell in the row piece nearest
# its port 1 inputs, rather than one tie net across the die.
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
set tie_width  [expr {[$tie_master getWidth] / double($dbu)}]
set old_ties   {}

dict for {wrapper sram} $srams {
  set tie [odb::dbInst_create $block $tie_master "[file rootname [$sram getName]].u_port1_tie"]
  set tie_name [$tie getName]
  set low  [odb::dbNet_create $block "${tie_name}_low"]
  set high [odb::dbNet_create $block "${tie_name}_high"]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high

  set pin_x 0
  set pin_y 0
  set pins  0
  foreach iterm [$sram getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(csb1|clk1|addr1\[\d+\])$} $pin]} {
      continue
    }
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
      foreach driver [$old_net getITerms] {
        if {[[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
          lappend old_ties [$driver getInst]
        }
      }
      $iterm disconnect
    }
    $iterm connect [expr {$pin eq "csb1" ? $high : $low}]
    set box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr pins
  }
  set pin_x [expr {$pin_x / $pins}]
  set pin_y [expr {$pin_y / $pins}]

  # Nearest free site, clear of every SRAM and its halo
  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y [expr {[$row_box yMin] / double($dbu)}]
    set row_x0 [expr {[$row_box xMin] / double($dbu)}]
    set row_x1 [expr {[$row_box xMax] / double($dbu) - $tie_width}]
    set x [expr {$row_x0 + $site_width * round((min(max($pin_x, $row_x0), $row_x1) - $row_x0) / $site_width)}]
    set clear 1
    dict for {other other_inst} $srams {
      set macro_box [$other_inst getBBox]
      if {$x + $tie_width > [$macro_box xMin] / double($dbu) - 2.0 && $x < [$macro_box xMax] / double($dbu) + 2.0 &&
          $y + $row_height > [$macro_box yMin] / double($dbu) - 2.0 && $y < [$macro_box yMax] / double($dbu) + 2.0} {
        set clear 0
        break
      }
    }
    if {!$clear} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x $y [$row getOrient]]
    }
  }
  lassign $best distance x y orientation
  $tie setOrient $orientation
  $tie setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $tie setPlacementStatus FIRM
}

foreach old_tie [lsort -unique $old_ties] {
  set loads 0
  foreach iterm [$old_tie getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ne "POWER" && [$iterm getSigType] ne "GROUND"} {
      incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $old_tie
  }
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
set die    [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# West: the input stream
set west_pins [list s_axis_aclk s_axis_aresetn s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser\[1\] s_axis_tuser\[0\]]
for {set bit 71} {$bit >= 0} {incr bit -1} {
  lappend west_pins "s_axis_tdata\[$bit\]"
}
set west_pitch 1.36
set y [expr {$west_pin_y + $west_pitch * ([llength $west_pins] - 1) / 2}]
foreach pin $west_pins {
  place_pin -pin_name $pin -layer met3 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y - $west_pitch}]
}

# East: the output stream, with the output register beside it
set east_pins [list m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser]
for {set bit 63} {$bit >= 0} {incr bit -1} {
  lappend east_pins "m_axis_tdata\[$bit\]"
}
set east_pitch 1.36
set y [expr {$east_pin_y + $east_pitch * ([llength $east_pins] - 1) / 2}]
foreach pin $east_pins {
  place_pin -pin_name $pin -layer met3 -location [list $die_x1 $y] -force_to_die_boundary
  set y [expr {$y - $east_pitch}]
}

# North: clock, reset and scan, over free core in both revisions. Chain 7
# is the stream chain and enters beside the core clock.
if {![info exists north_pitch]} {
  set north_pitch 1.84
}
foreach {centre pins} $north_groups {
  set x [expr {$centre - $north_pitch * ([llength $pins] - 1) / 2}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer met2 -location [list $x $die_y1] -force_to_die_boundary
    set x [expr {$x + $north_pitch}]
  }
}
