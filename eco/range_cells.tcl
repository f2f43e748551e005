# ---------------------------------------------------------------------------
# range_cells.tcl : release 1.2 change in new cells on release 1.1
# ---------------------------------------------------------------------------
# Run in the router's shell with PATCH_INPUT (release 1.1's database),
# PATCH_SYNTH (the synthesized release 1.2 netlist), PATCH_CHAINS_IN (the
# chain list), PATCH_OUT (path and stage name of the outputs),
# PATCH_REGION_LIMIT (percent) and, for rev B, PATCH_PLAN (rev A's report).
# Every release 1.1 cell keeps its master and place. Fill leaves only where
# a new cell needs its sites.

source $::env(SCRIPTS_DIR)/util.tcl
set script_dir [file dirname [info script]]

define_corners {*}$::env(ECO_CORNERS)
foreach corner $::env(ECO_CORNERS) {
  read_liberty -corner $corner [file join $::env(ECO_CELL_LIBS) sky130_fd_sc_hd__$corner.lib]
  foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(PATCH_INPUT)
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(PATCH_THREADS)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(PATCH_OUT)
set log   [open ${out}_report.txt w]

set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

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

proc mean_place {places} {
  set count [llength $places]
  return [list [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / $count}]]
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

# Through buffers to the net that a logic cell or register drives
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

# Every net whose pins change is routed again, so each one is recorded.
set touched [dict create]

proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

proc rewire {iterm net} {
  set old [$iterm getNet]
  touch $net
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  touch $net
  return $net
}

# ---------------------------------------------------------------------------
# Start state
# ---------------------------------------------------------------------------
# Every cell's master, place and status, and the fill with its sites, so
# that fill can go back wherever no new cell landed.
set before [dict create]
set fill_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    lappend fill_cells [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    continue
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
remove_fillers
note start cells [dict size $before] fill [llength $fill_cells]

# Release 1.1's cells stay locked until the outputs are written, so that
# neither legalization nor repair can move them.
foreach inst [$block getInsts] {
  $inst setPlacementStatus LOCKED
}

source [file join $script_dir .. flow global_route_prepare.tcl]
global_route -start_incremental

# ---------------------------------------------------------------------------
# Registers of release 1.2
# ---------------------------------------------------------------------------
# The registers that the synthesized release 1.2 netlist adds to release
# 1.1's are the ones this stage must build, no more and no fewer.
set synth_file [open $::env(PATCH_SYNTH)]
set synth_text [read $synth_file]
close $synth_file
set new_registers {}
foreach {match master name} [regexp -all -inline {sky130_fd_sc_hd__(s?df\w+|s?edf\w+)\s+\\?(\S+)\s*\(} $synth_text] {
  if {[$block findInst $name] eq "NULL"} {
    lappend new_registers $name
  }
}
set new_registers [lsort $new_registers]
note registers [llength $new_registers] {*}$new_registers

proc synth_clock {name} {
  global synth_text
  set name [string map {\\ {}} $name]
  set start [string first "\\$name " $synth_text]
  set clock ""
  if {$start >= 0} {
    regexp {\.CLK\(\s*\\?([^ )]+)\s*\)} [string range $synth_text $start [expr {$start + 400}]] -> clock
  }
  return $clock
}

# ---------------------------------------------------------------------------
# New cells
# ---------------------------------------------------------------------------
# Each new cell has a home, the unit beside which it is placed: the output
# stage, the decoder or the core reset synchronizer.
set new_cells [dict create]

proc add_cell {name kind home pins} {
  global block db new_cells
  set master [$db findMaster sky130_fd_sc_hd__$kind]
  if {$master eq "NULL"} {
    error "no cell sky130_fd_sc_hd__$kind"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "instance $name exists already"
  }
  foreach {pin net} $pins {
    rewire [$inst findITerm $pin] $net
  }
  dict set new_cells $name [list $inst $home]
  return $inst
}

# A gate with a new output net. Instances and nets take different names,
# since a Verilog netlist cannot give both one name.
proc gate {name kind home inputs {output_pin ""}} {
  if {$output_pin eq ""} {
    set output_pin [expr {[string match *mux* $kind] || [string match *and* $kind] || [string match *or2* $kind] || [string match *a22o* $kind] ? "X" : "Y"}]
  }
  set net [new_net "eco_net_$name"]
  add_cell "eco_$name" $kind $home [concat $inputs [list $output_pin $net]]
  return $net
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
set in_sof_net [source_of $lane_bit(64)]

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
note nets shadow_hold [$shadow_hold getName] beat_bit16 [$beat_bit16 getName] sof_read [$sof_read getName]

set shadow_q_net [new_net eco_net_shadow_full_range]
set active_q_net [new_net eco_net_cfg_full_range]
set shadow_d [gate shadow_next mux2_1 decoder [list S $shadow_hold A0 $beat_bit16 A1 $shadow_q_net]]
set active_d [gate active_next mux2_1 decoder [list S $sof_read A0 $active_q_net A1 $shadow_q_net]]

# Flops are built after placement, when their clock leaf and chain place
# are known: name, kind, home, D, Q, reference register for reset and scan
# enable.
set flops {}
lappend flops [list {u_decoder.shadow_full_range_q$_DFFE_PN0P_} sdfrtp_1 decoder $shadow_d $shadow_q_net $pix_sof]
lappend flops [list {u_decoder.cfg_full_range$_DFFE_PN0P_} sdfrtp_1 decoder $active_d $active_q_net $pix_sof]

# ---------------------------------------------------------------------------
# Setting carried with the start of frame beat
# ---------------------------------------------------------------------------
# Each register on the start of frame flag's way from the decoder to the
# output stage, two in the luma stage and lane 0's tag stages, gets a twin
# that carries the active setting beside it. A twin is the same cell on the
# same clock, reset and scan enable, and a hold gate in front of the
# original is copied, with the original's own output and its source taken
# by the twin's.
# The database keeps a register's bus brackets escaped, as the DEF writes
# them, where the netlist does not.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc twin_register {original twin_name source predecessor} {
  global flops cell_anchor
  set twin_name [db_name $twin_name]
  set inst [find_register $original]
  set kind [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
  set own_q [pin_net $inst Q]
  set twin_q [new_net "eco_net_twin_[regsub -all {[^A-Za-z0-9]+} $twin_name _]"]
  set d_net [pin_net $inst D]
  if {[source_of $d_net] eq $predecessor} {
    set twin_d $source
  } else {
    set hold [[driver_of $d_net] getInst]
    set pins {}
    set found {}
    foreach iterm [$hold getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isOutputSignal] || [$net isSpecial]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set origin [expr {[$net getFirstOutput] eq "NULL" ? $net : [source_of $net]}]
      if {$origin eq $own_q} {
        lappend pins $pin $twin_q
        lappend found own
      } elseif {$origin eq $predecessor} {
        lappend pins $pin $source
        lappend found source
      } else {
        lappend pins $pin $net
      }
    }
    if {"own" ni $found || "source" ni $found} {
      error "the gate [$hold getName] in front of $original holds neither its output nor its source"
    }
    set gate_name "twin_[regsub -all {[^A-Za-z0-9]+} [$hold getName] _]"
    set twin_d [gate $gate_name [regsub {^sky130_fd_sc_hd__} [[$hold getMaster] getName] {}] twin $pins \
      [[[driver_of $d_net] getMTerm] getName]]
    dict set cell_anchor "eco_$gate_name" [centre $hold]
  }
  lappend flops [list $twin_name $kind twin $twin_d $twin_q $inst]
  dict set cell_anchor $twin_name [centre $inst]
  return $twin_q
}

set cell_anchor [dict create]
set pix_sof_q [pin_net $pix_sof Q]
set luma_first [find_register {u_luma.sof_q$_DFFE_PN0P_}]
set luma_second [find_register {u_luma.luma_sof$_DFFE_PN0P_}]
set carried [twin_register [$luma_first getName] {u_luma.full_range_q$_DFFE_PN0P_} $active_q_net [source_of $pix_sof_q]]
set carried [twin_register [$luma_second getName] {u_luma.luma_full_range$_DFFE_PN0P_} $carried [pin_net $luma_first Q]]
set previous [pin_net $luma_second Q]
for {set stage 0} {[$block findInst "u_lane0.tag_q\[$stage\]\[1\]\$_DFF_P_"] ne "NULL"} {incr stage} {
  set original "u_lane0.tag_q\[$stage\]\[1\]\$_DFF_P_"
  set carried [twin_register $original "u_lane0.tag_q\[$stage\]\[2\]\$_DFF_P_" $carried $previous]
  set previous [pin_net [find_register $original] Q]
}
if {[source_of $previous] ne $in_sof_net} {
  error "lane 0's last tag register does not drive the output stage's start of frame flag"
}
note carried stages $stage

# ---------------------------------------------------------------------------
# Channel limits
# ---------------------------------------------------------------------------
# For each 10-bit channel d9..d0 of the lanes' beat, limit is high when the
# setting is limited and d9..d2 are all ones or all zeros. Then d2 is
# inverted and d1, d0 take d9, which turns 0..3 into 4 and 1020..1023 into
# 1019. Bits d9..d3 never change.
proc move_loads {from to} {
  set moved {}
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match eco_* [$inst getName]]} {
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
  for {set j 0} {$j < 10} {incr j} {
    set d($channel,$j) [source_of $lane_bit([expr {$channel * 10 + $j}])]
  }
  set c $channel
  set zero_high [gate ch${c}_zero_high nor4_1 output [list A $d($c,9) B $d($c,8) C $d($c,7) D $d($c,6)]]
  set zero_low  [gate ch${c}_zero_low  nor4_1 output [list A $d($c,5) B $d($c,4) C $d($c,3) D $d($c,2)]]
  set one_high  [gate ch${c}_one_high  and4_1 output [list A $d($c,9) B $d($c,8) C $d($c,7) D $d($c,6)]]
  set one_low   [gate ch${c}_one_low   and4_1 output [list A $d($c,5) B $d($c,4) C $d($c,3) D $d($c,2)]]
  set ends      [gate ch${c}_ends      a22o_1 output [list A1 $zero_high A2 $zero_low B1 $one_high B2 $one_low]]
  set limit     [gate ch${c}_limit     and2b_1 output [list A_N $carried B $ends]]
  set limited(2) [gate ch${c}_bit2 xor2_1 output [list A $d($c,2) B $limit]]
  set limited(1) [gate ch${c}_bit1 mux2_1 output [list S $limit A0 $d($c,1) A1 $d($c,9)]]
  set limited(0) [gate ch${c}_bit0 mux2_1 output [list S $limit A0 $d($c,0) A1 $d($c,9)]]

  # The limited bits take over the lanes' loads in the output stage: the
  # skid entry's D pin and the port register's select, or the buffer in
  # front of them. Scan links stay on the lane register's own output.
  foreach j {0 1 2} {
    set moved [move_loads $d($c,$j) $limited($j)]
    note bit [expr {$c * 10 + $j}] from [$d($c,$j) getName] to [$limited($j) getName] loads $moved
  }
}

# ---------------------------------------------------------------------------
# Core reset hold
# ---------------------------------------------------------------------------
# The request gate ORs scan mode, the quiet flag and the stream reset, and
# releases the request while core_rst_n is high. The hold joins that OR,
# so once the internal core reset has asserted, only core_rst_n ends it.
set hold_name {u_reset_ctrl.core_reset_hold_q$_DFF_P_}
if {$hold_name in $new_registers} {
  set sync_first [find_register {u_reset_ctrl.u_core_reset_sync.sync_stage1_q$_DFF_PP0_}]
  set request [driver_of [source_of [pin_net $sync_first RESET_B]]]
  set request_gate [$request getInst]
  if {![string match *__o31ai_* [[$request_gate getMaster] getName]]} {
    error "core reset request gate [$request_gate getName] is not an o31ai"
  }
  set stream_pin ""
  foreach pin {A1 A2 A3} {
    set input [pin_net $request_gate $pin]
    if {[$input getFirstOutput] eq "NULL"} {
      continue
    }
    set term [driver_of [source_of $input]]
    foreach iterm [[$term getInst] getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq {u_reset_ctrl.u_stream_reset_sync.sync_stage2_q}} {
        set stream_pin $pin
      }
    }
  }
  if {$stream_pin eq ""} {
    error "stream reset term of the core reset request not found"
  }
  set core_reset_mux [find_register {u_reset_ctrl._10_}]
  set core_reset_net [pin_net $core_reset_mux X]
  set hold_q_net [new_net eco_net_core_reset_hold]
  set hold_d [gate core_reset_hold_next inv_1 reset [list A $core_reset_net]]
  set stream_term [pin_net $request_gate $stream_pin]
  set held_term [gate core_reset_held or2_1 reset [list A $stream_term B $hold_q_net]]
  rewire [$request_gate findITerm $stream_pin] $held_term
  note reset request [$request_gate getName]/$stream_pin from [$stream_term getName] core_reset [$core_reset_net getName]
  lappend flops [list $hold_name sdfxtp_1 reset $hold_d $hold_q_net $sync_first]
}

