# ---------------------------------------------------------------------------
# expand_enough5_bad.ys : ready check of a broken expand, which must fail
# ---------------------------------------------------------------------------

# Broken expand with the same check
read_slang -D EXPAND=tmo_expand_gate --top expand_ready_check gate.sv expand_ready_check.sv
memory_map
opt_clean

# Environment
read_verilog -formal -sv expand_env.sv
prep -top expand_env

# The expand powers up at zero, and the first steps hold the reset.
setundef -zero -init

# Model
script model.ys
