# ---------------------------------------------------------------------------
# sram_slew.tcl : input slew at every SRAM pin
# ---------------------------------------------------------------------------
# Run in openroad with SLEW_LEFS, SLEW_LIBS, SLEW_NETLIST (Verilog or DEF),
# SLEW_SPEF, SLEW_SDC and SLEW_LIMIT (ns).

proc fail {message} {
  puts "SRAM SLEW FAIL: $message"
  exit 1
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
foreach name {SLEW_LEFS SLEW_LIBS SLEW_NETLIST SLEW_SPEF SLEW_SDC SLEW_LIMIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set netlist $::env(SLEW_NETLIST)
set def_netlist [expr {[file extension $netlist] eq ".def"}]
foreach file [concat $::env(SLEW_LEFS) $::env(SLEW_LIBS) $netlist $::env(SLEW_SPEF) $::env(SLEW_SDC)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
set limit $::env(SLEW_LIMIT)
puts "netlist $netlist"
puts "SPEF    $::env(SLEW_SPEF)"
puts "SDC     $::env(SLEW_SDC)"
foreach lib $::env(SLEW_LIBS) {
  puts "library $lib"
}

# ---------------------------------------------------------------------------
# Design and parasitics
# ---------------------------------------------------------------------------
if {[catch {
  foreach lef $::env(SLEW_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(SLEW_LIBS) {
    read_liberty $lib
  }
  if {$def_netlist} {
    read_def $netlist
  } else {
    read_verilog $netlist
    link_design seabreeze_tmo
  }
} message]} {
  fail "design not read: $message"
}

# The Verilog netlist has no antenna diodes, which the SPEF lists on their
# nets. The warnings about them are suppressed, and their pin load is missing
# from the result.
if {!$def_netlist} {
  suppress_message STA 1648
  suppress_message STA 1650
}
if {[catch { read_spef $::env(SLEW_SPEF) } message]} {
  fail "SPEF not read: $message"
}

# ---------------------------------------------------------------------------
# Annotation
# ---------------------------------------------------------------------------
# Every driver with a load must be annotated. Drivers that the timer lists
# as unannotated but that drive nothing (spare outputs, tie cells with an
# open output) are counted apart.
if {[catch { exec grep -c {^\*D_NET} $::env(SLEW_SPEF) } spef_nets]} {
  fail "no net in $::env(SLEW_SPEF)"
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "cannot read the parasitic annotation report"
}
set loaded_open {}
set unloaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    lappend loaded_open $name
    continue
  }
  set connected 0
  if {[$pin net] ne "NULL"} {
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
      $iterator next
      incr connected
    }
    $iterator finish
  }
  if {$connected < 2} {
    incr unloaded
  } else {
    lappend loaded_open $name
  }
}
puts [format "annotation: %d nets in the SPEF, %d unannotated drivers (%d without load), %d partially annotated" \
  $spef_nets $unannotated $unloaded $partial]
if {$unloaded + [llength $loaded_open] != $unannotated} {
  fail "read [expr {$unloaded + [llength $loaded_open]}] of $unannotated unannotated drivers from the report"
}
if {[llength $loaded_open] > 0 || $partial > 0} {
  foreach name [lrange $loaded_open 0 19] {
    puts "FAIL  no parasitics on the net of $name"
  }
  fail "SPEF incomplete: [llength $loaded_open] loaded nets unannotated, $partial partially annotated"
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The SDC's port budgets count from the built tree only where
# clock_tree_built is set, as at sign-off.
set ::clock_tree_built 1
if {[catch { source $::env(SLEW_SDC) } message]} {
  fail "SDC not read: $message"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# ---------------------------------------------------------------------------
# SRAM inputs
# ---------------------------------------------------------------------------
# Eight line buffers and three state memories
set expected_srams 11
set srams [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
if {[llength $srams] != $expected_srams} {
  fail "found [llength $srams] SRAM instances, expected $expected_srams"
}

set classes {addr0 wmask0 din0 csb0 web0 clk0 addr1 csb1 clk1}
set faults {}
set slews {}
foreach sram $srams {
  set sram_name [get_full_name $sram]
  set master [get_property $sram ref_name]
  if {[llength [get_lib_cells -quiet */$master]] == 0} {
    fail "$sram_name has no Liberty view"
  }
  set seen {}
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    set port [get_property $pin lib_pin_name]
    regsub {\[\d+\]$} $port {} class
    if {$class ni $classes} {
      lappend faults "$sram_name/$port is an input of no known class"
      continue
    }
    lappend seen $class
    if {[$pin net] eq "NULL"} {
      lappend faults "$sram_name/$port is not connected"
      continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      lappend faults "$sram_name/$port has no slew"
      continue
    }
    lappend slews [list $sram_name $master $class $port $slew]
  }
  foreach class $classes {
    if {$class ni $seen} {
      lappend faults "$sram_name has no $class pin"
    }
  }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
proc worst {rows} {
  return [lindex [lsort -real -decreasing -index 4 $rows] 0]
}

puts ""
puts "Worst slew by pin class (ns, limit $limit):"
puts [format "  %-7s %5s %8s %6s  %s" class pins worst over "worst pin"]
foreach class $classes {
  set rows [lsearch -all -inline -exact -index 2 $slews $class]
  if {[llength $rows] == 0} {
    continue
  }
  set over [llength [lmap row $rows { if {[lindex $row 4] <= $limit} continue; set row }]]
  lassign [worst $rows] sram_name master class port slew
  puts [format "  %-7s %5d %8.4f %6d  %s/%s" $class [llength $rows] $slew $over $sram_name $port]
}

puts ""
puts "Worst slew by SRAM (ns, limit $limit):"
puts [format "  %-26s %-34s %5s %8s %6s  %s" instance master pins worst over "worst pin"]
foreach sram_name [lsort -unique [lmap row $slews { lindex $row 0 }]] {
  set rows [lsearch -all -inline -exact -index 0 $slews $sram_name]
  set over [llength [lmap row $rows { if {[lindex $row 4] <= $limit} continue; set row }]]
  lassign [worst $rows] sram_name master class port slew
  puts [format "  %-26s %-34s %5d %8.4f %6d  %s" $sram_name $master [llength $rows] $slew $over $port]
}

puts ""
set over_limit [lsort -real -decreasing -index 4 [lmap row $slews { if {[lindex $row 4] <= $limit} continue; set row }]]
foreach row $over_limit {
  lassign $row sram_name master class port slew
  puts [format "FAIL  %s/%s %.4f ns" $sram_name $port $slew]
}
foreach fault $faults {
  puts "FAIL  $fault"
}
puts "[llength $slews] SRAM input pins on [llength $srams] instances"
if {[llength $faults] > 0} {
  fail "[llength $faults] pin fault(s), [llength $over_limit] pin(s) over $limit ns"
}
if {[llength $over_limit] > 0} {
  fail "[llength $over_limit] pin(s) over $limit ns"
}
puts "SRAM SLEW PASS"