# Flops, unplaced for now, with their D and Q. In the synthesized netlist a
# twin has its original's clock and every other new register core_clk
# itself, so these take a leaf of the core clock's own tree and none behind
# a clock gate.
foreach flop $flops {
  lassign $flop name kind home d_net q_net reference
  set clock [synth_clock $name]
  set expected [expr {$home eq "twin" ? [synth_clock [$reference getName]] : "core_clk"}]
  if {$clock eq "" || $clock ne $expected} {
    error "register $name is clocked by '$clock' in the synthesized netlist, not by '$expected'"
  }
  add_cell $name $kind $home [list D $d_net Q $q_net]
}
set built [lsort [lmap flop $flops { string map {\\ {}} [lindex $flop 0] }]]
if {$built ne $new_registers} {
  error "registers built ($built) differ from the synthesized netlist's new registers ($new_registers)"
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# Each new cell goes to the mean of the pins that it connects to in its own
# home, new cells of that home included, found by repeated averaging.
# Clock, reset, scan and nets of more than 16 pins do not pull.
set anchors [dict create \
  output  [centre $skid(64)] \
  decoder [centre $pix_sof] \
  twin    [centre $luma_first] \
  reset   [centre [find_register {u_reset_ctrl.u_core_reset_sync.sync_stage2_q$_DFF_PP0_}]]]

set place [dict create]
set pulls [dict create]
dict for {name entry} $new_cells {
  lassign $entry inst home
  set fixed {}
  set linked {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} {
      continue
    }
    if {[$net getITermCount] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      set other_name [$other_inst getName]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $new_cells $other_name]} {
        if {[lindex [dict get $new_cells $other_name] 1] eq $home} {
          lappend linked $other_name
        }
      } else {
        lappend fixed [pin_place $other]
      }
    }
  }
  dict set pulls $name [list $fixed $linked]
  dict set place $name [expr {[llength $fixed] > 0 ? [mean_place $fixed] : [dict get $anchors $home]}]
}
for {set round 0} {$round < 40} {incr round} {
  set next [dict create]
  dict for {name entry} $pulls {
    lassign $entry fixed linked
    set points [concat $fixed [lmap other $linked { dict get $place $other }]]
    dict set next $name [expr {[llength $points] > 0 ? [mean_place $points] : [dict get $place $name]}]
  }
  set place $next
}

