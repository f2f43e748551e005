# ---------------------------------------------------------------------------
# range_flag.tcl : release 1.3 range flag on release 1.2's spares
# ---------------------------------------------------------------------------
# Run in the router's shell with FLAG_INPUT (release 1.2's database),
# FLAG_DIFF (the register difference of the two synthesized netlists),
# FLAG_SYNTH (the synthesized release 1.3 netlist) and FLAG_LIBERTY (the
# cells' functions), FLAG_OUT (path and stage name of the outputs),
# FLAG_THREADS and, for rev B, FLAG_PLAN (rev A's report, whose spare it
# takes). Only wires and vias change: no cell is added, removed, moved or
# resized.

source $::env(SCRIPTS_DIR)/util.tcl

define_corners {*}$::env(ECO_CORNERS)
foreach corner $::env(ECO_CORNERS) {
  read_liberty -corner $corner [file join $::env(ECO_CELL_LIBS) sky130_fd_sc_hd__$corner.lib]
  foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(FLAG_INPUT)
set_thread_count $::env(FLAG_THREADS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(FLAG_OUT)
set log   [open ${out}_report.txt w]

proc note {args} {
  global log
  puts $log [join $args " "]
  puts "FLAG [join $args { }]"
}

proc pin_place {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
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

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match *__buf_* $master] || [string match *__clkbuf_* $master]}]
}

# Through buffers to the net that a logic cell or register drives
proc source_of {net} {
  set driver [driver_of $net]
  while {[is_buffer [$driver getInst]]} {
    set net [pin_net [$driver getInst] A]
    set driver [driver_of $net]
  }
  return $net
}

# The net of a buffer tree, from its source, with the load nearest a place
proc nearest_copy {source place} {
  set best $source
  set best_distance 1e9
  set nets [list $source]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set gap [distance [pin_place $iterm] $place]
      if {$gap < $best_distance} {
        set best $net
        set best_distance $gap
      }
      if {[is_buffer [$iterm getInst]]} {
        lappend nets [pin_net [$iterm getInst] X]
      }
    }
  }
  return [list $best $best_distance]
}

# Every net whose pins change is routed again, so each one is recorded.
set touched [dict create]

proc rewire {iterm net} {
  global touched
  set old [$iterm getNet]
  dict set touched [$net getName] $net
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
}

# ---------------------------------------------------------------------------
# Start state
# ---------------------------------------------------------------------------
# Every cell's master, place and status, fill and taps included, so that
# the end can show that only wiring changed.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
note start cells [dict size $before]

# ---------------------------------------------------------------------------
# Registers that release 1.3 changes
# ---------------------------------------------------------------------------
# The patch below is written for the two registers that the difference of
# the synthesized netlists names. Any other difference stops the stage.
proc db_name {name} {
  return [string map {\\ {} [ \\[ ] \\]} $name]
}

set diff_file [open $::env(FLAG_DIFF)]
set changed {}
set reads [dict create]
foreach line [split [read $diff_file] "\n"] {
  if {[regexp {^REGISTER (\S+) (\S+)(?: pins \S+ reads (.*))?} $line -> kind name inputs]} {
    lappend changed "$kind [db_name $name]"
    dict set reads [db_name $name] [lmap input $inputs { db_name $input }]
  }
}
close $diff_file
set skid_name {u_output.skid_q\[60\]$_DFFE_PP_}
set port_name {u_output.m_axis_tdata\[60\]$_DFFE_PN0P_}
set expected [list "changed $port_name" "changed $skid_name"]
if {[lsort $changed] ne [lsort $expected] || [llength [dict get $reads $skid_name]] != 1} {
  error "release 1.3 changes $changed, not the registers that this stage patches"
}
set tag_name [lindex [dict get $reads $skid_name] 0]
note registers [llength $changed] $port_name $skid_name from $tag_name

set skid [find_register $skid_name]
set port [find_register $port_name]
set tag  [find_register $tag_name]

# ---------------------------------------------------------------------------
# Nets of the patch
# ---------------------------------------------------------------------------
# The flag is lane 0's tag bit 2.
set flag_source [pin_net $tag Q]
note flag source [$flag_source getName]

# The port register's bits load the lanes' beat under one select, which
# the gate in front of bit 59 pairs with lane 1's output register. That
# select is the new term's.
set neighbour [find_register {u_output.m_axis_tdata\[59\]$_DFFE_PN0P_}]
set gate [[driver_of [pin_net $neighbour D]] getInst]
set select ""
foreach pair {{A1 A2} {B1 B2}} {
  lassign $pair first second
  if {[$gate findITerm $first] eq "NULL"} {
    continue
  }
  foreach {data other} [list $first $second $second $first] {
    set origin [[driver_of [source_of [pin_net $gate $data]]] getInst]
    if {[string match {u_lane1.out_pixel*} [$origin getName]]} {
      set select [pin_net $gate $other]
    }
  }
}
if {$select eq ""} {
  error "no lane select found at [$gate getName] ([[$gate getMaster] getName])"
}
note select [$select getName] from [$gate getName]

# ---------------------------------------------------------------------------
# Spare
# ---------------------------------------------------------------------------
# The new term takes a free spare mux: the lane's flag when the select is
# high, the old input otherwise. The old input is low whenever the select
# is high, so the mux adds exactly the term. Rev B takes rev A's spare.
proc free_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

