# ---------------------------------------------------------------------------
# scan_stitch.tcl : eight scan chains stitched by placed location
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Procedures
# ---------------------------------------------------------------------------

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set hop 0} {$net ne "NULL" && $hop < 64} {incr hop} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Serpentine order over placed instances. The instances are split into
# stripes of equal count by x, walked north to south and south to north in
# turn, and each stripe is walked in bands that alternate east and west.
proc serpentine {insts stripes} {
  set points {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend points [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set points [lsort -integer -index 1 $points]
  set count  [llength $points]
  set site   [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set height [$site getHeight]

  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set members [lrange $points [expr {$stripe * $count / $stripes}] [expr {($stripe + 1) * $count / $stripes - 1}]]
    if {[llength $members] == 0} {
      continue
    }
    set ys     [lsort -integer [lmap point $members {lindex $point 2}]]
    set bottom [lindex $ys 0]
    set top    [lindex $ys end]
    set width  [expr {[lindex $members end 1] - [lindex $members 0 1]}]

    # This band height keeps the mean hop between randomly spread flops
    # near its least, about a third of a band in y.
    set band [expr {max($height, int(sqrt(3.0 * $width * ($top - $bottom) / [llength $members])))}]

    set bands [dict create]
    foreach point $members {
      lassign $point inst x y
      if {$stripe % 2 == 0} {
        set index [expr {($top - $y) / $band}]
      } else {
        set index [expr {($y - $bottom) / $band}]
      }
      dict lappend bands $index [list $x $inst]
    }

    # Direction turns at every band that holds flops, so an empty band over
    # a macro costs no crossing of the stripe.
    set eastward 1
    foreach index [lsort -integer [dict keys $bands]] {
      set line [lsort -integer -index 0 [dict get $bands $index]]
      if {!$eastward} {
        set line [lreverse $line]
      }
      foreach point $line {
        lappend order [lindex $point 1]
      }
      set eastward [expr {!$eastward}]
    }
  }
  return $order
}

# Removes the tie cell, and any buffers after it, that drives a port net
proc remove_tie_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return
  }
  set inst   [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match *__buf_* $master]} {
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {[load_count $input_net] == 0} {
      remove_tie_driver $input_net
      odb::dbNet_destroy $input_net
    }
  } elseif {[string match *__conb_* $master]} {
    $driver disconnect
    if {[[$inst findITerm HI] getNet] eq "NULL" && [[$inst findITerm LO] getNet] eq "NULL"} {
      odb::dbInst_destroy $inst
    }
  } else {
    utl::error FLW 701 "[$net getName] is driven by [$inst getName], not by a tie cell."
  }
}

# Loads of a net, output ports included
proc load_count {net} {
  set count 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      incr count
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Drives the loads of a net through buffers of at most group_size loads each,
# placed at the middle of their groups
proc buffer_loads {net group_size buffer_cell} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  set count   [llength $loads]
  set stripes [expr {max(1, int(ceil(sqrt(double($count) / $group_size))))}]
  set loads   [serpentine $loads $stripes]
  set dbu     [[ord::get_db_block] getDbUnitsPerMicron]

  set buffers {}
  for {set first 0} {$first < $count} {incr first $group_size} {
    set pins {}
    set x 0
    set y 0
    foreach inst [lrange $loads $first [expr {$first + $group_size - 1}]] {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $net} {
          lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set members  [llength $pins]
    set location [list [expr {$x / $members / $dbu}] [expr {$y / $members / $dbu}]]
    lappend buffers [insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $location \
      -buffer_name scan_en_buf -net_name scan_en_tree]
  }
  return $buffers
}

# ---------------------------------------------------------------------------
# Scan flops by clock
# ---------------------------------------------------------------------------
set block [ord::get_db_block]

# Rev B starts from rev A's database, whose chains stand and are kept.
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data ne "NULL" && [$scan_data getNet] ne "NULL"} {
    utl::info FLW 705 "The scan chains are stitched already and are kept."
    return
  }
}

set core_flops   {}
set stream_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  if {[$inst findITerm CLK] eq "NULL"} {
    utl::error FLW 702 "[$inst getName] has no rising-edge clock pin."
  }
  set clock [clock_port [$inst findITerm CLK]]
  switch -- $clock {
    core_clk {
      lappend core_flops $inst
    }
    s_axis_aclk {
      lappend stream_flops $inst
    }
    default {
      utl::error FLW 703 "[$inst getName] is clocked from '$clock', not from core_clk or s_axis_aclk."
    }
  }
}
utl::info FLW 704 "Scan flops: [llength $core_flops] on core_clk, [llength $stream_flops] on s_axis_aclk."