# Twins stand beside their originals.
dict for {name point} $cell_anchor {
  dict set place $name $point
}

dict for {name entry} $new_cells {
  lassign $entry inst home
  lassign [dict get $place $name] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Only new cells are legalized.
proc legalize_new {} {
  global block before
  source [file join $::script_dir .. flow cell_padding.tcl]
  detailed_placement -max_displacement {300 100}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location
      if {[$inst getLocation] ne $location || [[$inst getMaster] getName] ne $master} {
        error "[$inst getName] moved or changed in legalization: $master [$inst getMaster] $location [$inst getLocation]"
      }
    }
  }
}
legalize_new

# ---------------------------------------------------------------------------
# Clock, reset and scan of the new flops
# ---------------------------------------------------------------------------
# A new flop takes its reset and scan enable from a register of the same
# unit, and its clock from the core clock leaf with the nearest pin. Where
# that pin is further than leaf_reach, a new leaf buffer beside the flop,
# of the leaf driver's kind and on the same input net, clocks it alone.
set leaf_reach 40.0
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

# Rev B stitches each flop in front of the register that rev A chose, so
# that both netlists have the same chains.
set plan_chain [dict create]
if {[info exists ::env(PATCH_PLAN)] && $::env(PATCH_PLAN) ne ""} {
  set plan_file [open $::env(PATCH_PLAN)]
  while {[gets $plan_file line] >= 0} {
    if {[lindex $line 0] eq "flop"} {
      dict set plan_chain [lindex $line 1] [lindex $line 13]
    }
  }
  close $plan_file
}

