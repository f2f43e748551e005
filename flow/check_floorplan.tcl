# ---------------------------------------------------------------------------
# check_floorplan.tcl : floorplan and scan targets on a DEF
# ---------------------------------------------------------------------------

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set stage $::env(CHECK_STAGE)
set failures 0

# Misses of this check that signoff/pending lists under their key (a row
# whose key has no colon) are printed as open and do not fail the check.
set pending_keys {}
if {[file exists signoff/pending]} {
  set pending_file [open signoff/pending]
  foreach line [split [read $pending_file] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if {$key ne "" && ![string match "#*" $key] && [string first ":" $key] < 0} {
      lappend pending_keys $key
    }
  }
  close $pending_file
}

proc check {passed message {key ""}} {
  upvar failures failures
  upvar pending_keys pending_keys
  if {$passed} {
    puts "pass  $message"
  } elseif {$key ne "" && $key in $pending_keys} {
    puts "OPEN  $message (listed in signoff/pending as $key)"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc microns {value} {
  upvar dbu dbu
  return [expr {$value / double($dbu)}]
}

source [file join [file dirname [info script]] regions.tcl]
set die  [$block getDieArea]
lassign [lmap value [core_extent $block] { microns $value }] core_x0 core_y0 core_x1 core_y1

# ---------------------------------------------------------------------------
# Cells and macros
# ---------------------------------------------------------------------------
set macros {}
set cells  {}
set cell_area   0.0
set macro_area  0.0
set budget_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE" && ![regexp {(fill|decap|tapvpwrvgnd)} [$master getName]]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
    if {[budget_cell $inst]} {
      set budget_area [expr {$budget_area + $area}]
    }
    if {[spare_cell $inst]} {
      incr spare_count
    }
  }
}
set core_area   [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

puts [format "core %.2f x %.2f um, %d macros, %d cells of %.0f um2" \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] [llength $macros] [llength $cells] $cell_area]
puts [format "utilization %.2f%% of the core less the macros" $utilization]
set spare_utilization [expr {100.0 * $budget_area / ($core_area - $macro_area)}]
puts [format "starting utilization with %d spare cells %.2f%% (synthesized cells and spares)" $spare_count $spare_utilization]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
check [expr {[llength $macros] == 11}] "11 SRAMs"
check [expr {$core_x0 - [microns [$die xMin]] >= 15.0 && $core_y0 - [microns [$die yMin]] >= 15.0 &&
             [microns [$die xMax]] - $core_x1 >= 15.0 && [microns [$die yMax]] - $core_y1 >= 15.0}] \
  "a margin of 15 um or more between die and core"
if {$stage eq "floorplan"} {
  # Rev A starts at 54%, rev B at 58% or more after its strip
  set low  $::env(CHECK_UTILIZATION_MIN)
  set high $::env(CHECK_UTILIZATION_MAX)
  check [expr {$utilization >= $low && $utilization <= $high}] \
    [format "starting utilization %.2f%% between %.1f%% and %.1f%%" $utilization $low $high] utilization
} else {
  # Once placed, the spares count in the starting utilization
  set low $::env(CHECK_SPARE_UTILIZATION_MIN)
  check [expr {$spare_count > 0 && $spare_utilization >= $low}] \
    [format "starting utilization with %d spare cells %.2f%%, %.1f%% or more" $spare_count $spare_utilization $low] utilization
}

