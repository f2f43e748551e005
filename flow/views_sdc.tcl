# ---------------------------------------------------------------------------
# views_sdc.tcl : stand-alone SDC of one mode
# ---------------------------------------------------------------------------
# Run in sta with VIEWS_NETLIST, VIEWS_LIBS, VIEWS_SPEF, VIEWS_CORNER,
# VIEWS_MODE_SDC (the project's SDC), VIEWS_ORIGIN (stage and revision),
# VIEWS_SDC_OUT and VIEWS_FIGURES_OUT.

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design seabreeze_tmo
read_spef $::env(VIEWS_SPEF)

set corner   $::env(VIEWS_CORNER)
set mode_sdc [file normalize $::env(VIEWS_MODE_SDC)]

# ---------------------------------------------------------------------------
# Port delays as the project's SDC sets them
# ---------------------------------------------------------------------------
# Each port delay is recorded with the SDC line that set it. A delay given
# against a reference pin is resolved below to a number against the clock
# edge at the port.
set port_delays {}

# Only the project's own lines count, not calls from inside a helper.
proc record_port_delay {command arguments} {
  set frame [info frame -2]
  if {[dict get $frame type] ne "source" || [file normalize [dict get $frame file]] ne $::mode_sdc} {
    return
  }
  set fields [dict create command $command line [dict get $frame line] sides {max min} edge rise reference ""]
  set words [lrange $arguments 0 end-2]
  for {set i 0} {$i < [llength $words]} {incr i} {
    switch -- [lindex $words $i] {
      -clock         { dict set fields clock [get_name [get_clocks [lindex $words [incr i]]]] }
      -reference_pin { dict set fields reference [lindex $words [incr i]] }
      -max           { dict set fields sides max }
      -min           { dict set fields sides min }
      -clock_fall    { dict set fields edge fall }
    }
  }
  dict set fields delay [lindex $arguments end-1]
  lappend ::port_delays $fields
}

foreach command {set_input_delay set_output_delay} {
  rename ::$command ::project_$command
  proc ::$command {args} [format {
    record_port_delay %1$s $args
    uplevel 1 [list ::project_%1$s {*}$args]
  } $command]
}

# The port budgets count from the clock trees only once they are marked
# as built.
set ::clock_tree_built 1
source $mode_sdc

foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The timer keeps each net's reduced model from the arrivals that the SDC
# asked for, which misses the port loads set after them, so the parasitics
# are read again.
read_spef $::env(VIEWS_SPEF)

# ---------------------------------------------------------------------------
# Slack with the project's SDC
# ---------------------------------------------------------------------------
set figures [open $::env(VIEWS_FIGURES_OUT) w]
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $figures [format "worst %.4f %.4f" $worst_setup $worst_hold]
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  set object [get_ports $port]
  if {[get_property $object direction] ni {input output}} {
    continue
  }
  puts $figures [list port $port [get_property $object slack_max] [get_property $object slack_min]]
}
close $figures
puts [format "SDC project %s %s: worst setup %.4f ns, worst hold %.4f ns" \
  [file tail $mode_sdc] $corner $worst_setup $worst_hold]

# ---------------------------------------------------------------------------
# Resolved port delays
# ---------------------------------------------------------------------------
# A delay against a reference pin counts from that pin's clock arrival,
# late for -max and early for -min, as the timer takes it. That arrival is
# added to an input delay and taken off an output delay.
set resolved {}
foreach fields $port_delays {
  set reference [dict get $fields reference]
  set clock     [dict get $fields clock]
  set delay     [dict get $fields delay]
  set line      [dict get $fields line]
  if {$reference eq ""} {
    dict lappend resolved $line [list $clock "" $delay ""]
    continue
  }
  if {[llength [dict get $fields sides]] != 1} {
    puts "SDC FAIL line $line of [file tail $mode_sdc] sets a delay against a reference pin without -max or -min"
    exit 1
  }
  set side    [dict get $fields sides]
  set kind    [expr {[dict get $fields command] eq "set_input_delay" ? "input" : "output"}]
  set arrival [get_property $reference arrival_${side}_[dict get $fields edge]]
  set label   [expr {$side eq "max" ? "late" : "early"}]
  set sign    [expr {$kind eq "input" ? 1 : -1}]
  dict lappend resolved $line [list $clock $side [format %.4f [expr {$delay + $sign * $arrival}]] \
    [format "# %s ns %s budget from the mean %s register arrival, %.4f ns %s" \
       $delay $kind $clock $arrival $label]]
}

# ---------------------------------------------------------------------------
# Stand-alone SDC
# ---------------------------------------------------------------------------
set input [open $mode_sdc]
set text  [split [read -nonewline $input] \n]
close $input

set output [open $::env(VIEWS_SDC_OUT) w]
puts $output "# [string repeat - 75]"
puts $output "# [file tail $::env(VIEWS_SDC_OUT)] : [string trim [lindex [split [lindex $text 1] :] 1]] for integration"
puts $output "# [string repeat - 75]"
set note "Written from [file tail $mode_sdc] for $::env(VIEWS_ORIGIN).\
  Port delays are resolved against the clock edge at the port, with the mean\
  register clock arrivals of $corner, so they hold at that corner only."
foreach line [regexp -all -inline {\S.{0,72}(?=\s|$)} $note] {
  puts $output "# $line"
}
puts $output ""

# The banner of the project's file is replaced by the one above. Commands
# are taken whole, also where a line ends in a backslash.
set last_clock 0
set commands {}
set first 4
while {$first <= [llength $text]} {
  set last    $first
  set command [lindex $text $first-1]
  while {![info complete $command\n] || [regexp {\\$} $command]} {
    append command \n [lindex $text $last]
    incr last
  }
  lappend commands $first $command
  if {[regexp {^\s*create_(generated_)?clock\s} $command]} {
    set last_clock $first
  }
  set first [expr {$last + 1}]
}

# A blank line that would follow a comment or another blank line, once
# the helper's lines are gone, is left out.
set previous ""
foreach {line command} $commands {
  if {[regexp {^\s*source\s} $command] || [regexp {\[\s*(at_mean_arrival|mean_clock_arrival)\s} $command]} {
    continue
  }
  if {[string trim $command] eq "" && [regexp {^(#.*)?$} $previous]} {
    continue
  }
  set previous [string trim $command]

  if {[dict exists $resolved $line]} {
    foreach entry [lsort -unique [dict get $resolved $line]] {
      lassign $entry clock side value comment
      set words [regsub {\{\*\}\$\w+} $command "-clock $clock"]
      if {$comment ne ""} {
        puts $output $comment
        set words [regsub -- {-(max|min)\s+\S+\s*} $words "-$side $value "]
      }
      puts $output $words
    }
  } else {
    puts $output $command
  }

  if {$line == $last_clock} {
    puts $output ""
    puts $output "# The clock trees are built, so every clock is propagated."
    puts $output "set_propagated_clock \[all_clocks\]"
  }
}
close $output

# ---------------------------------------------------------------------------
# Leftovers
# ---------------------------------------------------------------------------
set input [open $::env(VIEWS_SDC_OUT)]
set written [read $input]
close $input
foreach pattern {{\{\*\}\$} {-reference_pin} {at_mean_arrival} {mean_clock_arrival} {^\s*source\s} {/opt/signoff}} {
  if {[regexp -line -- $pattern $written]} {
    puts "SDC FAIL [file tail $::env(VIEWS_SDC_OUT)] still holds '$pattern'"
    exit 1
  }
}
puts "SDC written [file tail $::env(VIEWS_SDC_OUT)], [llength $port_delays] port delays"
