# ---------------------------------------------------------------------------
# seabreeze_tmo.toml : rev A sign-off configuration
# ---------------------------------------------------------------------------
include = "signoff/seabreeze_tmo.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/seabreeze_tmo/results/1_synth.v"
def   = "build/flow/seabreeze_tmo/results/6_final.def"
gds   = "build/flow/seabreeze_tmo/results/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/seabreeze_tmo_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/seabreeze_tmo_shift.sdc"]

# ---------------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------------
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "s_axis_aresetn"]
modes  = ["func"]
reason = "asynchronous resets, asserted at once and released through a reset synchronizer in each domain"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan; the RTL ties scan_out low"
