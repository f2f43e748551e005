# ---------------------------------------------------------------------------
# compare_pins.tcl : pins of rev B against rev A
# ---------------------------------------------------------------------------
# Run in openroad with CHECK_LEFS, REVA_DEF and REVB_DEF. Coordinates are in
# database units and compared exactly.

proc fail {message} {
  puts "PIN COMPARISON FAIL: $message"
  exit 1
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
set lefs [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : ""}]
if {[llength $lefs] == 0} {
  fail "no LEF given"
}
foreach file $lefs {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
foreach name {REVA_DEF REVB_DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}

# Each revision goes into a database of its own, so that both are held at
# once. A pin maps to its shapes, each {layer x0 y0 x1 y1}.
proc read_revision {def_file} {
  global lefs
  set db [odb::dbDatabase_create]
  if {[catch {
    foreach lef $lefs {
      odb::read_lef $db $lef
    }
    set chip [odb::read_def [$db getTech] $def_file]
  } message]} {
    fail "$def_file not read: $message"
  }
  if {$chip eq "" || $chip eq "NULL"} {
    fail "$def_file not read"
  }
  set block [$chip getBlock]
  set die [$block getDieArea]
  set revision [dict create \
    def_units [$block getDefUnits] \
    units     [[$db getTech] getDbUnitsPerMicron] \
    die       [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    signal    [dict create] \
    supply    [dict create]]
  foreach bterm [$block getBTerms] {
    set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "supply" : "signal"}]
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set revision $kind [$bterm getName] [lsort $shapes]
  }
  return $revision
}

set rev_a [read_revision $::env(REVA_DEF)]
set rev_b [read_revision $::env(REVB_DEF)]

# ---------------------------------------------------------------------------
# Die
# ---------------------------------------------------------------------------
foreach key {def_units units} {
  if {[dict get $rev_a $key] != [dict get $rev_b $key]} {
    fail "$key differ ([dict get $rev_a $key] and [dict get $rev_b $key] per um)"
  }
}
set units [dict get $rev_a units]
lassign [dict get $rev_a die] a_x0 a_y0 a_x1 a_y1
lassign [dict get $rev_b die] b_x0 b_y0 b_x1 b_y1
set cut [expr {$a_x1 - $b_x1}]

puts "rev A  $::env(REVA_DEF)"
puts "rev B  $::env(REVB_DEF)"
puts [format "die    rev A (%d %d) (%d %d), rev B (%d %d) (%d %d), %d units per um" \
  $a_x0 $a_y0 $a_x1 $a_y1 $b_x0 $b_y0 $b_x1 $b_y1 $units]
puts [format "strip  east edge moved west by %d (%.3f um, %.3f%% of rev A's width)" \
  $cut [expr {double($cut) / $units}] [expr {100.0 * $cut / ($a_x1 - $a_x0)}]]

set differences {}
proc differ {pin edge check rev_a_text rev_b_text} {
  global differences
  lappend differences [list $pin $edge $check $rev_a_text $rev_b_text]
}

if {$a_x0 != $b_x0 || $a_y0 != $b_y0 || $a_y1 != $b_y1} {
  differ die - "west, south or north side" "($a_x0 $a_y0) to y $a_y1" "($b_x0 $b_y0) to y $b_y1"
}
if {$cut <= 0} {
  differ die east "east side" $a_x1 $b_x1
}

# ---------------------------------------------------------------------------
# Edges
# ---------------------------------------------------------------------------
# A shape lies on the one die edge that its outer side coincides with. A
# shape outside the die, off every edge or in a corner has no edge.
proc shape_edge {shape die} {
  lassign $shape layer x0 y0 x1 y1
  lassign $die die_x0 die_y0 die_x1 die_y1
  if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} {
    return ""
  }
  set edges {}
  if {$x0 == $die_x0} { lappend edges west }
  if {$x1 == $die_x1} { lappend edges east }
  if {$y0 == $die_y0} { lappend edges south }
  if {$y1 == $die_y1} { lappend edges north }
  return [expr {[llength $edges] == 1 ? $edges : ""}]
}

proc pin_edge {shapes die} {
  set edges [lsort -unique [lmap shape $shapes { shape_edge $shape $die }]]
  return [expr {[llength $edges] == 1 ? [lindex $edges 0] : ""}]
}

proc shape_text {shape} {
  lassign $shape layer x0 y0 x1 y1
  return "$layer ($x0 $y0) [expr {$x1 - $x0}]x[expr {$y1 - $y0}]"
}

proc shapes_text {shapes} {
  return [expr {[llength $shapes] ? [join [lmap shape $shapes { shape_text $shape }] ", "] : "no shape"}]
}

