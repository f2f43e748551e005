# ---------------------------------------------------------------------------
# full_range.tcl : output range limit wired onto the spare cells
# ---------------------------------------------------------------------------
# Run in the router's shell with PATCH_INPUT (release 1.1's database),
# PATCH_CHAINS_IN (its chain list), PATCH_OUT (the path and stage name of
# the outputs), PATCH_THREADS and, for rev B, PATCH_PLAN (rev A's report).
# No cell is added, removed, moved or resized: spare gates and flops are
# connected by metal, and only the changed nets are routed again.

read_db $::env(PATCH_INPUT)
set_thread_count $::env(PATCH_THREADS)

# PATCH_ROUTE chooses how the changed nets are routed: "neighbours" (the
# default) routes them here, and the router may move the nets beside them;
# "changed" leaves them without wires for eco/route_changed.tcl, which
# holds every other net (a trial, run record 23).
set route_mode [expr {[info exists ::env(PATCH_ROUTE)] && $::env(PATCH_ROUTE) ne "" ? $::env(PATCH_ROUTE) : "neighbours"}]
if {$route_mode ni {neighbours changed}} {
  error "PATCH_ROUTE must be neighbours or changed, not $route_mode"
}

# Routing of the changed nets starts here, so that global routing knows the
# nets as they were. Signals stay on met1 to met4, clocks on met3 and met4.
set_routing_layers -signal met1-met4
set_routing_layers -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
if {$route_mode eq "neighbours"} {
  global_route -start_incremental
}

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set out   $::env(PATCH_OUT)
set log   [open ${out}_report.txt w]

proc note {args} {
  global log
  puts $log [join $args " "]
  puts "PATCH [join $args { }]"
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc pin_place {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [centre [$iterm getInst]]
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Wires run in x and y, so choices are made on the Manhattan distance.
proc way {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc find_register {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "register $name not found"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

# Every net whose pins change is routed again, so each one is recorded.
set touched [dict create]

proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

# Tie nets are dont_touch, so the flag is lifted while a pin leaves one.
proc rewire {iterm net} {
  set old [$iterm getNet]
  touch $net
  if {$old ne "NULL"} {
    touch $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}

# ---------------------------------------------------------------------------
# Spare inventory
# ---------------------------------------------------------------------------
# Free spares by kind, each with its group and place. A spare is free while
# its output drives nothing.
set spares [dict create]
set group_ties [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_g(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> group kind index]} {
    continue
  }
  if {$kind eq "tie"} {
    dict lappend group_ties $group $inst
    continue
  }
  dict lappend spares $kind [list $inst $group [centre $inst]]
}
set used [dict create]

set group_centres [dict create]
dict for {kind entries} $spares {
  foreach entry $entries {
    lassign $entry inst group place
    dict lappend group_centres $group $place
  }
}
dict for {group places} $group_centres {
  set x [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}]
  set y [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]
  dict set group_centres $group [list $x $y]
}

# Rev B takes the same spare flops as rev A, so that the registers keep
# their names in both revisions, and joins them to the chains in front of
# the same registers. Its gates are its own nearest spares, since its
# groups were placed again with the logic.
set plan [dict create]
set plan_chain [dict create]
set plan_far [dict create]
if {[info exists ::env(PATCH_PLAN)] && $::env(PATCH_PLAN) ne ""} {
  set plan_file [open $::env(PATCH_PLAN)]
  while {[gets $plan_file line] >= 0} {
    if {[lindex $line 0] eq "gate" && [lindex $line 2] eq "flop"} {
      dict set plan [lindex $line 1] [lindex $line 3]
    } elseif {[lindex $line 0] eq "flop"} {
      dict set plan_chain [lindex $line 1] [lindex $line 13]
    } elseif {[lindex $line 0] eq "far"} {
      dict set plan_far [lindex $line 1] [lindex $line 2]
    }
  }
  close $plan_file
}

# Implementations of each function on the spare kinds, as the kind, the
# pins that take the function's inputs and output, and the pins tied to a
# constant or to the first input. A three-input gate stands in for a
# two-input one with its third input tied, and a NAND with both inputs
# joined for an inverter; each costs a distance penalty, so that exact
# kinds come first.
set substitute_cost 40.0
set implementations [dict create \
  nand2 {{nand2 {A B Y} {}} {a21oi {A1 A2 Y} {B1 lo}} {o21ai {A1 B1 Y} {A2 lo}}} \
  nor2  {{nor2 {A B Y} {}} {o21ai {A1 A2 Y} {B1 hi}} {a21oi {A1 B1 Y} {A2 hi}}} \
  aoi21 {{a21oi {A1 A2 B1 Y} {}}} \
  mux2  {{mux2 {S A0 A1 X} {}}} \
  xor2  {{xor2 {A B X} {}}} \
  inv   {{inv {A Y} {}} {nand2 {A Y} {B same}}} \
  buf   {{buf {A X} {}}} \
  flop  {{sdfrtp {D Q} {}}}]

# A tie high is the HI output of one of the group's tie cells, on a net of
# its own made at first use.
proc tie_high {group} {
  global group_ties block
  set tie [lindex [dict get $group_ties $group] 0]
  set iterm [$tie findITerm HI]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "[$tie getName]_hi"]
    $tie setDoNotTouch 0
    $iterm connect $net
    $tie setDoNotTouch 1
    touch $net
  }
  return $net
}

# Take the nearest free spare that can implement the function, connect its
# inputs and output, and return the output net.
proc place_gate {name function anchor inputs {output ""} {window {}}} {
  global spares used implementations substitute_cost
  global plan
  set best {}
  set best_cost 1e30
  set planned [expr {[dict exists $plan $name] ? [dict get $plan $name] : ""}]
  foreach implementation [dict get $implementations $function] {
    lassign $implementation kind pins ties
    set penalty [expr {[llength $ties] > 0 ? $substitute_cost : 0.0}]

    # A NAND for an inverter has a quarter of the drive of inv_2, and
    # inverters drive the long nets.
    if {$function eq "inv" && $kind ne "inv"} {
      set penalty 200.0
    }
    if {![dict exists $spares $kind]} {
      continue
    }
    foreach entry [dict get $spares $kind] {
      lassign $entry inst group place
      if {[dict exists $used [$inst getName]]} {
        continue
      }
      if {$planned ne "" && [$inst getName] ne $planned} {
        continue
      }
      if {$window ne {} && $group ni $window} {
        continue
      }
      if {[llength [lindex $anchor 0]] == 2} {
        lassign $anchor near toward
        set cost [expr {1.5 * [way $place $near] + [way $place $toward] + $penalty}]
      } else {
        set cost [expr {[way $place $anchor] + $penalty}]
      }
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $inst $group $place $implementation]
      }
    }
  }
  if {$best eq {} && $window ne {}} {
    note outside $name $function window $window
    return [place_gate $name $function $anchor $inputs $output]
  }
  if {$best eq {}} {
    error "no free spare for $name ($function)"
  }
  lassign $best inst group place implementation
  lassign $implementation kind pins ties
  dict set used [$inst getName] $name
  $inst setDoNotTouch 0

  set input_pins [lrange $pins 0 end-1]
  set output_pin [lindex $pins end]
  foreach pin $input_pins net $inputs {
    rewire [$inst findITerm $pin] $net
  }
  foreach {pin level} $ties {
    if {$level eq "hi"} {
      rewire [$inst findITerm $pin] [tie_high $group]
    } elseif {$level eq "same"} {
      rewire [$inst findITerm $pin] [lindex $inputs 0]
    }
  }
  if {$output eq ""} {
    set output [new_net "eco_$name"]
  }
  [$inst findITerm $output_pin] connect $output
  touch $output
  set near [expr {[llength [lindex $anchor 0]] == 2 ? [lindex $anchor 0] : $anchor}]
  note gate $name $function [$inst getName] group $group \
    [format "at %.1f %.1f" {*}$place] [format "anchor %.1f %.1f distance %.1f" {*}$near [distance $place $near]]
  return $output
}

