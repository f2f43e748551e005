# ---------------------------------------------------------------------------
# cell_padding.tcl : free sites beside tie cells
# ---------------------------------------------------------------------------

# A conb_1 that abuts some cells (o21ai_0, and3_1) breaks the poly rule
# npc.2, so every legalization keeps one free site on each side of it.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
