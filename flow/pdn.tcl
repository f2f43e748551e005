# ---------------------------------------------------------------------------
# pdn.tcl : power grid on met1, met4 and met5
# ---------------------------------------------------------------------------

# The flow sources this file to define the grid, runs pdngen, and sources
# it again once the straps exist, to add the supply pins.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set power [$block findNet VDD]

# ---------------------------------------------------------------------------
# Supply pins
# ---------------------------------------------------------------------------
if {$power ne "NULL" && [llength [$power getSWires]] > 0} {
  # Each met5 strap gets a 10 um pin at its west and east ends, in place of
  # the squares that pdngen leaves at the die edge. The chip grid feeds the
  # block there, and rev B keeps the west pins where they are.
  set pin_length [expr {round(10.0 * $dbu)}]

  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }

    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} {
          continue
        }
        set layer [$wire getTechLayer]
        foreach x0 [list [$wire xMin] [expr {[$wire xMax] - $pin_length}]] {
          set pin [odb::dbBPin_create $bterm]
          odb::dbBox_create $pin $layer $x0 [$wire yMin] [expr {$x0 + $pin_length}] [$wire yMax]
          $pin setPlacementStatus FIRM
        }
      }
    }
  }

  return
}

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# Rails on met1, met4 straps over the cells, met5 straps across the whole
# core and the SRAMs out to the die edge, where the supply pins sit.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
set strap_pitch $::env(PDN_STRAP_PITCH)
add_pdn_stripe -grid core_grid -layer met4 -width 1.60 -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_stripe -grid core_grid -layer met5 -width 1.60 -pitch 27.20 -offset 13.60 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ---------------------------------------------------------------------------
# SRAM rings
# ---------------------------------------------------------------------------
# The met5 straps drop onto each SRAM's met4 ring of vccd1 and vssd1.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
  -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
