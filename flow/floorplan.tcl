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
set small_height 397.50

# Spacing between macros
set gap          60.0
set back_to_back 14.0
set min_channel  60.0
set routing_channel 200.0

# ---------------------------------------------------------------------------
# Core size
# ---------------------------------------------------------------------------
if {[llength [$block getRows]] == 0} {
  set target_utilization 0.54
  set aspect_ratio       1.1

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

  # Three wide SRAMs and two gaps make the widest row, 2169.3 um. Rev B
  # takes 2.5% of the width, so the plan's north row with u_st0, which must
  # also clear rev B's edge by a gap, needs a core of 2286.5 um. Ten wide
  # SRAMs need two such rows in four, so no core can be narrower than
  # 2224.9 um, or rev B could not hold them.
  set plan_width [expr {(3 * $wide_width + 2 * $gap + $gap) / 0.975}]
  set row_width  [expr {(3 * $wide_width + 2 * $gap) / 0.975}]

  # A smaller design keeps 54% and the plan's rearranged rows, and widens
  # the core past 1.1 to 1 where it must, rather than lowering utilization.
  set width [expr {sqrt($core_area * $aspect_ratio)}]
  if {$width >= $plan_width} {
    set arrangement plan
  } else {
    set arrangement st0_middle
    set width [expr {max($width, $row_width)}]
  }
  set sites  [expr {int(ceil($width / $site_width))}]
  set width  [expr {$sites * $site_width}]
  set rows   [expr {int(ceil($core_area / $width / $row_height))}]

  # Each channel must carry the port 0 nets of six SRAMs and every net that
  # crosses between the macro rows, since the macros block met1 to met4. At
  # 54% this design's channels are 98 um and global routing overflowed by
  # 45,000 tracks; 150 and 175 um channels failed too, and 200 um routed. The
  # core is therefore made tall enough for two 200 um channels, and the
  # utilization falls below 54% where the cells alone would need less.
  set routing_rows [expr {int(ceil((4 * $wide_height + $back_to_back + 2 * $routing_channel) / $row_height))}]
  set rows   [expr {max($rows, $routing_rows)}]
  set height [expr {$rows * $row_height}]

  set channel [expr {($height - 4 * $wide_height - $back_to_back) / 2}]
  if {$channel < $min_channel} {
    utl::error FLW 901 [format "Four SRAM rows leave channels of %.1f um in a core of %.1f x %.1f um at %.0f%% utilization." \
      $channel $width $height [expr {100 * $target_utilization}]]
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
  puts $size_file [format "# core %.2f x %.2f um, channels %.1f um, %s arrangement" $width $height $channel $arrangement]
  puts $size_file [format "# utilization %.1f%% (cells over core less macros)" [expr {100.0 * $cell_area / ($width * $height - $macro_area)}]]
  puts $size_file [format "export DIE_AREA  = 0 0 %.2f %.2f" $die_x1 $die_y1]
  puts $size_file [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $core_x0 $core_y0 $core_x1 $core_y1]
  puts $size_file "export FLOORPLAN_ARRANGEMENT = $arrangement"
  close $size_file
  return
}

# ---------------------------------------------------------------------------
# Macro rows
# ---------------------------------------------------------------------------
set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set height  [expr {$core_y1 - $core_y0}]
set channel [expr {($height - 4 * $wide_height - $back_to_back) / 2}]

# Rows from south to north. The middle rows stand back to back, and every
# row faces a channel with the pin edge of its macros.
set row_south  $core_y0
set row_lower  [expr {$core_y0 + $row_height * ceil(($wide_height + $channel) / $row_height)}]
set row_upper  [expr {$row_lower + $wide_height + $back_to_back}]
set row_north  [expr {$core_y1 - $wide_height}]

# The rows of three wide macros have room to spare in this core, and it goes
# to their two gaps, where the nets between the macro rows cross. With 60 um
# gaps, 391 nets had to cross the lower middle row against 280 tracks.
set gap [expr {$site_width * floor(($core_x1 - $core_x0 - 3 * $wide_width) / 2 / $site_width)}]

set column_0 $core_x0
set column_1 [expr {$core_x0 + $site_width * ceil(($wide_width + $gap) / $site_width)}]
set column_2 [expr {$column_1 + $site_width * ceil(($wide_width + $gap) / $site_width)}]

# Port 0 lies on the south edge and the south end of the west edge in R0.
# MY puts it south and east, MX north and west, R180 north and east, so
# neighbours face a shared gap with their pin corners.
set sram_places [dict create \
  u_lb0 [list $column_0 $row_north MY]   u_lb1 [list $column_1 $row_north R0] \
  u_lb2 [list $column_0 $row_upper R180] u_lb3 [list $column_1 $row_upper MX] \
  u_lb4 [list $column_0 $row_lower MY]   u_lb5 [list $column_1 $row_lower R0] \
  u_lb6 [list $column_0 $row_south R180] u_lb7 [list $column_1 $row_south MX] \
  u_st1 [list $column_2 $row_south MX]]

# The plan keeps u_st0 in the north row. A narrower core takes it into the
# upper middle row, facing channel 1 and the second gap as u_lb1 did, and
# u_st2 into the lower one, facing channel 2 and the east region.
if {$::env(FLOORPLAN_ARRANGEMENT) eq "plan"} {
  dict set sram_places u_st0 [list $column_2 $row_north R0]
  dict set sram_places u_st2 [list $column_2 [expr {$row_upper + $wide_height - $small_height}] R180]
} else {
  dict set sram_places u_st0 [list $column_2 $row_upper MX]
  dict set sram_places u_st2 [list $column_2 $row_lower MY]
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
# Channel mouths
# ---------------------------------------------------------------------------
# Soft blockages keep the global placer out of the end of each gap that
# opens on a channel, where the pins of four macros meet and the router
# needs the room. A gap exists only where a macro stands on both sides.
set mouth_depth 50.0
foreach {row_y mouth} [list $row_south top $row_lower bottom $row_upper top $row_north bottom] {
  foreach {left right} [list $column_0 $column_1 $column_1 $column_2] {
    set closed 0
    foreach place [dict values $sram_places] {
      lassign $place x y
      if {$x == $right && $y >= $row_y && $y < $row_y + $wide_height} {
        set closed 1
      }
    }
    if {!$closed} {
      continue
    }
    set x0 [expr {$left + $wide_width}]
    set x1 [expr {$x0 + $gap}]
    if {$mouth eq "top"} {
      set y1 [expr {$row_y + $wide_height}]
      set y0 [expr {$y1 - $mouth_depth}]
    } else {
      set y0 $row_y
      set y1 [expr {$row_y + $mouth_depth}]
    }
    create_blockage -region [list $x0 $y0 $x1 $y1] -soft
  }
}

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

# West: the input stream at the mouth of channel 1
set west_pins [list s_axis_aclk s_axis_aresetn s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser\[1\] s_axis_tuser\[0\]]
for {set bit 71} {$bit >= 0} {incr bit -1} {
  lappend west_pins "s_axis_tdata\[$bit\]"
}
set west_pitch 1.36
set y [expr {($row_upper + $wide_height + $row_north) / 2 + $west_pitch * ([llength $west_pins] - 1) / 2}]
foreach pin $west_pins {
  place_pin -pin_name $pin -layer met3 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y - $west_pitch}]
}