# ---------------------------------------------------------------------------
# Nets of the output stage
# ---------------------------------------------------------------------------
# The skid entry loads the lanes' beat whenever it is empty, so the D pin of
# each skid register carries that beat's bit; its net also feeds the port
# register's select logic.
for {set bit 0} {$bit < 66} {incr bit} {
  set skid($bit) [find_register "u_output.skid_q\\\[$bit\\\]\$_DFFE_PP_"]
  set lane_bit($bit) [pin_net $skid($bit) D]
}
set skid_valid [find_register {u_output.skid_valid_q$_DFF_PN0_}]
set skid_valid_net [pin_net $skid_valid Q]
set in_sof_net $lane_bit(64)

# The lanes' valid flag is the last stage of lane 0's valid pipeline.
set lane_valid [find_register {u_lane0.valid_q[20]$_DFF_PN0_}]
set in_valid_net [pin_net $lane_valid Q]

proc anchor_of {nets} {
  set xs {}
  set ys {}
  foreach net $nets {
    lassign [centre [[driver_of $net] getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# ---------------------------------------------------------------------------
# Configuration field in the decoder
# ---------------------------------------------------------------------------
# The shadow register loads with the other shadow fields. The hold mux in
# front of shadow_rate_up_q[0] is an AND-OR pair, and the select that is
# paired with the register's own output holds it.
set rate_up   [find_register {u_decoder.shadow_rate_up_q[0]$_DFFE_PN1P_}]
set hold_up   [[driver_of [pin_net $rate_up D]] getInst]
set rate_up_q [pin_net $rate_up Q]
set shadow_hold ""
foreach {first second} {A1 A2 A2 A1 B1 B2 B2 B1} {
  if {[pin_net $hold_up $second] eq $rate_up_q} {
    set shadow_hold [pin_net $hold_up $first]
  }
}
if {$shadow_hold eq ""} {
  error "shadow hold select not found"
}
set beat_bit16 [pin_net [find_register {u_decoder.stage_height_q[0]$_DFFE_PP_}] D]

# The active copy loads when the start of frame beat is read, the term of
# pix_sof's next state that is neither its hold nor its own output.
set pix_sof  [find_register {u_decoder.pix_sof$_DFFE_PN0P_}]
set sof_read [pin_net [[driver_of [pin_net $pix_sof D]] getInst] B1]

set decoder_anchor [centre $pix_sof]

# Both revisions take the same spare flops, so their groups are chosen for
# both. Group 19 lies 133 um from rev A's decoder and 301 um from rev B's,
# where the groups nearest either decoder lie 780 um or more from the other,
# and within 16 um of a core clock leaf's pin in both, so that the leaf's
# slew stays within its limit. The muxes in front of them sit beside them.
set decoder_flops {019}
set flop_anchor [dict get $group_centres 019]
set shadow_q_net [new_net eco_shadow_full_range]
set active_q_net [new_net eco_cfg_full_range]
set shadow_d [place_gate shadow_next mux2 $flop_anchor [list $shadow_hold $beat_bit16 $shadow_q_net]]
set active_d [place_gate active_next mux2 $flop_anchor [list $sof_read $active_q_net $shadow_q_net]]

note nets shadow_hold [$shadow_hold getName] beat_bit16 [$beat_bit16 getName] sof_read [$sof_read getName]

# ---------------------------------------------------------------------------
# Spare flops
# ---------------------------------------------------------------------------
# A spare flop takes its reset and scan enable from a register of the same
# unit, its clock from the nearest leaf of the core clock tree, and joins
# the scan chain in front of a chain register on that same leaf, so that
# the shift path sees no skew between them.
set chain_rows {}
set chain_file [open $::env(PATCH_CHAINS_IN)]
gets $chain_file chain_header
while {[gets $chain_file line] >= 0} {
  if {[llength $line] == 3} {
    lappend chain_rows $line
  }
}
close $chain_file

set leaf_nets {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_*_core_clk [$net getName]]} {
    lappend leaf_nets $net
  }
}
set leaf_rows [dict create]
foreach row $chain_rows {
  lassign $row chain position name_in_chain
  if {$chain != 7} {
    dict lappend leaf_rows [[[[$block findInst $name_in_chain] findITerm CLK] getNet] getName] $row
  }
}

proc place_flop {name anchor d_net q_net reference window} {
  global leaf_nets leaf_rows chain_rows block
  place_gate $name flop $anchor [list $d_net] $q_net $window
  set flop [[driver_of $q_net] getInst]
  set place [centre $flop]

  foreach pin {RESET_B SCE} {
    set iterm [$flop findITerm $pin]
    rewire $iterm [pin_net $reference $pin]
  }

  # Leaf that clocks a register of the core chains, with the nearest pin,
  # since the new branch starts there
  set leaf ""
  set leaf_distance 1e30
  foreach net $leaf_nets {
    if {![dict exists $leaf_rows [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set gap [distance $place [pin_place $iterm]]
      if {$gap < $leaf_distance} {
        set leaf_distance $gap
        set leaf $net
      }
    }
  }
  rewire [$flop findITerm CLK] $leaf

  # Chain register on the same leaf, nearest first
  global plan_chain
  set next ""
  set next_distance 1e30
  foreach row $chain_rows {
    lassign $row chain position name_in_chain
    if {$chain == 7} {
      continue
    }
    set inst [$block findInst $name_in_chain]
    if {[dict exists $plan_chain $name]} {
      if {$name_in_chain ne [dict get $plan_chain $name]} {
        continue
      }
    } elseif {[pin_net $inst CLK] ne $leaf} {
      continue
    }
    set gap [distance $place [centre $inst]]
    if {$gap < $next_distance} {
      set next_distance $gap
      set next $row
    }
  }
  if {$next eq ""} {
    error "no chain register on [$leaf getName] for $name"
  }
  lassign $next chain position next_name
  set next_inst [$block findInst $next_name]
  set link [pin_net $next_inst SCD]
  set scan_data [$flop findITerm SCD]
  rewire $scan_data $link
  set next_data [$next_inst findITerm SCD]
  rewire $next_data $q_net

  set rows {}
  foreach row $chain_rows {
    lassign $row row_chain row_position row_name
    if {$row_chain == $chain && $row_position >= $position} {
      incr row_position
    }
    lappend rows [list $row_chain $row_position $row_name]
  }
  lappend rows [list $chain $position [$flop getName]]
  set chain_rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]
  note flop $name [$flop getName] clock [$leaf getName] [format "leaf %.1f um" $leaf_distance] \
    chain $chain position $position before $next_name [format "%.1f um" $next_distance]
}

place_flop shadow_full_range $flop_anchor $shadow_d $shadow_q_net $pix_sof $decoder_flops
place_flop cfg_full_range $flop_anchor $active_d $active_q_net $pix_sof $decoder_flops

# ---------------------------------------------------------------------------
# Active setting across the die
# ---------------------------------------------------------------------------
# The decoder lies about 1 mm west of the output stage. Two spare buffers
# on the way keep the slew of the active setting within its limit. The
# last net carries the multicycle exception of the setting (constraints of
# release 1.2), so it keeps its name.
set output_anchor [centre $skid(64)]
set active_start [centre [[driver_of $active_q_net] getInst]]
set route_points [list \
  [list [expr {[lindex $active_start 0] * 2 / 3.0 + [lindex $output_anchor 0] / 3.0}] [expr {[lindex $active_start 1] * 2 / 3.0 + [lindex $output_anchor 1] / 3.0}]] \
  [list [expr {[lindex $active_start 0] / 3.0 + [lindex $output_anchor 0] * 2 / 3.0}] [expr {[lindex $active_start 1] / 3.0 + [lindex $output_anchor 1] * 2 / 3.0}]]]
set active_far [place_gate active_hop1 buf [lindex $route_points 0] [list $active_q_net]]
set active_far [place_gate active_hop2 buf [lindex $route_points 1] [list $active_far] [new_net eco_active_far]]

# ---------------------------------------------------------------------------
# Channel limits
# ---------------------------------------------------------------------------
# For each 10-bit channel d9..d0 of the lanes' beat, limit is high when the
# limit applies and d9..d2 are all ones or all zeros. Then d2 is inverted
# and d1, d0 take d9, which turns 0..3 into 4 and 1020..1023 into 1019.
# Bits d9..d3 never change.
proc source_of {net} {
  set driver [driver_of $net]
  set master [[[$driver getInst] getMaster] getName]
  while {[string match *__buf_* $master] || [string match *__clkbuf_* $master]} {
    set net [pin_net [$driver getInst] A]
    set driver [driver_of $net]
    set master [[[$driver getInst] getMaster] getName]
  }
  return $net
}

proc move_loads {from to} {
  set moved {}
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![string match u_output.* [$inst getName]] && ![string match *__buf_* $master] && ![string match *__clkbuf_* $master]} {
      error "unexpected load [$inst getName]/[[$iterm getMTerm] getName] on [$from getName]"
    }
    rewire $iterm $to
    lappend moved "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  return $moved
}

for {set channel 0} {$channel < 6} {incr channel} {
  set nets {}
  for {set j 0} {$j < 10} {incr j} {
    set d($channel,$j) [source_of $lane_bit([expr {$channel * 10 + $j}])]
    lappend nets $d($channel,$j)
  }
  set channel_anchor($channel) [anchor_of $nets]

  # Loads of the bits that change, in the output stage
  set xs {}
  set ys {}
  foreach j {0 1 2} {
    foreach iterm [$d($channel,$j) getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
        continue
      }
      lassign [centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set load_anchor($channel) [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set lane0_anchor [anchor_of [list $d(0,0) $d(1,0) $d(2,0)]]
set lane1_anchor [anchor_of [list $d(3,0) $d(4,0) $d(5,0)]]

# ---------------------------------------------------------------------------
# Channel windows
# ---------------------------------------------------------------------------
# Each channel is built in a window of three groups: the free group with
# the shortest way from its lane's registers to the loads of its changed
# bits, and the two groups nearest that one. Inside a window the spares'
# weak outputs drive short nets, and only inverters, buffers and muxes
# drive the way to and from the output stage.

proc nearest_groups {point count taken {back {}}} {
  global group_centres
  set ranked {}
  dict for {group centre} $group_centres {
    if {$group ni $taken} {
      set cost [way $centre $point]
      if {$back ne {}} {
        set cost [expr {$cost + [way $centre $back]}]
      }
      lappend ranked [list $group $cost]
    }
  }
  return [lmap entry [lrange [lsort -real -index 1 $ranked] 0 [expr {$count - 1}]] { lindex $entry 0 }]
}

# Windows are taken channel by channel, and the order that gives the
# shortest longest way (lane registers, window, loads) of the 720 is kept.
proc build_windows {order} {
  global channel_anchor load_anchor group_centres plan_far
  set taken {}
  set windows {}
  set worst 0.0
  set total 0.0
  foreach channel $order {
    set seed [nearest_groups $channel_anchor($channel) 1 $taken $load_anchor($channel)]
    lappend taken $seed
    set groups [concat $seed [nearest_groups [dict get $group_centres $seed] 2 $taken]]
    lappend taken {*}[lrange $groups 1 end]
    set xs [lmap group $groups { lindex [dict get $group_centres $group] 0 }]
    set ys [lmap group $groups { lindex [dict get $group_centres $group] 1 }]
    set centre [list [expr {[tcl::mathop::+ {*}$xs] / 3.0}] [expr {[tcl::mathop::+ {*}$ys] / 3.0}]]
    set cost [expr {[way $channel_anchor($channel) $centre] + [way $centre $load_anchor($channel)]}]
    foreach group $groups {
      set cost [expr {$cost + [way [dict get $group_centres $group] $centre]}]
    }

    # A channel that takes its bits straight from the lane registers, as
    # rev A's plan may require, needs a near window.
    if {[dict exists $plan_far $channel] && ![dict get $plan_far $channel]} {
      set cost [expr {$cost + 4.0 * max(0.0, [way $channel_anchor($channel) $centre] - 250.0)}]
    }
    dict set windows $channel [list $groups $centre $cost]
    set worst [expr {max($worst, $cost)}]
    set total [expr {$total + $cost}]
  }
  return [list $worst $total $windows]
}

proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set found {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
      lappend found [concat $item $rest]
    }
  }
  return $found
}

set best_windows {}
foreach candidate [permutations {0 1 2 3 4 5}] {
  set built [build_windows $candidate]
  if {$best_windows eq {} || [lindex $built 0] < [lindex $best_windows 0] ||
      ([lindex $built 0] == [lindex $best_windows 0] && [lindex $built 1] < [lindex $best_windows 1])} {
    set best_windows $built
    set order $candidate
  }
}
note order $order [format "longest way %.1f um, all %.1f um" {*}[lrange $best_windows 0 1]]

foreach channel $order {
  lassign [dict get [lindex $best_windows 2] $channel] window($channel) window_centre($channel)
  note window $channel groups $window($channel) [format "centre %.1f %.1f, %.1f um from the lane's registers, %.1f um from the loads" \
    {*}$window_centre($channel) [distance $window_centre($channel) $channel_anchor($channel)] \
    [distance $window_centre($channel) $load_anchor($channel)]]

  # The group nearest the other two takes the end of the compare.
  set best_sum 1e30
  foreach group $window($channel) {
    set sum 0.0
    foreach other $window($channel) {
      set sum [expr {$sum + [distance [dict get $group_centres $group] [dict get $group_centres $other]]}]
    }
    if {$sum < $best_sum} {
      set best_sum $sum
      set part($channel,end) $group
    }
  }
  lassign [lsearch -all -inline -not -exact $window($channel) $part($channel,end)] part($channel,high) part($channel,low)
}

# For each channel, limit is high when the setting is limited and d9..d2
# are all ones or all zeros. Then d2 takes the inverse of d9, and d1 and d0
# take d9, which turns 0..3 into 4 and 1020..1023 into 1019. Bits d9..d3
# never change. A channel is built whole in its window, and a buffer drives
# limit to the three output gates.
#
# A window further than far_window from its lane's registers gets all ten
# bits inverted by spare inverters near the registers, and sends its
# outputs back through a spare inverter each, which restores their sense.
# The compare reads all ones or all zeros alike, and the muxes pass the
# inverted bits, so the gates are the same in both cases. Rev B's netlist
# must equal rev A's apart from buffering, so rev B takes rev A's choice of
# far channels.
set far_window 250.0
set in_full    [new_net eco_beat_setting]
set setting(0) [new_net eco_setting_lane0]
set setting(1) [new_net eco_setting_lane1]
set window_steps {
  {any4a   nand2 {pair98l pair76l}   high}
  {high4a  nor2  {pair98h pair76h}   high}
  {pair98h nand2 {c9 c8}             high}
  {pair76h nand2 {c7 c6}             high}
  {pair98l nor2  {c9 c8}             high}
  {pair76l nor2  {c7 c6}             high}
  {mux1    mux2  {select c1 c9}      high}
  {any4b   nand2 {pair54l pair32l}   low}
  {high4b  nor2  {pair54h pair32h}   low}
  {pair54h nand2 {c5 c4}             low}
  {pair32h nand2 {c3 c2}             low}
  {pair54l nor2  {c5 c4}             low}
  {pair32l nor2  {c3 c2}             low}
  {mux0    mux2  {select c0 c9}      low}
  {low8    nor2  {any4a any4b}       end}
  {limit   nor2  {unequal setting}   end}
  {unequal aoi21 {high4a high4b low8} end}
  {select  buf   {limit}             end}
  {mux2    xor2  {c2 select}         end}
}

for {set channel 0} {$channel < 6} {incr channel} {
  foreach step $window_steps {
    set label [lindex $step 0]
    set gate_net($channel,$label) [new_net "eco_ch${channel}_$label"]
  }
  if {[dict exists $plan_far $channel]} {
    set far($channel) [dict get $plan_far $channel]
  } else {
    set far($channel) [expr {[distance $window_centre($channel) $channel_anchor($channel)] > $far_window}]
  }
  note far $channel $far($channel)
  for {set j 0} {$j < 10} {incr j} {
    if {$far($channel)} {
      set compared($channel,$j) [new_net "eco_ch${channel}_bit$j"]
    } else {
      set compared($channel,$j) $d($channel,$j)
    }
  }
}

proc operand_nets {channel operands} {
  global compared gate_net setting
  set inputs {}
  foreach operand $operands {
    if {[regexp {^c(\d)$} $operand -> j]} {
      lappend inputs $compared($channel,$j)
    } elseif {$operand eq "setting"} {
      lappend inputs $setting([expr {$channel / 3}])
    } else {
      lappend inputs $gate_net($channel,$operand)
    }
  }
  return $inputs
}

# A window's first group compares d9..d6 and its second d5..d2, each ending
# in one NOR and one NAND that the third group reads, where the compare
# ends. Each group's own NAND and NOR cells are taken for the gates that
# drive the next group, and three-input gates with a tied input stand in
# for the rest.
foreach channel $order {
  foreach step $window_steps {
    lassign $step label function operands where
    place_gate "ch${channel}_$label" $function [dict get $group_centres $part($channel,$where)] \
      [operand_nets $channel $operands] $gate_net($channel,$label) [list $part($channel,$where)]
  }
}

# ---------------------------------------------------------------------------
# Setting of the beat leaving the lanes
# ---------------------------------------------------------------------------
# in_full_range = in_sof ? active : lane setting; the lane setting loads it
# when a beat leaves the lanes into the skid entry or the port register.
# These gates sit by lane 0, whose tags carry the start of frame and the
# valid flag, and take their spares after the windows' muxes.
set lane_q_net   [new_net eco_lane_full_range]
place_gate beat_setting mux2 $lane0_anchor [list $in_sof_net $lane_q_net $active_far] $in_full
set in_idle      [place_gate beat_idle inv $lane0_anchor [list $in_valid_net]]
set beat_leaves  [place_gate beat_leaves nor2 $lane0_anchor [list $in_idle $skid_valid_net]]
set lane_d       [place_gate lane_setting_next mux2 $lane0_anchor [list $beat_leaves $lane_q_net $in_full]]
# Group 67 lies 158 um (rev A) and 255 um (rev B) from the middle of lane 0
# and the output stage, and 71 um and 25 um from a core clock leaf's pin.
place_flop lane_full_range $lane0_anchor $lane_d $lane_q_net $skid_valid {067}

# Each lane's buffer sits in the middle of its windows.
foreach lane {0 1} {
  set channels [expr {$lane == 0 ? {0 1 2} : {3 4 5}}]
  set xs [lmap channel $channels { lindex $window_centre($channel) 0 }]
  set ys [lmap channel $channels { lindex $window_centre($channel) 1 }]
  place_gate setting_lane$lane buf [list [expr {[tcl::mathop::+ {*}$xs] / 3.0}] [expr {[tcl::mathop::+ {*}$ys] / 3.0}]] \
    [list $in_full] $setting($lane)
}

foreach channel $order {
  for {set j 0} {$j < 3} {incr j} {
    set restored($channel,$j) $gate_net($channel,mux$j)
  }
  set home(0) $part($channel,low)
  set home(1) $part($channel,high)
  set home(2) $part($channel,end)
  if {!$far($channel)} {
    set restored($channel,2) [place_gate "ch${channel}_drive2" buf [dict get $group_centres $home(2)] \
      [list $gate_net($channel,mux2)] "" $window($channel)]
    continue
  }
  for {set j 0} {$j < 3} {incr j} {
    set restored($channel,$j) [place_gate "ch${channel}_restore$j" inv [dict get $group_centres $home($j)] \
      [list $gate_net($channel,mux$j)] "" [list $home($j)]]
  }
}

# The lane registers drive little wire in release 1.1, so each one can take
# an input inverter within about 160 um. There are fewer such inverters
# than far bits: the compared bits d9..d2 take them first, the farthest
# window first, and d1 and d0 last.
set far_channels [lsort -real -decreasing -index 1 [lmap channel $order {
  if {!$far($channel)} continue
  list $channel [way $window_centre($channel) $channel_anchor($channel)]
}]]
set far_bits {}
foreach j {9 8 7 6 5 4 3 2 1 0} {
  foreach entry $far_channels {
    lappend far_bits [list [lindex $entry 0] $j]
  }
}
foreach entry $far_bits {
  lassign $entry channel j
  set register [centre [[driver_of $d($channel,$j)] getInst]]
  set reach [dict keys [dict filter $group_centres script {group centre} { expr {[way $centre $register] < 160.0} }]]
  if {$reach eq {}} {
    set reach {none}
  }
  place_gate "ch${channel}_invert$j" inv [list $register $window_centre($channel)] [list $d($channel,$j)] \
    $compared($channel,$j) $reach
}
# The limited bits take over the lanes' loads in the output stage: the skid
# entry's D pin and the port register's select, or the buffer in front of
# them. Scan links stay on the lane register's own output.
for {set channel 0} {$channel < 6} {incr channel} {
  foreach j {0 1 2} {
    set moved [move_loads $d($channel,$j) $restored($channel,$j)]
    note bit [expr {$channel * 10 + $j}] from [$d($channel,$j) getName] to [$restored($channel,$j) getName] loads $moved
  }
}

# ---------------------------------------------------------------------------
# Repeaters on long nets
# ---------------------------------------------------------------------------
# Each changed net is estimated from its pins' half perimeter at 0.32 fF/um,
# the upper tenth of sign-off's extraction of the first patch, and 3 fF a
# pin. A net above two thirds of its driver's limit at ss_100C_1v60 gets a
# spare buffer, or two spare inverters of one group, that takes the loads
# nearer to it than to the driver. The worst net is split first, and the
# repeater is the spare that leaves the lower of the two loads largest.
set wire_ff_per_um 0.32
set pin_ff         3.0
set limit_share    0.66
set drive_limits {
  buf_2 199 inv_2 210 nand2_1 93 nor2_1 50 mux2_1 108 o21ai_1 48 a21oi_1 45
  xor2_1 46 sdfrtp_1 115 sdfxtp_1 102 sedfxtp_1 102
}

proc drive_limit {iterm} {
  global drive_limits
  set master [[[$iterm getInst] getMaster] getName]
  regsub {^sky130_fd_sc_hd__} $master {} kind
  if {[dict exists $drive_limits $kind]} {
    return [dict get $drive_limits $kind]
  }
  if {[regexp {_(\d+)$} $kind -> strength] && $strength >= 4} {
    return 250
  }
  return 100
}

proc wire_load {places} {
  global wire_ff_per_um pin_ff
  set xs [lmap place $places { lindex $place 0 }]
  set ys [lmap place $places { lindex $place 1 }]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $places]
  set steiner [expr {1.0 + 0.1 * max(0, $count - 3)}]
  return [expr {$span * $steiner * $wire_ff_per_um + $pin_ff * ($count - 1)}]
}

# Nets that the repeaters may split: those driven by a spare, and those
# of the design that gained a spare's input, apart from clock, reset, scan
# enable and tie nets, whose new pin is one among many.
proc repairable {net} {
  if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND RESET}} {
    return 0
  }
  set driver ""
  set spare_load 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match spare_* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] ni {CLK RESET_B SCE SCD}} {
      set spare_load 1
    }
  }
  if {$driver eq "" || [string match *conb* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  return [expr {[string match spare_* [[$driver getInst] getName]] || $spare_load}]
}

# A net of the design is judged on the load that the spares add to it, on
# top of release 1.1's, which was within its limit and is taken as 25 fF.
set design_load 25.0

proc design_places {net driver} {
  set places [list [pin_place $driver]]
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && ![string match spare_* [[$iterm getInst] getName]]} {
      lappend places [pin_place $iterm]
    }
  }
  return $places
}