# ---------------------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------------------
# Each chain runs down one stripe and up the next, so it starts and ends
# at the north side of its stripes, nearest the ports.
set core_chains 7
set core_order  [serpentine $core_flops [expr {2 * $core_chains}]]
set core_count  [llength $core_order]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend chains [lrange $core_order [expr {$chain * $core_count / $core_chains}] [expr {($chain + 1) * $core_count / $core_chains - 1}]]
}
lappend chains [serpentine $stream_flops 2]

# Stripe pairs go to the core chains in the west-to-east order of their
# ports.
set ports {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set x 0
  foreach name [list scan_in\[$chain\] scan_out\[$chain\]] {
    set bterm [$block findBTerm $name]
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
      utl::error FLW 708 "Port $name must be placed before the chains are stitched."
    }
    set x [expr {$x + [[$bterm getBBox] xMin]}]
  }
  lappend ports [list $chain $x]
}
set by_port [lrepeat 8 {}]
set stripe_pair 0
foreach port [lsort -integer -index 1 $ports] {
  lset by_port [lindex $port 0] [lindex $chains $stripe_pair]
  incr stripe_pair
}
lset by_port 7 [lindex $chains 7]
set chains $by_port

# A synchronizer's first stage is followed in its chain by its own second
# stage, so that its output feeds that flop alone, as the crossing check
# demands, and no chain can end on it.
set second_stages {}
foreach order $chains {
  foreach inst $order {
    set name [$inst getName]
    if {[string match *sync_stage1* $name]} {
      set partner [$block findInst [string map {sync_stage1 sync_stage2} $name]]
      if {$partner eq "NULL"} {
        utl::error FLW 705 "No second stage for synchronizer flop $name."
      }
      dict set second_stages [$partner getName] $partner
    }
  }
}
for {set chain 0} {$chain < 8} {incr chain} {
  set order {}
  foreach inst [lindex $chains $chain] {
    set name [$inst getName]
    if {[dict exists $second_stages $name]} {
      continue
    }
    lappend order $inst
    if {[string match *sync_stage1* $name]} {
      lappend order [dict get $second_stages [string map {sync_stage1 sync_stage2} $name]]
    }
  }
  lset chains $chain $order
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------
set chain_file [file join $::env(RESULTS_DIR) scan_chains.txt]
set listing [open $chain_file w]
puts $listing [format "%-6s %-9s %s" chain position instance]

for {set chain 0} {$chain < 8} {incr chain} {
  set scan_in  [$block findBTerm scan_in\[$chain\]]
  set scan_out [$block findBTerm scan_out\[$chain\]]

  set source [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block scan_in\[$chain\]]
    $scan_in connect $source
  }

  set position 0
  set wire 0
  set previous ""
  foreach inst [lindex $chains $chain] {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $source

    set output [$inst findITerm Q]
    set source [$output getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block scan_chain${chain}_q$position]
      $output connect $source
    }

    set box [$inst getBBox]
    if {$previous ne ""} {
      set wire [expr {$wire + abs([$box xMin] - [$previous xMin]) + abs([$box yMin] - [$previous yMin])}]
    }
    set previous $box
    puts $listing [format "%-6d %-9d %s" $chain $position [string map {\\ {}} [$inst getName]]]
    incr position
  }

  # Chain output replaces the constant
  set old_net [$scan_out getNet]
  remove_tie_driver $old_net
  $scan_out disconnect
  if {[load_count $old_net] == 0} {
    odb::dbNet_destroy $old_net
  }
  $scan_out connect $source

  utl::info FLW 706 [format "Chain %d: %d flops, %.0f um from flop to flop." $chain $position [expr {double($wire) / [$block getDbUnitsPerMicron]}]]
}
close $listing

# ---------------------------------------------------------------------------
# Scan enable tree
# ---------------------------------------------------------------------------
# Repair leaves the loads of a port under case analysis unbuffered, and only
# the timing-driven placer builds a tree for scan_en. Each net from the port
# with more than 64 loads is split here into groups of 32 along the
# serpentine order, and the new buffers get dont_touch so that repair keeps
# them.
set tree_cells {}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets] > 0} {
  set net  [lindex $nets 0]
  set nets [lrange $nets 1 end]
  while {[load_count $net] > 64} {
    lappend tree_cells {*}[buffer_loads $net 32 sky130_fd_sc_hd__buf_4]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
if {[llength $tree_cells] > 0} {
  set_dont_touch $tree_cells
}
utl::info FLW 707 "Scan enable tree: [llength $tree_cells] buffers added."