# East: the output stream at the east mouth of channel 1
# The output register sits next to these pins. With the gaps widened, the
# state SRAMs reach the east core edge in the middle rows, so the pins face
# the channel, where the lanes end, rather than the middle of the edge.
set east_pins [list m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser]
for {set bit 63} {$bit >= 0} {incr bit -1} {
  lappend east_pins "m_axis_tdata\[$bit\]"
}
set east_pitch 1.36
set y [expr {($row_upper + $wide_height + $row_north) / 2 + $east_pitch * ([llength $east_pins] - 1) / 2}]
foreach pin $east_pins {
  place_pin -pin_name $pin -layer met3 -location [list $die_x1 $y] -force_to_die_boundary
  set y [expr {$y - $east_pitch}]
}

# North: clock, reset and scan above the north row's gaps only, so that
# they stay clear of the macros in both revisions. Chain 7 is the stream
# chain and enters beside the core clock.
set north_pitch 1.84
set gap_1_pins [list scan_in\[7\] scan_mode core_rst_n core_clk scan_en scan_out\[7\]]
set gap_2_pins {}
for {set chain 0} {$chain < 7} {incr chain} {
  lappend gap_2_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set gap_1_x [expr {$column_0 + $wide_width + $gap / 2}]
set gap_2_x [expr {$column_1 + $wide_width + $gap / 2}]
foreach {pins centre} [list $gap_1_pins $gap_1_x $gap_2_pins $gap_2_x] {
  set x [expr {$centre - $north_pitch * ([llength $pins] - 1) / 2}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer met2 -location [list $x $die_y1] -force_to_die_boundary
    set x [expr {$x + $north_pitch}]
  }
}