proc added_load {places design} {
  global design_load
  if {$design eq {}} {
    return [wire_load $places]
  }
  set before [expr {[llength $design] > 1 ? [wire_load $design] : 0.0}]
  return [expr {max(0.0, [wire_load $places] - $before) + $design_load}]
}

proc net_ratio {net} {
  global limit_share
  set driver [driver_of $net]
  set places [list [pin_place $driver]]
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend places [pin_place $iterm]
    }
  }
  if {[llength $places] < 2} {
    return 0.0
  }
  set design [expr {[string match spare_* [[$driver getInst] getName]] ? {} : [design_places $net $driver]}]
  return [expr {[added_load $places $design] / ($limit_share * [drive_limit $driver])}]
}

# Free repeaters: a buffer, or a group's two free inverters.
proc free_repeaters {} {
  global spares used
  set found {}
  foreach entry [dict get $spares buf] {
    lassign $entry inst group place
    if {![dict exists $used [$inst getName]]} {
      lappend found [list buf [list $inst] $place]
    }
  }
  set pairs [dict create]
  foreach entry [dict get $spares inv] {
    lassign $entry inst group place
    if {![dict exists $used [$inst getName]]} {
      dict lappend pairs $group $inst
    }
  }
  dict for {group insts} $pairs {
    if {[llength $insts] >= 2} {
      lappend found [list pair [lrange $insts 0 1] [centre [lindex $insts 0]]]
    }
  }
  return $found
}

