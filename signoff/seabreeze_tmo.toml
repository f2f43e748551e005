# ---------------------------------------------------------------------------
# seabreeze_tmo.toml : rev A sign-off configuration
# ---------------------------------------------------------------------------
include = ["signoff/seabreeze_tmo.limits.toml", "signoff/seabreeze_tmo_common.toml"]
patience = 4

# Release 1.2 is release 1.1's layout with the output range limit wired
# onto the spare cells. Its RTL, model and testbench are the patched copy
# that make eco-src writes, and synthesis of that RTL is the reference of
# the equivalence check. The work folder and stage are variables so that a
# check can run on another layout, e.g. -D stage=3_place.
design = "build/eco/design.json"

[vars]
work       = "build/flow/seabreeze_tmo"
stage      = "8_patch"
base_stage = "7_eco"

[files]
synth = "build/eco/flow/seabreeze_tmo/results/1_synth.v"
def   = "$work/results/$stage.def"
gds   = "$work/results/$stage.gds"

# ---------------------------------------------------------------------------
# Frozen base layers
# ---------------------------------------------------------------------------
# The patch may change only wires and vias from the local interconnect to
# met4, so the layers held are via4 and met5, the power grid's. Every cell
# keeps its master and place, fill and taps included, and the pins and
# outline stay as released.
[frozen]
start  = "$work/results/$base_stage.def"
keep   = ["base_layers", "pins", "outline"]
layers = ["via4", "met5"]
reason = "release 1.2 is a metal-only ECO on release 1.1: spare cells are connected by new wires, and cell pins are reached through li1 and mcon"

