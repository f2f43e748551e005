# ---------------------------------------------------------------------------
# layout_netlist.tcl : layout netlist without scan outputs
# ---------------------------------------------------------------------------

read_db $::env(EQUIV_LAYOUT_DB)

# The chains drive scan_out in the layout, where the RTL ties it low, so
# this copy and its reference both go without the port.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog $::env(EQUIV_LAYOUT_NETLIST)