# A chain register whose scan input comes from a synchronizer's first stage
# keeps it, since that stage must drive its second stage alone.
proc after_first_stage {inst} {
  set net [[$inst findITerm SCD] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  return [string match *sync_stage1_q* [[[driver_of $net] getInst] getName]]
}

set leaf_buffers 0
set twin_leaves [dict create]
foreach flop $flops {
  lassign $flop name kind home d_net q_net reference
  set inst [$block findInst $name]
  set spot [centre $inst]
  foreach pin {RESET_B SCE} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      rewire $iterm [pin_net $reference $pin]
    }
  }

  set leaf ""
  set leaf_distance 1e30
  if {$home eq "twin"} {
    set leaf [pin_net $reference CLK]
    set leaf_distance [distance $spot [pin_place [$reference findITerm CLK]]]
  }
  foreach net [expr {$home eq "twin" ? {} : $leaf_nets}] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set gap [distance $spot [pin_place $iterm]]
      if {$gap < $leaf_distance} {
        set leaf_distance $gap
        set leaf $net
      }
    }
  }
  if {$home ne "twin" && $leaf_distance > $leaf_reach} {
    set leaf_driver [[driver_of $leaf] getInst]
    incr leaf_buffers
    set branch [new_net "eco_net_clock_leaf$leaf_buffers"]
    $branch setSigType CLOCK
    add_cell "eco_clock_leaf$leaf_buffers" [regsub {^sky130_fd_sc_hd__} [[$leaf_driver getMaster] getName] {}] $home \
      [list A [pin_net $leaf_driver A] X $branch]
    set buffer [$block findInst "eco_clock_leaf$leaf_buffers"]
    lassign $spot x y
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    note clock_buffer [$buffer getName] [[$buffer getMaster] getName] from [[pin_net $leaf_driver A] getName] \
      [format "for %s, leaf %s %.1f um away" $name [$leaf getName] $leaf_distance]
    set leaf $branch
  }
  rewire [$inst findITerm CLK] $leaf
  if {$home eq "twin"} {
    dict lappend twin_leaves [$leaf getName] $inst
  }

  # Chain register on the same leaf, nearest first. Rev A's report names
  # the flops as the netlist does, without escapes.
  set plan_key [string map {\\ {}} $name]
  set next ""
  set next_distance 1e30
  foreach row $chain_rows {
    lassign $row chain position name_in_chain
    if {$chain == 7} {
      continue
    }
    set candidate [$block findInst $name_in_chain]
    if {[dict exists $plan_chain $plan_key]} {
      if {$name_in_chain ne [dict get $plan_chain $plan_key]} {
        continue
      }
    } elseif {[after_first_stage $candidate]} {
      continue
    }
    set gap [distance $spot [centre $candidate]]
    if {![dict exists $plan_chain $plan_key] && [pin_net $candidate CLK] ne $leaf && $leaf_distance <= $leaf_reach} {
      set gap [expr {$gap + 1000.0}]
    }
    if {$gap < $next_distance} {
      set next_distance $gap
      set next $row
    }
  }
  if {$next eq ""} {
    error "no chain register for $name"
  }
  lassign $next chain position next_name
  set next_inst [$block findInst $next_name]
  rewire [$inst findITerm SCD] [pin_net $next_inst SCD]
  rewire [$next_inst findITerm SCD] $q_net

  set rows {}
  foreach row $chain_rows {
    lassign $row row_chain row_position row_name
    if {$row_chain == $chain && $row_position >= $position} {
      incr row_position
    }
    lappend rows [list $row_chain $row_position $row_name]
  }
  lappend rows [list $chain $position $name]
  set chain_rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]
  note flop $name $kind clock [$leaf getName] [format "leaf %.1f um" $leaf_distance] \
    chain $chain position $position before $next_name [format "%.1f um" [expr {fmod($next_distance, 1000.0)}]]
}
# A leaf that takes three twins or more, or a twin more than twin_reach
# from every other sink of the leaf, would slow its edges beyond the tree's
# worst. Such a leaf is split: a new buffer of the leaf driver's kind, on
# the driver's input net and in the middle of those twins, clocks them.
set twin_reach 20.0
dict for {leaf_name twins} $twin_leaves {
  set leaf [$block findNet $leaf_name]
  set farthest 0.0
  foreach twin $twins {
    set gap 1e30
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getInst] in $twins} {
        continue
      }
      set gap [expr {min($gap, [distance [centre $twin] [pin_place $iterm]])}]
    }
    set farthest [expr {max($farthest, $gap)}]
  }
  if {[llength $twins] < 3 && $farthest <= $twin_reach} {
    continue
  }
  set leaf_driver [[driver_of $leaf] getInst]
  incr leaf_buffers
  set buffer_name "eco_clock_leaf$leaf_buffers"
  set branch [new_net "eco_net_clock_leaf$leaf_buffers"]
  $branch setSigType CLOCK
  set kind [regsub {^sky130_fd_sc_hd__} [[$leaf_driver getMaster] getName] {}]
  add_cell $buffer_name $kind twin [list A [pin_net $leaf_driver A] X $branch]
  lassign [mean_place [lmap twin $twins { centre $twin }]] x y
  set buffer [$block findInst $buffer_name]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  foreach twin $twins {
    rewire [$twin findITerm CLK] $branch
  }
  note clock_buffer $buffer_name [[$buffer getMaster] getName] from [[pin_net $leaf_driver A] getName] \
    [format "for %d twins of leaf %s, farthest %.1f um from its other sinks" [llength $twins] $leaf_name $farthest]
}

