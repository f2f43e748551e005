# ---------------------------------------------------------------------------
# views_lef_check.tcl : LEF abstract against the routed layout
# ---------------------------------------------------------------------------
# Run in openroad with VIEWS_TECH_LEF, VIEWS_LEF (the abstract),
# VIEWS_LAYOUT_LEFS and VIEWS_DEF.

read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_LEF)
foreach lef $::env(VIEWS_LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(VIEWS_DEF)

set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set name   [file tail $::env(VIEWS_LEF)]
set faults {}

proc fault {text} {
  global faults
  lappend faults $text
  if {[llength $faults] <= 20} {
    puts "  $text"
  }
}

proc shape {box} {
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
  lassign $a layer_a ax0 ay0 ax1 ay1
  lassign $b layer_b bx0 by0 bx1 by1
  if {$layer_a ne $layer_b} {
    return 0
  }
  set width  [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$width > 0 && $height > 0 ? wide($width) * $height : 0}]
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  puts "LEF FAIL $name holds no macro [$block getName]"
  exit 1
}
set die [$block getDieArea]
if {[$master getType] ne "BLOCK"} {
  fault "class [$master getType], not BLOCK"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fault "size [$master getWidth] x [$master getHeight], die [$die dx] x [$die dy]"
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Every port of the layout is a pin of the same name, type, direction and
# shapes, supplies included.
set signal_shapes {}
set supply_shapes {}
set counts [dict create signal 0 supply 0 shapes 0]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set mterm [$master findMTerm $port]
  if {$mterm eq "NULL"} {
    fault "port $port has no pin"
    continue
  }
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  dict incr counts [expr {$supply ? "supply" : "signal"}]
  if {[$mterm getSigType] ne [$bterm getSigType] || [$mterm getIoType] ne [$bterm getIoType]} {
    fault "pin $port is [$mterm getSigType] [$mterm getIoType], the port [$bterm getSigType] [$bterm getIoType]"
  }
  set layout [lsort [lmap box [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]] { shape $box }]]
  set abstract [lsort [lmap box [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]] { shape $box }]]
  if {$layout ne $abstract || [llength $layout] == 0} {
    fault "pin $port has [llength $abstract] shapes, the port [llength $layout], or they differ"
  }
  dict incr counts shapes [llength $abstract]
  if {$supply} {
    lappend supply_shapes {*}$abstract
  } else {
    lappend signal_shapes {*}$abstract
  }
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
  fault "[llength [$master getMTerms]] pins for [llength [$block getBTerms]] ports"
}

# ---------------------------------------------------------------------------
# Obstructions
# ---------------------------------------------------------------------------
# Every routing layer below the supply pins is closed over the core by one
# shape and leaves each signal pin free. On the supply pin layer, the
# obstructions and pins together cover every grid shape of the layout, and
# nothing else.
set obstructions [lmap box [$master getObstructions] { shape $box }]
set supply_layers [lsort -unique [lmap entry $supply_shapes { lindex $entry 0 }]]
set lowest_supply [tcl::mathfunc::min {*}[lmap layer $supply_layers { [[ord::get_db_tech] findLayer $layer] getRoutingLevel }]]

source [file join [file dirname [info script]] core_extent.tcl]
lassign [core_extent $block] core_x0 core_y0 core_x1 core_y1
set closed {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $lowest_supply} {
    continue
  }
  set layer_name [$layer getName]
  lappend closed $layer_name
  set covered 0
  foreach entry $obstructions {
    lassign $entry obstruction_layer x0 y0 x1 y1
    if {$obstruction_layer eq $layer_name && $x0 <= $core_x0 && $y0 <= $core_y0 && $x1 >= $core_x1 && $y1 >= $core_y1} {
      set covered 1
    }
  }
  if {!$covered} {
    fault "no obstruction on $layer_name covers the core"
  }
}

set blocked 0
foreach pin $signal_shapes {
  foreach entry $obstructions {
    if {[overlap $pin $entry]} {
      incr blocked
      fault "signal pin shape $pin lies under obstruction $entry"
      break
    }
  }
}

set grid_shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ni $supply_layers} {
        continue
      }
      set strap [shape $wire]
      set area [expr {wide([$wire getDX]) * [$wire getDY]}]
      set found 0
      foreach entry [concat $obstructions $supply_shapes] {
        incr found [overlap $strap $entry]
      }
      if {$found != $area} {
        fault "grid shape $strap is [format %.1f [expr {100.0 * $found / $area}]]% covered"
      }
      lappend grid_shapes $strap
    }
  }
}
if {[llength $grid_shapes] == 0} {
  fault "the layout has no grid shapes on [join $supply_layers {, }]"
}

# No obstruction on the supply pin layer reaches beyond the grid.
foreach entry $obstructions {
  lassign $entry layer x0 y0 x1 y1
  if {$layer ni $supply_layers} {
    continue
  }
  set found 0
  foreach strap $grid_shapes {
    incr found [overlap $entry $strap]
  }
  if {$found != wide($x1 - $x0) * ($y1 - $y0)} {
    fault "obstruction $entry on $layer lies partly off the grid"
  }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
puts [format "%s: %.2f x %.2f um, %d signal and %d supply pins with %d shapes, %d obstructions" $name \
  [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
  [dict get $counts signal] [dict get $counts supply] [dict get $counts shapes] [llength $obstructions]]
puts "closed over the core: [join $closed {, }]; grid on [join $supply_layers {, }] with [llength $grid_shapes] shapes covered"
if {[llength $faults]} {
  puts "LEF FAIL $name: [llength $faults] faults"
  exit 1
}
puts "LEF PASS $name"
