# ---------------------------------------------------------------------------
# seabreeze_tmo_revb.toml : rev B sign-off configuration
# ---------------------------------------------------------------------------
include = ["signoff/seabreeze_tmo.limits.toml", "signoff/seabreeze_tmo_common.toml"]
patience = 4

# Rev B is rev A's release 1.1 database placed again in the narrower outline,
# in a work folder of its own, with release 1.2's cells added to it and
# release 1.3's range flag wired on its spares. The patched RTL and its
# synthesis are rev A's.
design = "build/flag/design.json"

[vars]
work       = "build/revb/seabreeze_tmo"
stage      = "9_flag"
base_stage = "8_patch"

[files]
synth = "build/flag/flow/seabreeze_tmo/results/1_synth.v"
def   = "$work/results/$stage.def"
gds   = "$work/results/$stage.gds"

# ---------------------------------------------------------------------------
# Frozen base layers
# ---------------------------------------------------------------------------
# As for rev A, every release 1.2 cell of rev B keeps its master and place,
# and via4 and met5 are held. The rule that rev B's netlist is rev A's
# apart from repair is checked by signoff/seabreeze_tmo_revb_netlist.toml.
[frozen]
start  = "$work/results/$base_stage.def"
keep   = ["base_layers", "pins", "outline"]
layers = ["via4", "met5"]
reason = "release 1.3 is a metal-only ECO of rev B's release 1.2 layout: rev A's spare cell is wired in on met1 to met4, and the router may move neighbouring nets there"

# ---------------------------------------------------------------------------
# Targets of rev B
# ---------------------------------------------------------------------------
# The narrower outline: rev A's goal of 4,312,000 um2 less the strip of 2.5%
# of the width
[[goal]]
figure = "die_area_um2"
max    = 4204200
