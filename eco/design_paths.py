# ---------------------------------------------------------------------------
# design_paths.py : design description of the patched source copy
# ---------------------------------------------------------------------------
# Usage: python3 design_paths.py PATCHED_DESIGN_JSON COPY_FOLDER
# Prints the patched design.json with every source and bench path moved
# into the copy, since sign-off reads paths from the project's root.

import json
import sys

design_path, folder = sys.argv[1], sys.argv[2].rstrip("/")
with open(design_path) as handle:
    design = json.load(handle)

design["files"] = [f"{folder}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{folder}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{folder}/{design['model']}"
json.dump(design, sys.stdout, indent=2)
print()
