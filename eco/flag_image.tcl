# ---------------------------------------------------------------------------
# flag_image.tcl : routed pictures with release 1.3's change marked
# ---------------------------------------------------------------------------
# Highlights are drawn only while the GUI is up, so the script must run
# with -gui under QT_QPA_PLATFORM=offscreen. It takes IMAGE_LEFS, IMAGE_DEF,
# IMAGE_NETS (one net a line, named as in the DEF), IMAGE_SPARE (the used
# spares), IMAGE_DIE and IMAGE_ZOOM from the environment.

# ---------------------------------------------------------------------------
# Layout and changed objects
# ---------------------------------------------------------------------------
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Net list
# The file is split by line, not read as a Tcl list, to keep the escaped
# brackets of bus bit names.
set handle [open $::env(IMAGE_NETS)]
set names  {}
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line ne ""} {
    lappend names $line
  }
}
close $handle
if {[llength $names] == 0} {
  error "no nets in $::env(IMAGE_NETS)"
}

# Highlight groups (yellow, magenta, cyan)
set net_group   1
set spare_group 3
set area_group  2

# Used spares; the zoom centres on the first
set boxes {}
foreach name $::env(IMAGE_SPARE) {
  set used [$block findInst $name]
  if {$used eq "NULL"} {
    error "spare $name not found"
  }
  gui::highlight_inst [$used getName] $spare_group
  lappend boxes [$used getBBox]
}
set spare [$block findInst [lindex $::env(IMAGE_SPARE) 0]]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name not found"
  }
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  gui::highlight_net $name $net_group
}

# ---------------------------------------------------------------------------
# Changed area
# ---------------------------------------------------------------------------
# The pins of the changed nets and the spare, with a margin, and never
# less than 40 um a side, so that the mark shows at 640 pixels.
set margin   [expr {10 * $dbu}]
set min_side [expr {40 * $dbu}]

set x0 [$die xMax]
set y0 [$die yMax]
set x1 [$die xMin]
set y1 [$die yMin]
foreach box $boxes {
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set grow_x [expr {max($margin, ($min_side - ($x1 - $x0)) / 2)}]
set grow_y [expr {max($margin, ($min_side - ($y1 - $y0)) / 2)}]
set x0 [expr {$x0 - $grow_x}]
set y0 [expr {$y0 - $grow_y}]
set x1 [expr {$x1 + $grow_x}]
set y1 [expr {$y1 + $grow_y}]
puts [format "IMAGE changed area %.1f %.1f %.1f %.1f um" \
  [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]

# Every cell inside the area, fillers included, is highlighted, which
# fills the area with one colour on the die picture.
set count 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
    gui::highlight_inst [$inst getName] $area_group
    incr count
  }
}
puts "IMAGE [llength $names] nets, $count cells in the changed area"

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------
proc save_picture {path area} {
  file delete -force $path
  save_image -area $area -width 640 $path
  if {![file exists $path]} {
    error "no picture written to $path"
  }
}

gui::set_display_controls "Nets/Power"  visible false
gui::set_display_controls "Nets/Ground" visible false

# Die in microns
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# Whole die
# The margin is chosen for a whole number of dbu per pixel, since the
# picture comes out 639 pixels wide otherwise.
set pitch [expr {ceil(1.04 * ($die_x1 - $die_x0) / 640 * 100) / 100}]
set edge  [expr {(640 * $pitch - ($die_x1 - $die_x0)) / 2}]
save_picture $::env(IMAGE_DIE) [list [expr {$die_x0 - $edge}] [expr {$die_y0 - $edge}] \
  [expr {$die_x1 + $edge}] [expr {$die_y1 + $edge}]]

# Zoom on the spare
# The window is kept inside the die, so that a spare near an edge is not
# drawn beside empty space. The other shapes are greyed to leave the
# highlight colours alone.
set side      150.0
set inset     5.0
set spare_box [$spare getBBox]
set centre_x  [expr {([$spare_box xMin] + [$spare_box xMax]) / 2.0 / $dbu}]
set centre_y  [expr {([$spare_box yMin] + [$spare_box yMax]) / 2.0 / $dbu}]
set left      [expr {max($die_x0 - $inset, min($centre_x - $side / 2, $die_x1 + $inset - $side))}]
set bottom    [expr {max($die_y0 - $inset, min($centre_y - $side / 2, $die_y1 + $inset - $side))}]

gui::clear_highlights $area_group
gui::set_display_controls "Layers/*" color "#606060"
save_picture $::env(IMAGE_ZOOM) [list $left $bottom [expr {$left + $side}] [expr {$bottom + $side}]]