set repeater_count 0

proc split_net {net} {
  global used repeater_count limit_share
  set driver [driver_of $net]
  set origin [pin_place $driver]
  set driver_spare [string match spare_* [[$driver getInst] getName]]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend loads [list $iterm [pin_place $iterm]]
    }
  }
  set driver_limit [expr {$limit_share * [drive_limit $driver]}]
  set design [expr {$driver_spare ? {} : [design_places $net $driver]}]
  set best {}
  set best_score [net_ratio $net]
  foreach candidate [free_repeaters] {
    lassign $candidate kind insts place
    set limit [expr {$limit_share * ($kind eq "buf" ? 199.0 : 210.0)}]
    set taken {}
    set kept [list $origin $place]
    set moved [list $place]
    foreach load $loads {
      lassign $load iterm load_place
      set movable [expr {$driver_spare || [string match spare_* [[$iterm getInst] getName]]}]
      if {$movable && [distance $load_place $place] < [distance $load_place $origin]} {
        lappend taken $iterm
        lappend moved $load_place
      } else {
        lappend kept $load_place
      }
    }
    if {[llength $taken] == 0} {
      continue
    }

    # A repeater must lie on the way to the loads that it takes.
    set target [list [expr {[tcl::mathop::+ {*}[lmap spot [lrange $moved 1 end] { lindex $spot 0 }]] / ([llength $moved] - 1)}] \
      [expr {[tcl::mathop::+ {*}[lmap spot [lrange $moved 1 end] { lindex $spot 1 }]] / ([llength $moved] - 1)}]]
    if {[way $origin $place] + [way $place $target] > 1.2 * [way $origin $target] + 40.0} {
      continue
    }
    set score [expr {max([added_load $kept $design] / $driver_limit, [wire_load $moved] / $limit)}]
    if {$score < $best_score - 0.05} {
      set best_score $score
      set best [list $kind $insts $taken $place]
    }
  }
  if {$best eq {}} {
    return 0
  }
  lassign $best kind insts taken place
  incr repeater_count
  set name "repeat$repeater_count"
  set output [new_net "eco_$name"]
  foreach iterm $taken {
    rewire $iterm $output
  }
  if {$kind eq "buf"} {
    set inst [lindex $insts 0]
    dict set used [$inst getName] $name
    $inst setDoNotTouch 0
    rewire [$inst findITerm A] $net
    rewire [$inst findITerm X] $output
  } else {
    lassign $insts first second
    set middle [new_net "eco_${name}_middle"]
    dict set used [$first getName] $name
    dict set used [$second getName] $name
    $first setDoNotTouch 0
    $second setDoNotTouch 0
    rewire [$first findITerm A] $net
    rewire [$first findITerm Y] $middle
    rewire [$second findITerm A] $middle
    rewire [$second findITerm Y] $output
  }
  note repeater $name $kind [join [lmap inst $insts { $inst getName }] ,] net [$net getName] \
    loads [llength $taken] [format "at %.1f %.1f, %.1f um from the driver, score %.2f" {*}$place [distance $place $origin] $best_score]
  return 1
}

