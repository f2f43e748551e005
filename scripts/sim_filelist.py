#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# sim_filelist.py : option file for RTL simulation from design.json
# ---------------------------------------------------------------------------
import json
import os
import sys

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
design = json.load(open(os.path.join(root, "design.json")))
kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")

# kit cells behind the clock gate wrapper
lines = [
    "--timescale 1ns/1ps",
    "+define+FUNCTIONAL",
    "+define+UNIT_DELAY=",
    f"-v {kit}/primitives.v",
    f"-v {kit}/sky130_fd_sc_hd.v",
]

# quiet memory models, design, bench
lines += [f"-v {root}/tb/models/{name}.sv" for name in design["macros"]]
lines += [f"{root}/{path}" for path in design["files"]]
extra = sys.argv[1:] if len(sys.argv) > 1 else design["bench"]["files"]
lines += [f"{root}/{path}" for path in extra]
print("\n".join(lines))
