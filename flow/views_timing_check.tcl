# ---------------------------------------------------------------------------
# views_timing_check.tcl : Liberty model against flat timing
# ---------------------------------------------------------------------------
# Run in sta with VIEWS_CORNER and VIEWS_PORTS (the figures file). With
# VIEWS_NETLIST, VIEWS_LIBS, VIEWS_SPEF and VIEWS_SDC it times the routed
# block flat and writes the figures at every port. With VIEWS_LIBERTY,
# VIEWS_SDC and VIEWS_UNMODELED it times the model alone in a wrapper under
# the same clocks, port delays and loads, and compares.

set corner $::env(VIEWS_CORNER)

# Figures at each port: setup and hold slack, the worst over the paths
# through the port, and at an output the late and early clock-to-output
# time. An input's slack follows the model's setup and hold arcs.
proc port_figures {} {
  sta::worst_slack_cmd max
  set figures {}
  foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    set object [get_ports $port]
    set direction [get_property $object direction]
    if {$direction ni {input output}} {
      continue
    }
    set late  -
    set early -
    if {$direction eq "output"} {
      set pin   [sta::find_pin $port]
      set late  [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    }
    dict set figures $port [list [get_property $object slack_max] [get_property $object slack_min] $late $early]
  }
  return $figures
}

# ---------------------------------------------------------------------------
# Flat timing of the routed block
# ---------------------------------------------------------------------------
if {[info exists ::env(VIEWS_NETLIST)]} {
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(VIEWS_NETLIST)
  link_design seabreeze_tmo
  read_sdc $::env(VIEWS_SDC)
  read_spef $::env(VIEWS_SPEF)

  # Clock ports carry the block's inner paths too, and ports held by case
  # analysis carry none, so both are marked and left out of the comparison.
  set clock_ports [lmap pin [concat {*}[lmap clock [all_clocks] { $clock sources }]] { get_full_name $pin }]
  set output [open $::env(VIEWS_PORTS) w]
  dict for {port figures} [port_figures] {
    set kind data
    if {$port in $clock_ports} {
      set kind clock
    } elseif {[sta::pin_sim_logic_value [sta::find_pin $port]] in {0 1}} {
      set kind constant
    }
    puts $output [list $port $kind {*}$figures]
  }
  close $output
  puts "LIBERTY flat figures at $corner written for [llength [get_ports *]] ports"
  exit 0
}

# ---------------------------------------------------------------------------
# Wrapper around the model
# ---------------------------------------------------------------------------
read_liberty $::env(VIEWS_LIBERTY)
set cell [lindex [get_lib_cells */seabreeze_tmo] 0]
set library [get_name [get_property $cell library]]