set unsplit {}
for {set round 0} {$round < 400} {incr round} {
  set worst ""
  set worst_ratio 1.0
  dict for {name net} $touched {
    if {$name in $unsplit || [$net getITermCount] < 2 || ![repairable $net]} {
      continue
    }
    set ratio [net_ratio $net]
    if {$ratio > $worst_ratio} {
      set worst_ratio $ratio
      set worst $net
    }
  }
  if {$worst eq ""} {
    break
  }
  if {![split_net $worst]} {
    note unsplit [$worst getName] [format "load %.2f of the share" $worst_ratio]
    lappend unsplit [$worst getName]
  }
}
dict for {name net} $touched {
  if {[$net getITermCount] >= 2 && [repairable $net] && [net_ratio $net] > 1.0} {
    note over [$net getName] [format "%.2f of the share" [net_ratio $net]]
  }
}

# ---------------------------------------------------------------------------
# Spares used
# ---------------------------------------------------------------------------
set groups_used [dict create]
foreach {spare function} $used {
  regexp {^spare_g0*(\d+)_} $spare -> group
  dict incr groups_used $group
}
note summary gates [dict size $used] groups [dict size $groups_used]
foreach group [lsort -integer [dict keys $groups_used]] {
  note group $group used [dict get $groups_used $group]
}

