# ---------------------------------------------------------------------------
# pyramid_bin_read_grant.ys : miter model of the pyramid, binning read grant
# ---------------------------------------------------------------------------

# Pyramids with the binning kept and the other units cut out, gates as enables
read_slang --empty-blackboxes --top tmo_pyramid_gold gold.sv gold_boxes.sv
read_slang --empty-blackboxes --top tmo_pyramid_gate gate.sv gate_boxes.sv
memory_map
opt_clean
write_rtlil pair.il
! python3 gate_to_enable.py pair.il pair_enable.il
design -reset
read_rtlil pair_enable.il

# Every register is compared as well, since none may differ.
expose -evert tmo_pyramid_gold/c:* tmo_pyramid_gate/c:*
expose -dff tmo_pyramid_gold/w:* tmo_pyramid_gate/w:*
miter -equiv -flatten -make_assert tmo_pyramid_gold tmo_pyramid_gate pyramid_pair

# Environment
read_verilog -formal -sv -DBINNING pyramid_miter.sv
prep -top pyramid_miter

# Both copies power up at zero, and the first steps hold the reset.
setundef -zero -init

# Model
script model.ys
