# ---------------------------------------------------------------------------
# views_abstract.tcl : LEF abstract and netlists of the routed block
# ---------------------------------------------------------------------------
# Run with VIEWS_ODB, VIEWS_LEF, VIEWS_NETLIST and VIEWS_PG_NETLIST.

read_db $::env(VIEWS_ODB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------
# The netlist for timing leaves out fill and tap cells, which have no
# Liberty view. The one with supplies keeps every cell, for LVS.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEWS_PG_NETLIST)

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# The abstract's pins, with their antenna figures, are taken as written.
# Its obstructions, one block over the whole die on every layer in use,
# also cover the pins and the met5 grid, so they are written anew below.
set abstract $::env(VIEWS_LEF).pins
write_abstract_lef -bloat_occupied_layers $abstract

set input [open $abstract]
set text  [read $input]
close $input
file delete $abstract

set obstructions [string first "\n  OBS\n" $text]
if {$obstructions < 0} {
  puts "LEF FAIL the abstract has no obstructions to replace"
  exit 1
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc rect_line {x0 y0 x1 y1} {
  return "      RECT [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
}

set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

# Supply pins and their layers, and signal pin shapes by layer.
set supply_layers {}
set supply_pins   {}
set signal_pins   {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$supply} {
        dict set supply_layers $layer 1
        dict lappend supply_pins $layer $shape
      } else {
        dict lappend signal_pins $layer $shape
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Signal layers
# ---------------------------------------------------------------------------
# Every routing layer in use below the supply pin layer is closed over the
# whole die, except a notch at each signal pin. The notch reaches the
# layer's spacing beyond the pin on both sides and inwards, so that a wire
# of the top level can reach the pin on its own layer, and no wider, since
# the free tracks between pins may hold the block's own wires.
set closed {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [dict exists $supply_layers [$layer getName]]} {
    continue
  }
  if {[regexp "\n    LAYER [$layer getName] ;" [string range $text $obstructions end]]} {
    lappend closed $layer
  }
}

proc open_intervals {start end cuts} {
  set pieces {}
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cut_start cut_end
    if {$cut_start > $start} {
      lappend pieces [list $start $cut_start]
    }
    set start [expr {max($start, $cut_end)}]
  }
  if {$end > $start} {
    lappend pieces [list $start $end]
  }
  return $pieces
}

set lines {}
foreach layer $closed {
  set name  [$layer getName]
  set spacing [$layer getSpacing]
  set depth [dict create west 0 east 0 south 0 north 0]
  set cuts  [dict create west {} east {} south {} north {}]
  foreach shape [expr {[dict exists $signal_pins $name] ? [dict get $signal_pins $name] : {}}] {
    lassign $shape x0 y0 x1 y1
    set gaps [dict create west [expr {$x0 - $die_x0}] east [expr {$die_x1 - $x1}] \
                          south [expr {$y0 - $die_y0}] north [expr {$die_y1 - $y1}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
    if {$edge in {west east}} {
      set reach [expr {$x1 - $x0 + $spacing}]
      dict lappend cuts $edge [list [expr {$y0 - $spacing}] [expr {$y1 + $spacing}]]
    } else {
      set reach [expr {$y1 - $y0 + $spacing}]
      dict lappend cuts $edge [list [expr {$x0 - $spacing}] [expr {$x1 + $spacing}]]
    }
    dict set depth $edge [expr {max([dict get $depth $edge], $reach)}]
  }

  set west  [expr {$die_x0 + [dict get $depth west]}]
  set east  [expr {$die_x1 - [dict get $depth east]}]
  set south [expr {$die_y0 + [dict get $depth south]}]
  set north [expr {$die_y1 - [dict get $depth north]}]

  lappend lines "    LAYER $name ;"
  lappend lines [rect_line $west $south $east $north]
  foreach piece [open_intervals $die_x0 $die_x1 [dict get $cuts south]] {
    if {$south > $die_y0} {
      lappend lines [rect_line [lindex $piece 0] $die_y0 [lindex $piece 1] $south]
    }
  }
  foreach piece [open_intervals $die_x0 $die_x1 [dict get $cuts north]] {
    if {$north < $die_y1} {
      lappend lines [rect_line [lindex $piece 0] $north [lindex $piece 1] $die_y1]
    }
  }
  foreach piece [open_intervals $south $north [dict get $cuts west]] {
    if {$west > $die_x0} {
      lappend lines [rect_line $die_x0 [lindex $piece 0] $west [lindex $piece 1]]
    }
  }
  foreach piece [open_intervals $south $north [dict get $cuts east]] {
    if {$east < $die_x1} {
      lappend lines [rect_line $east [lindex $piece 0] $die_x1 [lindex $piece 1]]
    }
  }
}

# ---------------------------------------------------------------------------
# Grid layer
# ---------------------------------------------------------------------------
# On the supply pin layer (met5) each strap is an obstruction between its
# pins, so the top level can route between the straps and feeds them only
# at the pins.
foreach name [dict keys $supply_layers] {
  lappend lines "    LAYER $name ;"
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $name} {
          continue
        }
        set x0 [$wire xMin]
        set y0 [$wire yMin]
        set x1 [$wire xMax]
        set y1 [$wire yMax]
        set along_x [expr {$x1 - $x0 >= $y1 - $y0}]
        set cuts {}
        foreach pin [dict get $supply_pins $name] {
          lassign $pin px0 py0 px1 py1
          if {$px0 < $x1 && $px1 > $x0 && $py0 < $y1 && $py1 > $y0} {
            lappend cuts [expr {$along_x ? [list $px0 $px1] : [list $py0 $py1]}]
          }
        }
        if {$along_x} {
          foreach piece [open_intervals $x0 $x1 $cuts] {
            lappend lines [rect_line [lindex $piece 0] $y0 [lindex $piece 1] $y1]
          }
        } else {
          foreach piece [open_intervals $y0 $y1 $cuts] {
            lappend lines [rect_line $x0 [lindex $piece 0] $x1 [lindex $piece 1]]
          }
        }
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
set output [open $::env(VIEWS_LEF) w]
puts $output [string range $text 0 $obstructions]
puts $output "  OBS"
puts $output [join $lines \n]
puts $output "  END"
puts $output "END [$block getName]"
puts $output ""
puts $output "END LIBRARY"
close $output

puts "LEF written [file tail $::env(VIEWS_LEF)], obstructions on [join [concat [lmap layer $closed { $layer getName }] [dict keys $supply_layers]] {, }]"