# The first property in which two shape lists differ.
proc shape_change {shapes_a shapes_b} {
  if {[llength $shapes_a] != [llength $shapes_b]} {
    return "shape count"
  }
  foreach shape_a $shapes_a shape_b $shapes_b {
    lassign $shape_a layer_a ax0 ay0 ax1 ay1
    lassign $shape_b layer_b bx0 by0 bx1 by1
    if {$layer_a ne $layer_b} {
      return layer
    }
    if {$ax1 - $ax0 != $bx1 - $bx0 || $ay1 - $ay0 != $by1 - $by0} {
      return size
    }
  }
  return position
}

# ---------------------------------------------------------------------------
# Signal pins
# ---------------------------------------------------------------------------
set signals_a [dict get $rev_a signal]
set signals_b [dict get $rev_b signal]
foreach name [lsort -dictionary [dict keys $signals_a]] {
  if {![dict exists $signals_b $name]} {
    differ $name - "pin set" present missing
  }
}
foreach name [lsort -dictionary [dict keys $signals_b]] {
  if {![dict exists $signals_a $name]} {
    differ $name - "pin set" missing present
  }
}

set edge_pins [dict create north {} south {} west {} east {}]
set east_pins {}
foreach name [lsort -dictionary [dict keys $signals_a]] {
  set shapes_a [dict get $signals_a $name]
  set edge [pin_edge $shapes_a [dict get $rev_a die]]
  if {$edge eq ""} {
    differ $name - "edge undecided" [shapes_text $shapes_a] -
    continue
  }
  dict lappend edge_pins $edge $name
  if {![dict exists $signals_b $name]} {
    continue
  }

  set shapes_b [dict get $signals_b $name]
  set edge_b [pin_edge $shapes_b [dict get $rev_b die]]
  if {$edge ne "east"} {
    if {$shapes_a ne $shapes_b} {
      differ $name $edge [shape_change $shapes_a $shapes_b] [shapes_text $shapes_a] [shapes_text $shapes_b]
    } elseif {$edge_b ne $edge} {
      differ $name $edge edge $edge [expr {$edge_b eq "" ? "undecided" : $edge_b}]
    }
    continue
  }

  # East pins are compared as their shapes relative to the die's east edge
  # and, along the edge, to each other.
  if {$edge_b ne "east"} {
    differ $name east edge east [expr {$edge_b eq "" ? "undecided" : $edge_b}]
    continue
  }
  set relative_a [lmap shape $shapes_a { lassign $shape layer x0 y0 x1 y1; list $layer [expr {$x0 - $a_x1}] [expr {$x1 - $a_x1}] [expr {$y1 - $y0}] }]
  set relative_b [lmap shape $shapes_b { lassign $shape layer x0 y0 x1 y1; list $layer [expr {$x0 - $b_x1}] [expr {$x1 - $b_x1}] [expr {$y1 - $y0}] }]
  if {$relative_a ne $relative_b} {
    differ $name east [shape_change $shapes_a $shapes_b] [shapes_text $shapes_a] [shapes_text $shapes_b]
    continue
  }
  set along_a [lmap shape $shapes_a { lindex $shape 2 }]
  set along_b [lmap shape $shapes_b { lindex $shape 2 }]
  lappend east_pins [list $name [lindex $along_a 0] [lindex $along_b 0] $along_a $along_b]
}

# ---------------------------------------------------------------------------
# East order and spacing
# ---------------------------------------------------------------------------
# Order and spacing hold when every east pin moved along the edge by the
# same amount. The offset of the lowest pin is taken as the common one.
set faults_before [llength $differences]
set order_a [lsort -integer -index 1 [lsort -dictionary -index 0 $east_pins]]
set order_b [lsort -integer -index 2 [lsort -dictionary -index 0 $east_pins]]
set rank 0
foreach pin_a $order_a pin_b $order_b {
  incr rank
  if {[lindex $pin_a 0] ne [lindex $pin_b 0]} {
    differ [lindex $pin_a 0] east "order" "place $rank" "[lindex $pin_b 0] in place $rank"
  }
}

set offset ""
set previous ""
foreach pin $order_a {
  lassign $pin name y_a y_b along_a along_b
  set moves [lsort -unique [lmap low_a $along_a low_b $along_b { expr {$low_b - $low_a} }]]
  if {[llength $moves] != 1} {
    differ $name east "shape spacing" $along_a $along_b
  }
  if {$offset eq ""} {
    set offset [expr {$y_b - $y_a}]
  }
  if {$previous ne ""} {
    lassign $previous previous_name previous_a previous_b
    set gap_a [expr {$y_a - $previous_a}]
    set gap_b [expr {$y_b - $previous_b}]
    if {$gap_a != $gap_b} {
      differ $name east "spacing to $previous_name" $gap_a $gap_b
    }
  }
  set previous $pin
}
set east_faults [expr {[llength $differences] - $faults_before}]

