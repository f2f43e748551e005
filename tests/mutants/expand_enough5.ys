# ---------------------------------------------------------------------------
# expand_enough5.ys : ready check of the original expand, enough5 stuck at 1
# ---------------------------------------------------------------------------

# Original expand with its check
read_slang --top expand_ready_check gold.sv expand_ready_check.sv
memory_map
opt_clean

# Environment
read_verilog -formal -sv expand_env.sv
prep -top expand_env

# The expand powers up at zero, and the first steps hold the reset.
setundef -zero -init

# Model
script model.ys