if {$leaf_buffers > 0} {
  legalize_new
}

set chain_out [open ${out}_scan_chains.txt w]
puts $chain_out $chain_header
foreach row $chain_rows {
  puts $chain_out [format "%-6s %-9s %s" {*}$row]
}
close $chain_out

# ---------------------------------------------------------------------------
# Spare groups at the output stage
# ---------------------------------------------------------------------------
source [file join $script_dir output_spares.tcl]
set spare_names [add_output_spares $::env(PATCH_REGION_LIMIT)]
foreach name $spare_names {
  dict set new_cells $name [list [$block findInst $name] spares]
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      touch [$iterm getNet]
    }
  }
}
write_spare_list ${out}_spare_cells.txt

# ---------------------------------------------------------------------------
# Repair of the new nets
# ---------------------------------------------------------------------------
# The new nets and the nets that the new cells load are sized and buffered
# on the placement's estimate; every other net is held.
estimate_parasitics -placement
set repair_nets {}
dict for {name net} $touched {
  if {[$net getSigType] ni {CLOCK POWER GROUND} && ![$net isSpecial] && ![string match spare_* $name]} {
    lappend repair_nets $name
  }
}
set kept_nets [lmap net [$block getNets] { if {![$net isDoNotTouch]} continue; set net }]
set_dont_touch [get_nets *]
unset_dont_touch [get_nets $repair_nets]
set freed {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend freed $inst
  }
}
set count_before [llength [$block getInsts]]
repair_design -slew_margin 20 -cap_margin 20
unset_dont_touch [get_nets *]
foreach net $kept_nets {
  $net setDoNotTouch 1
}
foreach inst $freed {
  $inst setDoNotTouch 0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] && ![dict exists $new_cells $name]} {
    dict set new_cells $name [list $inst repair]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        touch [$iterm getNet]
      }
    }
  }
}
set resized {}
dict for {name entry} $before {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne [lindex $entry 0]} {
    lappend resized $name
  }
}
note repair cells [expr {[llength [$block getInsts]] - $count_before}] added, [llength $resized] resized $resized
legalize_new

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# The changed nets lose their wires and are routed again on met1 to met4;
# the router may move neighbouring nets to make room.
dict for {name net} $touched {
  if {[$block findNet $name] ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note routed nets [dict size $touched]
global_route -end_incremental

set drc_report ${out}_drc.rpt
set route_args [list -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $drc_report -or_seed 1 -verbose 1]
detailed_route {*}$route_args
set antenna_round 0
while {[check_antennas] > 0 && $antenna_round < 3} {
  repair_antennas -ratio_margin 30
  detailed_route {*}$route_args
  incr antenna_round
}

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
# Release 1.1's fill goes back where its sites are still free, under its
# own name, and new fill closes the gaps beside the new cells.
set obstacles {}
dict for {name entry} $new_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && ![dict exists $new_cells [$inst getName]]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set fill_kept 0
set fill_left {}
foreach entry $fill_cells {
  lassign $entry name master_name x y orient
  set master [$db findMaster $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  set clear 1
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} {
      set clear 0
      break
    }
  }
  if {!$clear} {
    lappend fill_left $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr fill_kept
}
# The tie cells lose their padding for the check, because antenna diodes of
# release 1.1 already abut some of them.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
check_placement
global_connect
note fill kept $fill_kept removed [llength $fill_left]
set fill_file [open ${out}_fill_removed.txt w]
puts $fill_file [join $fill_left "\n"]
close $fill_file

# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------
set counts [dict create]
dict for {name entry} $new_cells {
  lassign $entry inst home
  dict incr counts $home
  if {$home eq "spares"} {
    continue
  }
  set target [expr {[dict exists $place $name] ? [format ", %.1f um from the target" [distance [centre $inst] [dict get $place $name]]] : ""}]
  note cell $name [[$inst getMaster] getName] $home [format "at %.1f %.1f" {*}[centre $inst]]$target
}
note summary new [dict size $new_cells] {*}$counts rerouted [dict size $touched] antenna_rounds $antenna_round
set touched_file [open ${out}_nets.txt w]
puts $touched_file [join [lsort [dict keys $touched]] "\n"]
close $touched_file
close $log

dict for {name entry} $before {
  [$block findInst $name] setPlacementStatus [lindex $entry 2]
}

write_db ${out}.odb
write_def ${out}.def
write_verilog -remove_cells [find_physical_only_masters] ${out}.v
