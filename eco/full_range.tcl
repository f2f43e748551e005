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

# Routing of the changed nets starts here, so that global routing knows the
# nets as they were. Signals stay on met1 to met4, clocks on met3 and met4.
set_routing_layers -signal met1-met4
set_routing_layers -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
global_route -start_incremental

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

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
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

# Rev B takes the same spare flops as rev A, so that the registers keep
# their names in both revisions, and joins them to the chains in front of
# the same registers. Its gates are its own nearest spares, since its
# groups were placed again with the logic.
set plan [dict create]
set plan_chain [dict create]
if {[info exists ::env(PATCH_PLAN)] && $::env(PATCH_PLAN) ne ""} {
  set plan_file [open $::env(PATCH_PLAN)]
  while {[gets $plan_file line] >= 0} {
    if {[lindex $line 0] eq "gate" && [lindex $line 2] eq "flop"} {
      dict set plan [lindex $line 1] [lindex $line 3]
    } elseif {[lindex $line 0] eq "flop"} {
      dict set plan_chain [lindex $line 1] [lindex $line 13]
    }
  }
  close $plan_file
}

# Implementations of each function on the spare kinds, as the kind, the
# pins that take the function's inputs and output, and the pins tied to a
# constant. A three-input gate stands in for a two-input one with its third
# input tied, and costs a distance penalty so that exact kinds come first.
set substitute_cost 40.0
set side_cost       0.0
set implementations [dict create \
  nand2 {{nand2 {A B Y} {}} {a21oi {A1 A2 Y} {B1 lo}} {o21ai {A1 B1 Y} {A2 lo}}} \
  nor2  {{nor2 {A B Y} {}} {o21ai {A1 A2 Y} {B1 hi}} {a21oi {A1 B1 Y} {A2 hi}}} \
  oai21 {{o21ai {A1 A2 B1 Y} {}}} \
  mux2  {{mux2 {S A0 A1 X} {}}} \
  xor2  {{xor2 {A B X} {}}} \
  inv   {{inv {A Y} {}}} \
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
proc place_gate {name function anchor inputs {output ""} {side {}}} {
  global spares used implementations substitute_cost side_cost
  global plan
  set best {}
  set best_cost 1e30
  set planned [expr {[dict exists $plan $name] ? [dict get $plan $name] : ""}]
  foreach implementation [dict get $implementations $function] {
    lassign $implementation kind pins ties
    set penalty [expr {[llength $ties] > 0 ? $substitute_cost : 0.0}]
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
      set cost [expr {[distance $place $anchor] + $penalty}]
      if {$side ne {} && ([lindex $place 0] < [lindex $side 0] || [lindex $place 0] >= [lindex $side 1])} {
        set cost [expr {$cost + $side_cost}]
      }
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $inst $group $place $implementation]
      }
    }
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
      set iterm [$inst findITerm $pin]
      rewire $iterm [tie_high $group]
    }
  }
  if {$output eq ""} {
    set output [new_net "eco_$name"]
  }
  [$inst findITerm $output_pin] connect $output
  touch $output
  note gate $name $function [$inst getName] group $group \
    [format "at %.1f %.1f" {*}$place] [format "anchor %.1f %.1f distance %.1f" {*}$anchor [distance $place $anchor]]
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
set shadow_q_net [new_net eco_shadow_full_range]
set active_q_net [new_net eco_cfg_full_range]
set shadow_d [place_gate shadow_next mux2 $decoder_anchor [list $shadow_hold $beat_bit16 $shadow_q_net]]
set active_d [place_gate active_next mux2 $decoder_anchor [list $sof_read $active_q_net $shadow_q_net]]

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

proc place_flop {name anchor d_net q_net reference} {
  global leaf_nets chain_rows block
  place_gate $name flop $anchor [list $d_net] $q_net
  set flop [[driver_of $q_net] getInst]
  set place [centre $flop]

  foreach pin {RESET_B SCE} {
    set iterm [$flop findITerm $pin]
    rewire $iterm [pin_net $reference $pin]
  }

  set leaf ""
  set leaf_distance 1e30
  foreach net $leaf_nets {
    set gap [distance $place [centre [[driver_of $net] getInst]]]
    if {$gap < $leaf_distance} {
      set leaf_distance $gap
      set leaf $net
    }
  }
  set clock [$flop findITerm CLK]
  rewire $clock $leaf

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

place_flop shadow_full_range $decoder_anchor $shadow_d $shadow_q_net $pix_sof
place_flop cfg_full_range $decoder_anchor $active_d $active_q_net $pix_sof

# ---------------------------------------------------------------------------
# Active setting across the die
# ---------------------------------------------------------------------------
# The decoder lies about 1 mm west of the output stage. Two spare buffers
# on the way keep the slew of the active setting within its limit.
set output_anchor [centre $skid(64)]
set route_points [list \
  [list [expr {[lindex $decoder_anchor 0] * 2 / 3.0 + [lindex $output_anchor 0] / 3.0}] [expr {[lindex $decoder_anchor 1] * 2 / 3.0 + [lindex $output_anchor 1] / 3.0}]] \
  [list [expr {[lindex $decoder_anchor 0] / 3.0 + [lindex $output_anchor 0] * 2 / 3.0}] [expr {[lindex $decoder_anchor 1] / 3.0 + [lindex $output_anchor 1] * 2 / 3.0}]]]
set active_far $active_q_net
set hop 0
foreach point $route_points {
  incr hop
  set active_far [place_gate "active_hop$hop" buf $point [list $active_far]]
}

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
}

