# ---------------------------------------------------------------------------
# seabreeze_tmo.toml : rev A sign-off configuration
# ---------------------------------------------------------------------------
include = ["signoff/seabreeze_tmo.limits.toml", "signoff/seabreeze_tmo_common.toml"]
patience = 4

# Release 1.2 is release 1.1's layout with the output range limit and the
# core reset hold added as new cells. Its RTL, model and testbench are the
# patched copy that make eco-src writes, and synthesis of that RTL is the
# reference of the equivalence check. The work folder and stage are
# variables so that a check can run on another layout, e.g. -D
# stage=3_place.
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
# Frozen placement
# ---------------------------------------------------------------------------
# Release 1.2 adds cells to release 1.1's layout. Every release 1.1 cell
# keeps its master and place, and only fill may leave where a new cell
# takes its sites. The power grid's layers, via4 and met5, are held, and
# the pins and outline stay as released.
[frozen]
start  = "$work/results/$base_stage.def"
keep   = ["placement", "pins", "outline"]
layers = ["via4", "met5"]
reason = "release 1.2 is an all-layer ECO of release 1.1: new cells go on free sites, fill leaves only where they need sites, and the router may move neighbouring nets on met1 to met4"

