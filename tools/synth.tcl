# ---------------------------------------------------------------------------
# synth.tcl : gatesyn script for seabreeze_tmo at ss_100C_1v60
# ---------------------------------------------------------------------------

set_thread_count $::env(SYNTH_THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# The slow cell library comes first, since it sets the units, and the SRAM
# views last.
foreach liberty $::env(SYNTH_LIBS) {
  read_liberty $liberty
}
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# Scan flops come from the swap after the floorplan, so synthesis maps every
# register to a plain flop that has a scan twin.
set_dont_use {
  sky130_fd_sc_hd__probe_*
  sky130_fd_sc_hd__probec_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sdf*
  sky130_fd_sc_hd__sedf*
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
read_rtl -top seabreeze_tmo {*}$::env(SYNTH_RTL)

# Registers keep their names and polarity for the sign-off RTL check, the
# scan swap and the equivalence check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Each unit keeps its border, so that the flat netlist names every cell by
# its unit, and the same constraint patterns find cells here and in layout.
set_keep_hierarchy {
  tmo_reset_ctrl tmo_input_fifo tmo_packet_decoder tmo_luma tmo_pyramid
  tmo_adapt tmo_expand tmo_lane tmo_output
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Every instantiated clock gate stays, also one whose enable turns out to
# be constant, since scan and the clock tree count on each of them.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
synthesize

set out_dir $::env(SYNTH_OUT_DIR)
report_results      > $out_dir/synth_results.txt
report_estimate     > $out_dir/synth_estimate.txt
report_cell_usage   > $out_dir/synth_cells.txt
report_design_area  > $out_dir/synth_area.txt
write_netlist -flat -paths $out_dir/seabreeze_tmo.v

# ---------------------------------------------------------------------------
# Cells by unit
# ---------------------------------------------------------------------------
# Each instance of the flat netlist is counted under the first level of its
# name (u_lane0, u_pyramid and so on), with its master's area.
set unit_cells {}
set unit_area  {}
set netlist [open $out_dir/seabreeze_tmo.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+(sky130_\w+)\s+\\?(\S+)\s+\($} $line -> master name]} {
    continue
  }
  set unit [lindex [split $name ./] 0]
  if {$unit eq $name} {
    set unit top
  }
  if {![dict exists $unit_cells $unit]} {
    dict set unit_cells $unit 0
    dict set unit_area  $unit 0.0
  }
  dict incr unit_cells $unit
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + [get_property [get_lib_cells $master] area]}]
}
close $netlist

set report [open $out_dir/synth_units.txt w]
puts $report [format "%-24s %8s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $unit_cells]] {
  puts $report [format "%-24s %8d %12.1f" $unit [dict get $unit_cells $unit] [dict get $unit_area $unit]]
}
close $report