set lane0_anchor [anchor_of [list $d(0,0) $d(1,0) $d(2,0)]]
set lane1_anchor [anchor_of [list $d(3,0) $d(4,0) $d(5,0)]]

# ---------------------------------------------------------------------------
# Setting of the beat leaving the lanes
# ---------------------------------------------------------------------------
# in_full_range = in_sof ? active : lane setting; the lane setting loads it
# when a beat leaves the lanes into the skid entry or the port register.
# These gates sit by lane 0, whose tags carry the start of frame and the
# valid flag, and leave the groups east of it to lane 1.
set lane_q_net   [new_net eco_lane_full_range]
set in_full      [place_gate beat_setting mux2 $lane0_anchor [list $in_sof_net $lane_q_net $active_far]]
set in_idle      [place_gate beat_idle inv $lane0_anchor [list $in_valid_net]]
set beat_leaves  [place_gate beat_leaves nor2 $lane0_anchor [list $in_idle $skid_valid_net]]
set lane_d       [place_gate lane_setting_next mux2 $lane0_anchor [list $beat_leaves $lane_q_net $in_full]]
place_flop lane_full_range $lane0_anchor $lane_d $lane_q_net $skid_valid

# The setting reaches lane 0's channels and lane 1's through a buffer each.
set setting(0) [place_gate setting_lane0 buf $lane0_anchor [list $in_full]]
set setting(1) [place_gate setting_lane1 buf $lane1_anchor [list $in_full]]

# Every gate's output net is made first. Gates are then taken kind by kind,
# the kinds with one spare a group first (the OR-AND-invert, XOR and mux),
# and in rounds over the channels of a lane, so that the nearest groups are
# shared out between the channels.
set steps {
  {pair98h nand2 {d9 d8}}
  {pair76h nand2 {d7 d6}}
  {pair54h nand2 {d5 d4}}
  {pair32h nand2 {d3 d2}}
  {pair98l nor2  {d9 d8}}
  {pair76l nor2  {d7 d6}}
  {pair54l nor2  {d5 d4}}
  {pair32l nor2  {d3 d2}}
  {high4a  nor2  {pair98h pair76h}}
  {high4b  nor2  {pair54h pair32h}}
  {any4a   nand2 {pair98l pair76l}}
  {any4b   nand2 {pair54l pair32l}}
  {high8n  nand2 {high4a high4b}}
  {equal   oai21 {any4a any4b high8n}}
  {unequal inv   {equal}}
  {limit   nor2  {unequal setting}}
  {out2    xor2  {d2 limit}}
  {out1    mux2  {limit d1 d9}}
  {out0    mux2  {limit d0 d9}}
}
for {set channel 0} {$channel < 6} {incr channel} {
  foreach step $steps {
    set label [lindex $step 0]
    set gate_net($channel,$label) [new_net "eco_ch${channel}_$label"]
  }
}
# Each lane's channels draw on the groups on their own side first. Lane 1
# sits at the east edge with no group east of it, so the groups east of
# lane 0's output registers are left to lane 1. Without that, lane 0 takes
# the groups between the lanes and lane 1 reaches 900 um away.
set side_cost 400.0
set middle [expr {[lindex $lane0_anchor 0] + 25.0}]
set lane_side(0) [list -1e9 $middle]
set lane_side(1) [list $middle 1e9]

foreach function {oai21 xor2 mux2 inv nor2 nand2} {
  foreach step $steps {
    lassign $step label step_function operands
    if {$step_function ne $function} {
      continue
    }
    foreach channel {3 0 4 1 5 2} {
      set lane [expr {$channel / 3}]
      set inputs {}
      foreach operand $operands {
        if {[regexp {^d(\d)$} $operand -> j]} {
          lappend inputs $d($channel,$j)
        } elseif {$operand eq "setting"} {
          lappend inputs $setting($lane)
        } else {
          lappend inputs $gate_net($channel,$operand)
        }
      }
      place_gate "ch${channel}_$label" $function $channel_anchor($channel) $inputs $gate_net($channel,$label) $lane_side($lane)
    }
  }
}

# The limited bits take over the lanes' loads in the output stage: the skid
# entry's D pin and the port register's select, or the buffer in front of
# them. Scan links stay on the lane register's own output.
for {set channel 0} {$channel < 6} {incr channel} {
  foreach j {0 1 2} {
    set moved [move_loads $d($channel,$j) $gate_net($channel,out$j)]
    note bit [expr {$channel * 10 + $j}] from [$d($channel,$j) getName] to [$gate_net($channel,out$j) getName] loads $moved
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
write_verilog -remove_cells $physical ${out}.v
