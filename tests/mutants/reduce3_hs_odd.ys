# ---------------------------------------------------------------------------
# reduce3_hs_odd.ys : miter model of reduce stage 3, hs_odd without reset
# ---------------------------------------------------------------------------

# Pair of stages, gates as enables
read_slang -D HS_ODD -G BASE_ADDRESS=128 --top reduce_pair gold.sv gate.sv reduce_pair.sv
memory_map
opt_clean
write_rtlil pair.il
! python3 gate_to_enable.py pair.il pair_enable.il

# Environment
design -reset
read_rtlil pair_enable.il
read_verilog -formal -sv reduce_miter.sv
prep -top reduce_miter

# Both copies power up at zero, and the first steps hold the reset.
setundef -zero -init

# Model
script model.ys
