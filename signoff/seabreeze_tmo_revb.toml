# ---------------------------------------------------------------------------
# seabreeze_tmo_revb.toml : rev B sign-off configuration
# ---------------------------------------------------------------------------
include = ["signoff/seabreeze_tmo.limits.toml", "signoff/seabreeze_tmo_common.toml"]
design  = "design.json"
patience = 4

# Rev B is an ECO of rev A's final database in a work folder of its own. Its
# netlist is rev A's, and synthesis is rev A's.
[vars]
work       = "build/revb/seabreeze_tmo"
stage      = "7_eco"
reva_work  = "build/flow/seabreeze_tmo"
reva_stage = "7_eco"

[files]
synth = "$reva_work/results/1_synth.v"
def   = "$work/results/$stage.def"
gds   = "$work/results/$stage.gds"

# ---------------------------------------------------------------------------
# Frozen design
# ---------------------------------------------------------------------------
# Only sizing and buffering by repair may change the logic, and the pins keep
# their edges and order. The clock tree is built again for the new places.
[frozen]
start  = "$reva_work/results/$reva_stage.def"
keep   = ["logic", "pin_order"]
reason = "rev B is rev A with a strip of 2.5% of the die width given to the encoder; the netlist is frozen apart from repair, the east pins move with the edge, and the SRAMs and cells are placed again"

# ---------------------------------------------------------------------------
# Targets of rev B
# ---------------------------------------------------------------------------
# The narrower outline: rev A's goal of 4,312,000 um2 less the strip of 2.5%
# of the width
[[goal]]
figure = "die_area_um2"
max    = 4204200
