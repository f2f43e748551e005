# ---------------------------------------------------------------------------
# seabreeze_tmo_revb_netlist.toml : rev B's netlist against rev A's
# ---------------------------------------------------------------------------
# Run with --only frozen. Rev B's release 1.3 netlist must be rev A's apart
# from sizing and buffering by repair, and its pins keep their edges and
# order. The other checks of rev B are in seabreeze_tmo_revb.toml.
include = ["signoff/seabreeze_tmo.limits.toml", "signoff/seabreeze_tmo_common.toml"]
design  = "build/flag/design.json"
patience = 4

[vars]
work       = "build/revb/seabreeze_tmo"
stage      = "9_flag"
reva_work  = "build/flow/seabreeze_tmo"
reva_stage = "9_flag"

[files]
synth = "build/flag/flow/seabreeze_tmo/results/1_synth.v"
def   = "$work/results/$stage.def"
gds   = "$work/results/$stage.gds"

[frozen]
start  = "$reva_work/results/$reva_stage.def"
keep   = ["logic", "pin_order"]
reason = "rev B is rev A with a strip of 2.5% of the die width given to the encoder; the netlist is frozen apart from repair, the east pins move with the edge, and the SRAMs and cells are placed again"
