# ---------------------------------------------------------------------------
# global_place_finish.tcl : read registers, scan chains, port buffers
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] sram_registers.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# ---------------------------------------------------------------------------
# Scan port buffers
# ---------------------------------------------------------------------------
# The chains reach their ports only after the flow has buffered the ports,
# so each scan port gets a buffer of its own here, at the port, so that the
# long wire to the chain lies behind it, where repair can buffer it. A scan
# output often shares its flop with a functional output, so its buffer
# drives the port alone and the functional loads stay on the flop's net.
# dont_touch keeps setup repair from removing the port buffer again.
set port_block  [ord::get_db_block]
set port_dbu    [$port_block getDbUnitsPerMicron]
set port_core   [$port_block getCoreArea]
set port_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set port_buffers {}
set port_moved 0
foreach port_term [$port_block getBTerms] {
  set port_name [$port_term getName]
  if {![regexp {^scan_(in|out)\[(\d+)\]$} $port_name -> direction chain]} {
    continue
  }
  set port_net [$port_term getNet]
  set pin_box [[lindex [$port_term getBPins] 0] getBBox]
  set pin_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$port_core xMin]), [$port_core xMax])}]
  set pin_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$port_core yMin]), [$port_core yMax])}]

  if {$direction eq "out"} {
    set driver [$port_net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_inst [$driver getInst]

    # Rev B places rev A's netlist again: its port buffer stands, and once
    # the flow has taken out the other buffers the flop's loads can share
    # the port's net, so they go back in front of the buffer.
    if {[string match scan_port_buf* [$driver_inst getName]]} {
      set flop_net [[$driver_inst findITerm A] getNet]
      foreach iterm [$port_net getITerms] {
        if {[$iterm getInst] ne $driver_inst} {
          $iterm disconnect
          $iterm connect $flop_net
        }
      }
      foreach bterm [$port_net getBTerms] {
        if {$bterm ne $port_term} {
          $bterm disconnect
          $bterm connect $flop_net
        }
      }
      $driver_inst setLocation $pin_x $pin_y
      $driver_inst setPlacementStatus PLACED
      incr port_moved
      continue
    }

    # The port keeps its own net, which writers name after the port. The
    # flop and its other loads move to a new net in front of the buffer.
    set flop_net [odb::dbNet_create $port_block "scan_port_out_$chain"]
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $flop_net
    }
    foreach bterm [$port_net getBTerms] {
      if {$bterm ne $port_term} {
        $bterm disconnect
        $bterm connect $flop_net
      }
    }
    set buffer [odb::dbInst_create $port_block $port_master "scan_port_buf_out_$chain"]
    [$buffer findITerm A] connect $flop_net
    [$buffer findITerm X] connect $port_net
  } else {
    set loads [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 0} {
      continue
    }
    set standing {}
    foreach iterm $loads {
      if {[string match scan_port_buf* [[$iterm getInst] getName]]} {
        set standing [$iterm getInst]
      }
    }
    if {$standing ne ""} {
      $standing setLocation $pin_x $pin_y
      $standing setPlacementStatus PLACED
      incr port_moved
      continue
    }

    # As for outputs, the port keeps its net and the loads move behind the
    # buffer.
    set load_net [odb::dbNet_create $port_block "scan_port_in_$chain"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $load_net
    }
    set buffer [odb::dbInst_create $port_block $port_master "scan_port_buf_in_$chain"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $load_net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  lappend port_buffers [$buffer getName]
}
global_connect
if {[llength $port_buffers] > 0} {
  set_dont_touch [get_cells $port_buffers]
}
utl::info FLW 801 "Scan port buffers: [llength $port_buffers] added, $port_moved moved back to their ports."

# ---------------------------------------------------------------------------
# Tie cells
# ---------------------------------------------------------------------------
# Synthesis leaves one tie cell for each constant, and repair leaves constant
# nets alone, so such a net can span the die with a slew far over the limit.
# Every load then gets a tie cell of its own at its place. The SRAM port 1
# ties of the floorplan and the ties of the spare cells, which rev B
# brings from rev A, keep their nets.
set block      [ord::get_db_block]
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
set shared_ties {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tie_master && ![string match *u_port1_tie [$inst getName]] &&
      ![regexp {^spare_g\d+_} [$inst getName]]} {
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
