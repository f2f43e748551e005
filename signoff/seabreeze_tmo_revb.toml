# ---------------------------------------------------------------------------
# seabreeze_tmo_revb.toml : rev B sign-off configuration
# ---------------------------------------------------------------------------
include = ["signoff/seabreeze_tmo.limits.toml", "signoff/seabreeze_tmo_common.toml"]
patience = 4

# Rev B is rev A's release 1.1 database placed again in the narrower outline,
# in a work folder of its own, with release 1.2's cells added to it. The
# patched RTL and its synthesis are rev A's.
design = "build/eco/design.json"

[vars]
work       = "build/revb/seabreeze_tmo"
stage      = "8_patch"
base_stage = "7_eco"

[files]
synth = "build/eco/flow/seabreeze_tmo/results/1_synth.v"
def   = "$work/results/$stage.def"
gds   = "$work/results/$stage.gds"

# ---------------------------------------------------------------------------
# Frozen placement
# ---------------------------------------------------------------------------
# As for rev A, every release 1.1 cell of rev B keeps its master and place,
# and via4 and met5 are held. The rule that rev B's netlist is rev A's
# apart from repair is checked by signoff/seabreeze_tmo_revb_netlist.toml.
[frozen]
start  = "$work/results/$base_stage.def"
keep   = ["placement", "pins", "outline"]
layers = ["via4", "met5"]
reason = "release 1.2 is an all-layer ECO of rev B's release 1.1 layout: new cells go on free sites, fill leaves only where they need sites, and the router may move neighbouring nets on met1 to met4"

# ---------------------------------------------------------------------------
# Targets of rev B
# ---------------------------------------------------------------------------
# The narrower outline: rev A's goal of 4,312,000 um2 less the strip of 2.5%
# of the width
[[goal]]
figure = "die_area_um2"
max    = 4204200
