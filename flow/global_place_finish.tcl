# ---------------------------------------------------------------------------
# global_place_finish.tcl : read registers, scan chains, port buffers
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] sram_registers.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# ---------------------------------------------------------------------------
# Scan port buffers
# ---------------------------------------------------------------------------
# The chains reach their ports only after the flow has buffered the ports,
# so a scan port that meets a flop directly gets a buffer here, at the port,
# so that the long wire to the chain lies behind it, where repair can buffer
# it. dont_touch keeps setup repair from removing the port buffer again.
set port_block [ord::get_db_block]
set port_dbu   [$port_block getDbUnitsPerMicron]
set port_core  [$port_block getCoreArea]
set port_buffers {}
foreach port_term [$port_block getBTerms] {
  set port_name [$port_term getName]
  if {![regexp {^scan_(in|out)\[\d+\]$} $port_name]} {
    continue
  }
  set port_net [$port_term getNet]
  set neighbours {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm getIoType] eq [$port_term getIoType]} {
      lappend neighbours $iterm
    }
  }
  if {[llength $neighbours] == 0} {
    continue
  }
  set master [[[lindex $neighbours 0] getInst] getMaster]
  if {[llength $neighbours] == 1 && [regexp {__(clk)?buf_} [$master getName]]} {
    continue
  }
  set pin_box [lindex [$port_term getBPins] 0]
  set pin_box [$pin_box getBBox]
  set pin_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$port_core xMin]), [$port_core xMax]) / double($port_dbu)}]
  set pin_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$port_core yMin]), [$port_core yMax]) / double($port_dbu)}]
  lappend port_buffers [insert_buffer -net [get_nets -of_objects [get_ports $port_name]] \
    -buffer_cell sky130_fd_sc_hd__buf_4 -buffer_name scan_port_buf -net_name scan_port_net \
    -location [list $pin_x $pin_y]]
}
if {[llength $port_buffers] > 0} {
  set_dont_touch $port_buffers
}
utl::info FLW 801 "Scan port buffers: [llength $port_buffers] added."

# ---------------------------------------------------------------------------
# Tie cells
# ---------------------------------------------------------------------------
# Synthesis leaves one tie cell for each constant, and repair leaves constant
# nets alone, so such a net can span the die with a slew far over the limit.
# Every load then gets a tie cell of its own at its place. The SRAM port 1
# ties of the floorplan keep their nets.
set block      [ord::get_db_block]
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
set shared_ties {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tie_master && ![string match *u_port1_tie [$inst getName]]} {
    lappend shared_ties $inst
  }
}

set new_ties 0
foreach tie $shared_ties {
  foreach output {HI LO} {
    set tie_net [[$tie findITerm $output] getNet]
    if {$tie_net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach load [lrange $loads 1 end] {
      set name "[$tie getName]_${output}_$new_ties"
      set new_tie [odb::dbInst_create $block $tie_master $name]
      set new_net [odb::dbNet_create $block "${name}_net"]
      [$new_tie findITerm $output] connect $new_net
      $load disconnect
      $load connect $new_net
      set place [[$load getInst] getLocation]
      $new_tie setLocation [lindex $place 0] [lindex $place 1]
      $new_tie setPlacementStatus PLACED
      incr new_ties
    }
  }
}
global_connect
utl::info FLW 802 "Tie cells: $new_ties added beside their loads."
