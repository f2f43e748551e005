# ---------------------------------------------------------------------------
# sram_registers.tcl : read data registers beside their SRAM pins
# ---------------------------------------------------------------------------
# An SRAM gives its read data after the falling edge, so the path from dout0
# to the read data register has half a period. Global placement pulls the
# register towards its loads instead, which cost 0.41 ns of setup at ss on
# u_st0. Each register is moved next to its dout0 pin, on the channel side,
# before legalization.

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set offset    [expr {round(8.0 * $dbu)}]
set moved     0

foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  set wrapper [string range [$sram getName] 0 end-[string length ".u_macro"]]
  set box     [$sram getBBox]
  set centre  [expr {([$box yMin] + [$box yMax]) / 2}]

  foreach iterm [$sram getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^dout0\[(\d+)\]$} $pin -> bit]} {
      continue
    }
    set register [$block findInst "${wrapper}.rdata\[$bit\]\$_DFF_P_"]
    if {$register eq "NULL"} {
      continue
    }

    # Just outside the macro edge that holds the pin
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMin] < $centre} {
      set y [expr {[$box yMin] - $offset}]
    } else {
      set y [expr {[$box yMax] + $offset}]
    }
    $register setLocation $x $y
    $register setPlacementStatus PLACED
    incr moved
  }
}
utl::info FLW 811 "Read data registers moved beside their SRAM pins: $moved."
