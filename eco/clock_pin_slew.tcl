# ---------------------------------------------------------------------------
# clock_pin_slew.tcl : register clock pin slew, worst and named flops
# ---------------------------------------------------------------------------
# Run in openroad with SLEW_LEFS, SLEW_LIBS, SLEW_DEF, SLEW_SPEF, SLEW_SDC
# and SLEW_CORNER; SLEW_FLOPS and SLEW_LIMIT_PS are optional. Each named
# flop's clock pin must be within SLEW_LIMIT_PS.

proc fail {message} {
  puts "CLOCK PIN SLEW FAIL: $message"
  exit 1
}

foreach name {SLEW_LEFS SLEW_LIBS SLEW_DEF SLEW_SPEF SLEW_SDC SLEW_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(SLEW_LEFS) $::env(SLEW_LIBS) $::env(SLEW_DEF) $::env(SLEW_SPEF) $::env(SLEW_SDC)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
set flops [expr {[info exists ::env(SLEW_FLOPS)] ? $::env(SLEW_FLOPS) : {}}]
if {[llength $flops] > 0 && (![info exists ::env(SLEW_LIMIT_PS)] || ![string is double -strict $::env(SLEW_LIMIT_PS)])} {
  fail "SLEW_LIMIT_PS must be a number when SLEW_FLOPS is given"
}

# ---------------------------------------------------------------------------
# Design, parasitics and constraints
# ---------------------------------------------------------------------------
if {[catch {
  foreach lef $::env(SLEW_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(SLEW_LIBS) {
    read_liberty $lib
  }
  read_def $::env(SLEW_DEF)
  read_spef $::env(SLEW_SPEF)
  set ::clock_tree_built 1
  source $::env(SLEW_SDC)
  set_propagated_clock [all_clocks]
} message]} {
  fail "design not read: $message"
}

# ---------------------------------------------------------------------------
# Clock pins
# ---------------------------------------------------------------------------
proc pin_slew_ps {pin} {
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return [expr {1000.0 * $worst}]
}

set slews {}
foreach pin [all_registers -clock_pins] {
  lappend slews [list [get_full_name $pin] [pin_slew_ps $pin]]
}
if {[llength $slews] == 0} {
  fail "no register clock pin in $::env(SLEW_DEF)"
}
set slews [lsort -real -decreasing -index 1 $slews]
lassign [lindex $slews 0] worst_pin worst
puts [format "WORST %s %.1f ps %s, %d clock pins" $::env(SLEW_CORNER) $worst $worst_pin [llength $slews]]

set failures 0
foreach flop $flops {
  set entry [lsearch -inline -exact -index 0 $slews "$flop/CLK"]
  if {$entry eq ""} {
    fail "no clock pin of $flop"
  }
  lassign $entry pin slew
  set over [expr {$slew > $::env(SLEW_LIMIT_PS)}]
  puts [format "FLOP %-48s %7.1f ps %s" $pin $slew [expr {$over ? "over" : "within"}]]
  incr failures $over
}
if {$failures > 0} {
  fail "$failures new flops over $::env(SLEW_LIMIT_PS) ps at $::env(SLEW_CORNER)"
}
puts "CLOCK PIN SLEW PASS $::env(SLEW_CORNER)"