set port_place [pin_place [$port findITerm D]]
if {[info exists ::env(FLAG_PLAN)] && $::env(FLAG_PLAN) ne ""} {
  set plan [open $::env(FLAG_PLAN)]
  set plan_text [read $plan]
  close $plan
  regexp -line {^spare (\S+)} $plan_text -> spare_name
  set spare [$block findInst $spare_name]
  if {$spare eq "NULL" || ![free_spare $spare]} {
    error "rev A's spare $spare_name is missing or used"
  }
} else {
  set spare ""
  set spare_gap 1e9
  foreach inst [$block getInsts] {
    if {![string match spare_g*_mux2_* [$inst getName]] || ![free_spare $inst]} {
      continue
    }
    set gap [distance [pin_place [$inst findITerm X]] $port_place]
    if {$gap < $spare_gap} {
      set spare $inst
      set spare_gap $gap
    }
  }
  if {$spare eq ""} {
    error "no free spare mux"
  }
}
note spare [$spare getName] [[$spare getMaster] getName] [format "%.1f um from the port register" [distance [pin_place [$spare findITerm X]] $port_place]]

# The two new loads of the flag lie 130 to 160 um from the nearest copy of
# its buffer tree, a buf_1 that would then go over its slew and capacitance
# limits at ss. They therefore take the flag through a spare buffer of
# their own, the free spare buf_4 nearest to the flag's register, whose
# input joins the flag's copy nearest to it. Rev B takes rev A's buffer.
set tag_place [pin_place [$tag findITerm Q]]
if {[info exists plan_text]} {
  regexp -line {^buffer (\S+)} $plan_text -> buffer_name
  set buffer [$block findInst $buffer_name]
  if {$buffer eq "NULL" || ![free_spare $buffer]} {
    error "rev A's buffer $buffer_name is missing or used"
  }
} else {
  set buffer ""
  set buffer_gap 1e9
  foreach inst [$block getInsts] {
    if {![string match spare_g* [$inst getName]] || ![string match *__buf_4 [[$inst getMaster] getName]] || ![free_spare $inst]} {
      continue
    }
    set gap [distance [pin_place [$inst findITerm A]] $tag_place]
    if {$gap < $buffer_gap} {
      set buffer $inst
      set buffer_gap $gap
    }
  }
  if {$buffer eq ""} {
    error "no free spare buffer"
  }
}
lassign [nearest_copy $flag_source [pin_place [$buffer findITerm A]]] buffer_flag buffer_gap
note buffer [$buffer getName] [[$buffer getMaster] getName] [format "%.1f um from the flag register," [distance [pin_place [$buffer findITerm A]] $tag_place]] \
  input [$buffer_flag getName] [format "%.1f um" $buffer_gap]

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow global_route_prepare.tcl]
global_route -start_incremental

# Spares are dont_touch so that repair leaves them alone; the used one is
# freed for the rewiring and then held again.
$spare setDoNotTouch 0
$buffer setDoNotTouch 0
set old_input [pin_net $port D]
set port_input [odb::dbNet_create $block flag_port_d]
set new_flag [odb::dbNet_create $block flag_copy]
dict set touched flag_port_d $port_input
dict set touched flag_copy $new_flag
rewire [$buffer findITerm A] $buffer_flag
rewire [$buffer findITerm X] $new_flag
rewire [$spare findITerm A0] $old_input
rewire [$spare findITerm A1] $new_flag
rewire [$spare findITerm S] $select
rewire [$spare findITerm X] $port_input
rewire [$port findITerm D] $port_input
rewire [$skid findITerm D] $new_flag
$spare setDoNotTouch 1
$buffer setDoNotTouch 1
dict for {name net} $touched {
  note net $name [llength [$net getITerms]] pins
}

# Before any routing, every register's inputs must be those of the
# synthesized release 1.3 netlist, by the function check of the register
# difference.
write_verilog -remove_cells [find_physical_only_masters] ${out}_edited.v
if {[catch {exec python3 [file join [file dirname [info script]] register_diff.py] --layout $::env(FLAG_LIBERTY) \
      $::env(FLAG_SYNTH) ${out}_edited.v} result]} {
  error "the edited netlist differs from release 1.3's: [lindex [split $result \n] end]"
}
note function [lindex [split $result "\n"] end]

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# The changed nets lose their wires and are routed again on met1 to met4.
# The router may move neighbouring nets, which sign-off counts. Antenna
# violations are cured with bridges on the signal layers, never with
# diodes, which would be new cells.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set drc_report ${out}_drc.rpt
set route_args [list -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $drc_report -or_seed 1 -verbose 1]
detailed_route {*}$route_args
set antenna_round 0
while {[check_antennas] > 0 && $antenna_round < 3} {
  repair_antennas -jumper_only -ratio_margin 30
  detailed_route {*}$route_args
  incr antenna_round
}
set antenna_left [check_antennas]
note antenna rounds $antenna_round left $antenna_left

# ---------------------------------------------------------------------------
# Cells unchanged
# ---------------------------------------------------------------------------
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "new cell $name"
  }
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
    incr moved
    note changed cell $name
  }
}
if {$moved > 0 || [llength [$block getInsts]] != [dict size $before]} {
  error "$moved cells changed, [expr {[dict size $before] - [llength [$block getInsts]]}] removed"
}
note cells unchanged [dict size $before]

# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------
note summary spares 2 rewired [dict size $touched] antenna_rounds $antenna_round
set touched_file [open ${out}_nets.txt w]
puts $touched_file [join [lsort [dict keys $touched]] "\n"]
close $touched_file
close $log

write_db ${out}.odb
write_def ${out}.def
write_verilog -remove_cells [find_physical_only_masters] ${out}.v
if {$antenna_left > 0} {
  error "$antenna_left antenna violations left"
}