set chain_out [open ${out}_scan_chains.txt w]
puts $chain_out $chain_header
foreach row $chain_rows {
  puts $chain_out [format "%-6s %-9s %s" {*}$row]
}
close $chain_out

# ---------------------------------------------------------------------------
# Routing of the changed nets
# ---------------------------------------------------------------------------
# Every other net keeps its wires. Fill and taps stay, as no cell moves.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note routed nets [dict size $touched]
set touched_file [open ${out}_nets.txt w]
puts $touched_file [join [lsort [dict keys $touched]] "\n"]
close $touched_file
close $log

# The netlist leaves out cells without function: taps, fill and diodes.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match *__tapvpwrvgnd_* [$master getName]] || [string match *__fill_* [$master getName]] \
        || [string match *__decap_* [$master getName]] || [string match *__diode_* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
if {$route_mode eq "changed"} {
  write_def ${out}_unrouted.def
  write_verilog -remove_cells $physical ${out}.v
  return
}

# Antenna violations of the new wires are cured by metal bridges alone,
# since the router would otherwise add diodes. Every other net is held
# dont_touch during the route, so that no neighbour is moved to make way.
global_route -end_incremental
set held {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -bridge_antennas \
  -output_drc ${out}_drc.rpt -or_seed 1 -verbose 1
foreach net $held {
  $net setDoNotTouch 0
}
write_db ${out}.odb
write_def ${out}.def
write_verilog -remove_cells $physical ${out}.v
