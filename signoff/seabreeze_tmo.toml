# ---------------------------------------------------------------------------
# seabreeze_tmo.toml : rev A sign-off configuration
# ---------------------------------------------------------------------------
include = ["signoff/seabreeze_tmo.limits.toml", "signoff/seabreeze_tmo_common.toml"]
patience = 4

# Release 1.3 is release 1.2's layout with the range flag wired on its
# spare cells, in the metal and via layers alone. Its RTL, model and
# testbench are the patched copy that make flag-src writes, and synthesis
# of that RTL is the reference of the equivalence check. The work folder
# and stage are variables so that a check can run on another layout, e.g.
# -D stage=8_patch.
design = "build/flag/design.json"

[vars]
work       = "build/flow/seabreeze_tmo"
stage      = "9_flag"
base_stage = "8_patch"

[files]
synth = "build/flag/flow/seabreeze_tmo/results/1_synth.v"
def   = "$work/results/$stage.def"
gds   = "$work/results/$stage.gds"

# ---------------------------------------------------------------------------
# Frozen base layers
# ---------------------------------------------------------------------------
# Every cell of release 1.2, fill and taps included, keeps its master and
# place, so the base layers are release 1.2's. The power grid's layers,
# via4 and met5, are held, and the pins and outline stay as released.
[frozen]
start  = "$work/results/$base_stage.def"
keep   = ["base_layers", "pins", "outline"]
layers = ["via4", "met5"]
reason = "release 1.3 is a metal-only ECO of release 1.2: a spare cell is wired in on met1 to met4, and the router may move neighbouring nets there"
