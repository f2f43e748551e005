# ---------------------------------------------------------------------------
# route_changed.tcl : routes the nets that the ECO changed, and no other
# ---------------------------------------------------------------------------
# A trial, outside the default flow (make patch PATCH_ROUTE=changed; run
# record 23). Run in the router's shell with PATCH_LEFS (the layout's LEF
# files), PATCH_OUT (the path and stage name of the ECO stage's outputs)
# and PATCH_THREADS. It reads the stage's unrouted DEF, where the changed nets
# (listed in PATCH_OUT_nets.txt) have no wires and every other net keeps
# release 1.1's. Every other net is made special, with its wires and vias
# as special shapes, so that the router treats them as fixed and moves none
# of them; then the changed nets are routed on met1 to met4 and written on
# their own, and splice_def.py puts them into the unrouted DEF, which is
# the stage's layout.

foreach lef $::env(PATCH_LEFS) {
  read_lef $lef
}
set out $::env(PATCH_OUT)
read_def ${out}_unrouted.def
set_thread_count $::env(PATCH_THREADS)
set block [ord::get_db_block]

set changed [dict create]
set list_file [open ${out}_nets.txt]
while {[gets $list_file name] >= 0} {
  dict set changed $name 1
}
close $list_file

# Held nets: every routed net that the ECO did not change.
set shape_itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held {}
set shapes 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {[dict exists $changed [$net getName]]} {
    if {$wire ne "NULL"} {
      error "changed net [$net getName] still has wires"
    }
    incr unrouted
    continue
  }
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shape_itr begin $wire
  while {[$shape_itr next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
puts "ROUTE held [llength $held] nets with $shapes shapes; changed nets without wires $unrouted of [dict size $changed]"

# Signals on met1 to met4, clocks on met3 and met4, as in the flow
set_routing_layers -signal met1-met4
set_routing_layers -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
# A spare's pin under a held net's wires has no access point, and the
# router stops (DRT-0073) naming it. The held nets with shapes from li1 to
# met2 within 0.5 um of that pin are then let go: they lose their wires and
# are routed again with the changed nets. So are those around a rule
# violation that the route leaves. At most ten rounds.
set released {}
proc release_near {x0 y0 x1 y1} {
  global held released
  set margin 500
  set x0 [expr {$x0 - $margin}]
  set y0 [expr {$y0 - $margin}]
  set x1 [expr {$x1 + $margin}]
  set y1 [expr {$y1 + $margin}]
  set low_layers {li1 mcon met1 via met2}
  set found {}
  foreach net $held {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox xMax] < $x0 || [$sbox xMin] > $x1 || [$sbox yMax] < $y0 || [$sbox yMin] > $y1} {
          continue
        }
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          set layers [expr {$via eq "NULL" ? {via} : [lmap l [$via getBoxes] { [$l getTechLayer] getName }]}]
        } else {
          set layers [list [[$sbox getTechLayer] getName]]
        }
        if {[llength [lmap layer $layers { expr {$layer in $low_layers ? $layer : [continue]} }]] > 0} {
          lappend found $net
          break
        }
      }
      if {[lindex $found end] eq $net} {
        break
      }
    }
  }
  foreach net $found {
    release_net $net
  }
  return [llength $found]
}

proc release_net {net} {
  global held released
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  lappend released [$net getName]
  set index [lsearch -exact $held $net]
  set held [lreplace $held $index $index]
}

# A held net that the route still breaks a rule against (the nets of each
# violation in the router's report) is let go in the same way.
for {set round 1} {1} {incr round} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route
  utl::teeStringBegin
  set failed [catch {
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -bridge_antennas \
      -output_drc ${out}_drc.rpt -or_seed 1 -verbose 1
  } message]
  set text [utl::teeStringEnd]
  set count 0
  if {$failed} {
    set pins [lsort -unique [regexp -all -inline {No access point for \S+/\S+} $text]]
    foreach found $pins {
      regexp {No access point for (\S+)/(\S+)} $found -> inst_name pin_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "no instance $inst_name"
      }
      set box [[$inst findITerm $pin_name] getBBox]
      set gone [release_near [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      puts "ROUTE round $round: $inst_name/$pin_name had no access point; released $gone held nets"
      incr count $gone
    }
  } else {
    set report [open ${out}_drc.rpt]
    set violations [read $report]
    close $report
    if {[string trim $violations] eq ""} {
      break
    }
    foreach name [lsort -unique [regexp -all -inline {net:\S+} $violations]] {
      set net [$block findNet [string range $name 4 end]]
      if {$net ne "NULL" && [$net isSpecial] && [lsearch -exact $held $net] >= 0} {
        release_net $net
        puts "ROUTE round $round: [$net getName] is in a violation; released"
        incr count
      }
    }
    # Violations among the routed nets alone: the held nets around them
    # are let go, so that the router has room.
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $violations] {
      set gone [release_near [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
      puts "ROUTE round $round: violation at $x0 $y0; released $gone held nets around it"
      incr count $gone
    }
  }
  if {$round >= 10 || $count == 0} {
    error "route of the changed nets did not end clean: [expr {$failed ? $message : "violations in ${out}_drc.rpt"}]"
  }
}
set released_file [open ${out}_released.txt w]
puts $released_file [join [lsort $released] "\n"]
close $released_file
puts "ROUTE released [llength $released] held nets: [lsort $released]"

# The held nets leave with no wires: only the changed nets' routes are
# written.
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
write_def ${out}_changed.def

# The stage's layout: the unrouted DEF with the new routes put in. Its
# database is read from it in a session of its own.
puts [exec python3 [file join [file dirname [info script]] splice_def.py] ${out}_unrouted.def ${out}_changed.def \
  ${out}_nets.txt ${out}_released.txt ${out}.def]
