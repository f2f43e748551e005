# ---------------------------------------------------------------------------
# seabreeze_tmo.toml : rev A sign-off configuration
# ---------------------------------------------------------------------------
include = ["signoff/seabreeze_tmo.limits.toml", "signoff/seabreeze_tmo_common.toml"]
design  = "design.json"
patience = 4

# The work folder and stage are variables so that a check can run on another
# layout, e.g. -D stage=3_place.
[vars]
work  = "build/flow/seabreeze_tmo"
stage = "7_eco"

[files]
synth = "$work/results/1_synth.v"
def   = "$work/results/$stage.def"
gds   = "$work/results/$stage.gds"

