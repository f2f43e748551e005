# ---------------------------------------------------------------------------
# cts_prepare.tcl : placement settings ahead of the clock tree
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] cell_padding.tcl]

# The SRAM clock pins stay on core_clk as sinks of the register tree, so
# the paths into the SRAMs keep their full period. The tree builder
# balances them with the flops and builds no early macro tree.
