# ---------------------------------------------------------------------------
# patch_paths.tcl : worst paths through the ECO's new nets
# ---------------------------------------------------------------------------
# Run in openroad with PATHS_LEFS, PATHS_LIBS, PATHS_DEF, PATHS_SPEF,
# PATHS_SDC, PATHS_CORNER and PATHS_DELAY (max for setup, min for hold),
# and PATHS_NETS, a file of the ECO's net names, or none for the nets
# named eco_net_*.

proc fail {message} {
  puts "PATCH PATHS FAIL: $message"
  exit 1
}

foreach name {PATHS_LEFS PATHS_LIBS PATHS_DEF PATHS_SPEF PATHS_SDC PATHS_CORNER PATHS_DELAY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {[catch {
  foreach lef $::env(PATHS_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
  }
  read_def $::env(PATHS_DEF)
  read_spef $::env(PATHS_SPEF)
  set ::clock_tree_built 1
  source $::env(PATHS_SDC)
  set_propagated_clock [all_clocks]
} message]} {
  fail "design not read: $message"
}

# Nets that the ECO made or rewired
if {[info exists ::env(PATHS_NETS)] && $::env(PATHS_NETS) ne ""} {
  set names_file [open $::env(PATHS_NETS)]
  set nets {}
  foreach name [split [string trim [read $names_file]] "\n"] {
    set net [get_nets -quiet [string map {\\ {}} $name]]
    if {[llength $net] == 0} {
      fail "net $name not found"
    }
    lappend nets {*}$net
  }
  close $names_file
} else {
  set nets [get_nets -quiet eco_net_*]
}
if {[llength $nets] == 0} {
  fail "no net of the ECO in $::env(PATHS_DEF)"
}
puts "PATCH PATHS $::env(PATHS_CORNER) $::env(PATHS_DELAY) through [llength $nets] nets of the ECO"
report_checks -path_delay $::env(PATHS_DELAY) -through $nets -group_path_count 3 -endpoint_path_count 1 \
  -format end -digits 3
report_checks -path_delay $::env(PATHS_DELAY) -through $nets -fields {slew cap} -digits 3
