# ---------------------------------------------------------------------------
# pyramid_read_last_b.ys : miter model of the pyramid, read_last_b without reset
# ---------------------------------------------------------------------------

# Pyramids with every unit cut out
read_slang --empty-blackboxes --top tmo_pyramid_gold gold.sv gold_boxes.sv
read_slang --empty-blackboxes --top tmo_pyramid_gate gate.sv gate_boxes.sv
expose -evert tmo_pyramid_gold/c:* tmo_pyramid_gate/c:*
miter -equiv -flatten -make_assert tmo_pyramid_gold tmo_pyramid_gate pyramid_pair

# Environment
read_verilog -formal -sv pyramid_miter.sv
prep -top pyramid_miter

# Both copies power up at zero, and the first steps hold the reset.
setundef -zero -init

# Model
script model.ys
