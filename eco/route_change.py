# ---------------------------------------------------------------------------
# route_change.py : nets routed again by an ECO, by layer
# ---------------------------------------------------------------------------
# Usage: python3 eco/route_change.py START.def FINAL.def
# A net counts as routed again when its wiring differs between the two
# DEFs. It is counted on each layer whose wire length changed, new nets
# apart. Special nets are not read.

import re
import sys
from collections import Counter, defaultdict

LAYERS = ["met1", "met2", "met3", "met4", "met5"]


def read_nets(path):
    nets = {}
    lengths = {}
    with open(path) as handle:
        inside = False
        name = None
        text = []
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                text = []
            text.append(stripped)
            if stripped.endswith(";") and name is not None:
                body = " ".join(text)
                wiring = body[body.find("+ ROUTED"):] if "+ ROUTED" in body else ""
                nets[name] = wiring
                per_layer = defaultdict(int)
                for layer, points in re.findall(r"(?:ROUTED|NEW) (met\d)\s+((?:\( [^)]*\)\s*)+)", wiring):
                    coordinates = []
                    for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", points):
                        last = coordinates[-1] if coordinates else (None, None)
                        coordinates.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                    for first, second in zip(coordinates, coordinates[1:]):
                        per_layer[layer] += abs(first[0] - second[0]) + abs(first[1] - second[1])
                lengths[name] = per_layer
                name = None
    if not nets:
        sys.exit(f"no nets in {path}")
    return nets, lengths


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: route_change.py START.def FINAL.def")
    start, start_lengths = read_nets(sys.argv[1])
    final, final_lengths = read_nets(sys.argv[2])
    new = [name for name in final if name not in start]
    changed = [name for name in final if name in start and final[name] != start[name]]
    by_layer = Counter()
    for name in changed:
        for layer in LAYERS:
            if start_lengths[name].get(layer, 0) != final_lengths[name].get(layer, 0):
                by_layer[layer] += 1
    print(f"nets {len(final)}, new {len(new)}, routed again {len(changed)} of the start's {len(start)}")
    print(f"{'layer':6s} {'nets with changed length':>25s}")
    for layer in LAYERS:
        print(f"{layer:6s} {by_layer[layer]:25d}")
    if by_layer["met5"]:
        sys.exit("met5 changed")


main()
