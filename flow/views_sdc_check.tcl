# ---------------------------------------------------------------------------
# views_sdc_check.tcl : stand-alone SDC against the project's slack
# ---------------------------------------------------------------------------
# Run in sta with VIEWS_NETLIST, VIEWS_LIBS, VIEWS_SPEF, VIEWS_CORNER,
# VIEWS_SDC (the written SDC) and VIEWS_FIGURES (the project's slack from
# views_sdc.tcl).

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design seabreeze_tmo

set name [file tail $::env(VIEWS_SDC)]

# The file must read without a message of any kind.
sta::redirect_string_begin
set failed [catch { read_sdc $::env(VIEWS_SDC) } message]
set messages [sta::redirect_string_end]
if {$failed || [string trim $messages] ne ""} {
  puts $messages
  puts "SDC FAIL $name does not read cleanly: $message"
  exit 1
}

sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(VIEWS_SPEF)

# ---------------------------------------------------------------------------
# Slack against the project's SDC
# ---------------------------------------------------------------------------
# Worst setup and hold must agree to 1 ps, and so must the slack at every
# port, which the worst figures alone would not show.
set tolerance 0.001
set faults 0

set input [open $::env(VIEWS_FIGURES)]
set project [split [read -nonewline $input] \n]
close $input

lassign [lindex $project 0] label project_setup project_hold
if {$label ne "worst"} {
  puts "SDC FAIL cannot read $::env(VIEWS_FIGURES)"
  exit 1
}
set written_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set written_hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]

puts [format "%-24s %12s %12s" "$::env(VIEWS_CORNER)" "setup (ns)" "hold (ns)"]
puts [format "%-24s %12.4f %12.4f" "project SDC" $project_setup $project_hold]
puts [format "%-24s %12.4f %12.4f" $name $written_setup $written_hold]
foreach {before after} [list $project_setup $written_setup $project_hold $written_hold] {
  if {abs($before - $after) > $tolerance} {
    incr faults
  }
}

# An unconstrained side reads INF.
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e30}]
}

set ports 0
set widest 0.0
foreach entry [lrange $project 1 end] {
  lassign $entry label port project_max project_min
  set object [get_ports $port]
  foreach side {max min} {
    set project_slack [set project_$side]
    set written_slack [get_property $object slack_$side]
    if {$project_slack eq $written_slack} {
      continue
    }
    if {![finite $project_slack] || ![finite $written_slack]} {
      puts "  $port $side: $project_slack with the project's SDC, $written_slack with $name"
      incr faults
      continue
    }
    set difference [expr {abs($project_slack - $written_slack)}]
    set widest [expr {max($widest, $difference)}]
    if {$difference > $tolerance} {
      puts [format "  %s %s: %.4f with the project's SDC, %.4f with %s" $port $side $project_slack $written_slack $name]
      incr faults
    }
  }
  incr ports
}
puts [format "port slack of %d ports differs by %.4f ns at most" $ports $widest]

if {$ports == 0 || $faults > 0} {
  puts "SDC FAIL $name differs from the project's SDC in $faults figures"
  exit 1
}
puts "SDC PASS $name"