# ---------------------------------------------------------------------------
# Supply pins
# ---------------------------------------------------------------------------
# West, north and south supply shapes must stay in place. East shapes must
# lie on the new edge at the same heights, layer and size.
set supplies_a [dict get $rev_a supply]
set supplies_b [dict get $rev_b supply]
foreach name [lsort -unique [concat [dict keys $supplies_a] [dict keys $supplies_b]]] {
  if {![dict exists $supplies_a $name] || ![dict exists $supplies_b $name]} {
    differ $name - "pin set" [expr {[dict exists $supplies_a $name] ? "present" : "missing"}] \
                             [expr {[dict exists $supplies_b $name] ? "present" : "missing"}]
    continue
  }
  foreach revision {a b} {
    set die [dict get [set rev_$revision] die]
    set edge_x1 [lindex $die 2]
    set by_edge_$revision [dict create]
    foreach shape [dict get [set supplies_$revision] $name] {
      set edge [shape_edge $shape $die]
      if {$edge eq ""} {
        set texts [expr {$revision eq "a" ? [list [shape_text $shape] -] : [list - [shape_text $shape]]}]
        differ $name - "edge undecided" {*}$texts
        continue
      }
      if {$edge eq "east"} {
        lassign $shape layer x0 y0 x1 y1
        set shape [list $layer [expr {$x0 - $edge_x1}] $y0 [expr {$x1 - $edge_x1}] $y1]
      }
      dict lappend by_edge_$revision $edge $shape
    }
  }
  foreach edge {north south west east} {
    set shapes_a [expr {[dict exists $by_edge_a $edge] ? [lsort [dict get $by_edge_a $edge]] : {}}]
    set shapes_b [expr {[dict exists $by_edge_b $edge] ? [lsort [dict get $by_edge_b $edge]] : {}}]
    foreach shape $shapes_a {
      if {$shape ni $shapes_b} {
        differ $name $edge "supply shape" [shape_text $shape] missing
      }
    }
    foreach shape $shapes_b {
      if {$shape ni $shapes_a} {
        differ $name $edge "supply shape" missing [shape_text $shape]
      }
    }
    dict set supply_counts $name $edge [list [llength $shapes_a] [llength $shapes_b]]
  }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
puts ""
puts "Signal pins of rev A by edge, and how many rev B keeps as required:"
puts [format "  %-6s %6s %6s" edge pins kept]
set changed [lsort -unique [lmap difference $differences { lindex $difference 0 }]]
dict for {edge names} $edge_pins {
  set kept [llength [lmap name $names { if {$name in $changed} continue; set name }]]
  puts [format "  %-6s %6d %6d" $edge [llength $names] $kept]
}
puts ""
puts "Supply shapes by edge in rev A and rev B (x of east shapes counted from each die's east edge):"
puts [format "  %-6s %-6s %6s %6s" net edge rev_a rev_b]
if {[info exists supply_counts]} {
  dict for {name edges} $supply_counts {
    dict for {edge count} $edges {
      if {[lindex $count 0] || [lindex $count 1]} {
        puts [format "  %-6s %-6s %6d %6d" $name $edge {*}$count]
      }
    }
  }
} else {
  puts "  none"
}
puts ""
if {$offset eq ""} {
  puts "note   no east pin to compare along the edge"
} elseif {$east_faults > 0} {
  puts "note   the east pins did not move along the edge together"
} elseif {$offset != 0} {
  puts [format "note   the east pins moved along the edge by a common offset of %+d (%+.3f um)" \
    $offset [expr {double($offset) / $units}]]
} else {
  puts "note   the east pins kept their heights"
}
if {[dict size [dict get $rev_a supply]] == 0} {
  puts "note   rev A has no supply pins"
}

puts ""
puts "Differences:"
if {[llength $differences] == 0} {
  puts "  none"
} else {
  puts [format "  %-22s %-6s %-28s %-32s %s" pin edge check "rev A" "rev B"]
  foreach difference $differences {
    puts [format "  %-22s %-6s %-28s %-32s %s" {*}$difference]
  }
}
puts ""

if {[llength $differences] > 0} {
  fail "[llength $differences] difference(s)"
}
if {[dict size $signals_a] == 0} {
  fail "rev A has no signal pins"
}
puts "PIN COMPARISON PASS"