# ---------------------------------------------------------------------------
# Macro orientation and keep-outs
# ---------------------------------------------------------------------------
# Port 0 must face a channel: in front of the pins on its long edge there
# must be 60 um of core free of any other macro. The ten pins at the pin
# corner of the short edge face a column gap, which keeps 20 um in rev B.
set clearance       60.0
set side_clearance  20.0
foreach macro $macros {
  set name [$macro getName]
  set orientation [$macro getOrient]
  check [expr {$orientation in {R0 MY MX R180}}] "$name in $orientation, which keeps its pins on the long edges"

  set box [$macro getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  set edges {}
  foreach iterm [$macro getITerms] {
    if {![regexp {^(din0|dout0|addr0|wmask0|csb0|web0|clk0)} [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin [$iterm getBBox]
    set px [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set py [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    set gaps [dict create south [expr {$py - $y0}] north [expr {$y1 - $py}] west [expr {$px - $x0}] east [expr {$x1 - $px}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
    dict lappend edges $edge [list $px $py]
  }
  dict for {edge points} $edges {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    if {$edge in {west east}} {
      set depth $side_clearance
    } else {
      set depth $clearance
    }
    switch $edge {
      south { set front [list [tcl::mathfunc::min {*}$xs] [expr {$y0 - $depth}] [tcl::mathfunc::max {*}$xs] $y0] }
      north { set front [list [tcl::mathfunc::min {*}$xs] $y1 [tcl::mathfunc::max {*}$xs] [expr {$y1 + $depth}]] }
      west  { set front [list [expr {$x0 - $depth}] [tcl::mathfunc::min {*}$ys] $x0 [tcl::mathfunc::max {*}$ys]] }
      east  { set front [list $x1 [tcl::mathfunc::min {*}$ys] [expr {$x1 + $depth}] [tcl::mathfunc::max {*}$ys]] }
    }
    lassign $front fx0 fy0 fx1 fy1
    set free [expr {$fx0 >= $core_x0 && $fy0 >= $core_y0 && $fx1 <= $core_x1 && $fy1 <= $core_y1}]
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $macro &&
          [microns [$other_box xMin]] < $fx1 && [microns [$other_box xMax]] > $fx0 &&
          [microns [$other_box yMin]] < $fy1 && [microns [$other_box yMax]] > $fy0} {
        set free 0
      }
    }
    check $free "$name port 0 pins on its $edge edge face $depth um of free core"
  }
}

# No cell may stand in a macro's 2 um halo.
if {$stage eq "place"} {
  set intruders 0
  foreach cell $cells {
    set cell_box [$cell getBBox]
    foreach macro $macros {
      set box [$macro getBBox]
      if {[$cell_box xMax] > [$box xMin] - 2 * $dbu && [$cell_box xMin] < [$box xMax] + 2 * $dbu &&
          [$cell_box yMax] > [$box yMin] - 2 * $dbu && [$cell_box yMin] < [$box yMax] + 2 * $dbu} {
        incr intruders
      }
    }
  }
  check [expr {$intruders == 0}] "no cell within 2 um of a macro ($intruders found)"
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# The north row is every macro whose top edge lies on the core's top edge.
set north_row {}
foreach macro $macros {
  if {abs([microns [[$macro getBBox] yMax]] - $core_y1) < 0.01} {
    lappend north_row $macro
  }
}

set wrong_side {}
set over_macro {}
set high_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x0 [microns [$box xMin]]
      set x1 [microns [$box xMax]]
      set y0 [microns [$box yMin]]
      set y1 [microns [$box yMax]]
      set sides [dict create west $x0 east [expr {[microns [$die xMax]] - $x1}] \
                             south $y0 north [expr {[microns [$die yMax]] - $y1}]]
      set side [lindex [lsort -real -stride 2 -index 1 $sides] 0]
      switch -glob $name {
        s_axis_* { set expected west }
        m_axis_* { set expected east }
        default  { set expected north }
      }
      if {$side ne $expected} {
        lappend wrong_side "$name ($side)"
      }
      if {$side eq "north"} {
        foreach macro $north_row {
          set macro_box [$macro getBBox]
          if {$x1 > [microns [$macro_box xMin]] && $x0 < [microns [$macro_box xMax]]} {
            lappend over_macro "$name over [$macro getName]"
          }
        }
      }
      if {[[$box getTechLayer] getRoutingLevel] > 4} {
        lappend high_layer "$name ($layer)"
      }
    }
  }
}
check [expr {[llength $wrong_side] == 0}] "stream inputs west, outputs east, clock, reset and scan north $wrong_side"
check [expr {[llength $over_macro] == 0}] "no north pin over a macro of the north row $over_macro"
check [expr {[llength $high_layer] == 0}] "signal pins on met1 to met4 $high_layer"

# ---------------------------------------------------------------------------
# Routing layers in the settings
# ---------------------------------------------------------------------------
set settings [open $::env(CHECK_SETTINGS)]
set text [read $settings]
close $settings
check [regexp -line {^export MIN_ROUTING_LAYER\s*=\s*met1\s*$} $text] "MIN_ROUTING_LAYER is met1"
check [regexp -line {^export MAX_ROUTING_LAYER\s*=\s*met4\s*$} $text] "MAX_ROUTING_LAYER is met4"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Every flop is a scan flop with its enable on scan_en, through buffers or
# pairs of inverters. Once the chains are stitched, their scan data inputs
# are connected.
proc driven_by_port {net port} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [expr {$inversions % 2 == 0}]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {__(clk)?inv_} $master]} {
      incr inversions
    } elseif {![regexp {__(clk)?buf_} $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Spare flops stay out of the chains, with their scan pins tied off
set plain_flops 0
set loose_enables 0
set stitched 0
set spare_flops 0
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[spare_cell $cell]} {
    incr spare_flops [regexp {^sky130_fd_sc_hd__s(e?)df} $master]
    continue
  }
  if {[regexp {^sky130_fd_sc_hd__e?df} $master]} {
    incr plain_flops
  }
  if {[regexp {^sky130_fd_sc_hd__s(e?)df} $master]} {
    set enable [[$cell findITerm SCE] getNet]
    if {$enable eq "NULL" || ![driven_by_port $enable scan_en]} {
      incr loose_enables
    }
    if {[[$cell findITerm SCD] getNet] ne "NULL"} {
      incr stitched
    }
  }
}
check [expr {$plain_flops == 0}] "every flop is a scan flop ($plain_flops plain)"
check [expr {$loose_enables == 0}] "every scan enable reaches scan_en ($loose_enables do not)"
puts "note  $spare_flops spare flops are outside the chains"
if {$stitched == 0} {
  puts "note  scan chains are not stitched yet"
}

if {$failures > 0} {
  puts "$failures check(s) failed"
  exit 1
}
puts "all checks passed"