set widths {}
set directions {}
foreach pin [get_lib_pins $library/seabreeze_tmo/*] {
  set name [get_name $pin]
  set base $name
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend widths $base $bit
  } elseif {![dict exists $widths $base]} {
    dict set widths $base {}
  }
  dict set directions $base [get_property $pin direction]
}

set wrapper [file join [file dirname $::env(VIEWS_PORTS)] [file rootname [file tail $::env(VIEWS_LIBERTY)]].wrapper.v]
set verilog [open $wrapper w]
puts $verilog "module views_top ([join [dict keys $widths] {, }]);"
dict for {base bits} $widths {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $verilog "  [dict get $directions $base] $range$base;"
}
puts $verilog "  seabreeze_tmo u_block ([join [lmap base [dict keys $widths] { format ".%s(%s)" $base $base }] {, }]);"
puts $verilog "endmodule"
close $verilog

read_verilog $wrapper
link_design views_top

# A bus joined the wrong way round would swap bits unseen.
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_full_name [get_pins -of_objects [get_nets $name]]] ne "u_block/$name"} {
    puts "LIBERTY FAIL port $name does not reach the model's pin of the same name"
    exit 1
  }
}

# ---------------------------------------------------------------------------
# Model constraints
# ---------------------------------------------------------------------------
# The wrapper takes the clocks, their uncertainty, the port delays, the
# loads and the design-wide derates from the SDC. The model's check arcs
# hold the block's derates and its delay arcs are nominal, so the top level
# derates these as its own cells. Its clocks are propagated, so that the
# timer adds the model's clock tree arcs, as it will at the top level.
set input [open $::env(VIEWS_SDC)]
set kept {}
foreach line [split [read $input] \n] {
  if {[regexp {^\s*(create_clock|set_propagated_clock|set_clock_uncertainty|set_input_delay|set_output_delay|set_load)\s} $line]
      || [regexp {^\s*set\s+\w+\s+\[get_ports\s} $line]
      || [regexp {^\s*set_timing_derate\s+-(early|late)\s+\S+\s+-(cell|net)_delay\s*$} $line]} {
    lappend kept $line
  }
}
close $input
set model_sdc [file rootname $wrapper].sdc
set output [open $model_sdc w]
puts $output [join $kept \n]
close $output
read_sdc $model_sdc

# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------
# Model and flat figures must agree to 10 ps at every data port, a tenth of
# a percent of the core period and a thirtieth of the setup uncertainty.
# Rev A's models came within 5 ps, rev B's, whose tree is 1.5 ns longer,
# within 9 ps. The ports in VIEWS_UNMODELED are bounded only by a delay
# from the port, which a Liberty model cannot hold, and must be untimed in
# the model.
set tolerance 0.010
set shown {s_axis_tdata[0] s_axis_tvalid s_axis_tready m_axis_tdata[0] m_axis_tvalid m_axis_tready}
set unmodeled $::env(VIEWS_UNMODELED)

set input [open $::env(VIEWS_PORTS)]
set flat {}
foreach line [split [read -nonewline $input] \n] {
  dict set flat [lindex $line 0] [lrange $line 1 end]
}
close $input

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e30}]
}

set model [port_figures]
set faults 0
set compared 0
set skipped {}
set widest 0.0
set labels {setup hold "late clock-to-output" "early clock-to-output"}
puts [format "%-16s %-22s %9s %9s %8s" $corner figure flat model diff]
dict for {port figures} $model {
  if {![dict exists $flat $port]} {
    puts "  $port is in the model but not in the netlist"
    incr faults
    continue
  }
  set flat_figures [lassign [dict get $flat $port] kind]
  if {$kind ne "data" || $port in $unmodeled} {
    lappend skipped $port
    if {$port in $unmodeled && [llength [lsearch -all -inline -not -exact [lrange $figures 0 1] INF]]} {
      puts "  $port is timed in the model, which cannot bound it"
      incr faults
    }
    continue
  }
  foreach label $labels model_value $figures flat_value $flat_figures {
    if {$model_value eq "-" && $flat_value eq "-" || ![finite $model_value] && ![finite $flat_value]} {
      continue
    }
    if {![finite $model_value] || ![finite $flat_value]} {
      puts [format "%-16s %-22s %9s %9s %8s" $port $label $flat_value $model_value untimed]
      incr faults
      continue
    }
    set difference [expr {$model_value - $flat_value}]
    set widest [expr {max($widest, abs($difference))}]
    incr compared
    if {abs($difference) > $tolerance || $port in $shown} {
      puts [format "%-16s %-22s %9.4f %9.4f %8.4f" $port $label $flat_value $model_value $difference]
    }
    if {abs($difference) > $tolerance} {
      incr faults
    }
  }
}
if {[dict size $flat] != [dict size $model]} {
  puts "  the netlist has [dict size $flat] ports and the model [dict size $model]"
  incr faults
}
puts [format "%d figures compared, %.4f ns apart at most; not compared: %s" $compared $widest [join $skipped {, }]]

if {$compared == 0 || $faults > 0} {
  puts "LIBERTY FAIL [file tail $::env(VIEWS_LIBERTY)] differs from flat timing in $faults figures"
  exit 1
}
puts "LIBERTY PASS [file tail $::env(VIEWS_LIBERTY)]"
