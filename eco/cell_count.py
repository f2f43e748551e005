# ---------------------------------------------------------------------------
# cell_count.py : cells added, removed and moved by an ECO
# ---------------------------------------------------------------------------
# Usage: python3 eco/cell_count.py START.def FINAL.def LEF [LEF ...]
# Compares the components of two DEFs by name and prints the cells added and
# removed by master, with their area from the LEF macros' sizes, and the
# number of start cells that moved or changed master. Fill is counted apart.

import re
import sys
from collections import Counter


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    macro = fields[1]
                elif macro and len(fields) >= 4 and fields[0] == "SIZE":
                    sizes[macro] = float(fields[1]) * float(fields[3])
                elif len(fields) >= 2 and fields[0] == "END" and fields[1] == macro:
                    macro = None
    return sizes


def read_components(path):
    components = {}
    placement = re.compile(r"\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as handle:
        inside = False
        entry = ""
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            entry += line
            if not line.rstrip().endswith(";"):
                continue
            fields = entry.split()
            match = placement.search(entry)
            components[fields[1]] = (fields[2], match.groups() if match else None)
            entry = ""
    if not components:
        sys.exit(f"no components in {path}")
    return components


def is_fill(master):
    return re.search(r"__(fill|decap)_", master) is not None


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: cell_count.py START.def FINAL.def LEF [LEF ...]")
    start = read_components(sys.argv[1])
    final = read_components(sys.argv[2])
    sizes = read_sizes(sys.argv[3:])

    added = Counter(final[name][0] for name in final if name not in start)
    removed = Counter(start[name][0] for name in start if name not in final)
    moved = [name for name in start if name in final and start[name][1] != final[name][1]]
    resized = [name for name in start if name in final and start[name][0] != final[name][0]]
    missing = sorted(master for master in set(added) | set(removed) if master not in sizes)
    if missing:
        sys.exit(f"no size in the LEFs for {missing[0]}")

    print(f"{'master':36s} {'added':>6s} {'removed':>8s} {'area_um2':>10s}")
    logic_area = 0.0
    logic_count = 0
    for master in sorted(set(added) | set(removed), key=lambda name: (is_fill(name), name)):
        area = (added[master] - removed[master]) * sizes[master]
        print(f"{master:36s} {added[master]:6d} {removed[master]:8d} {area:10.1f}")
        if not is_fill(master):
            logic_area += added[master] * sizes[master]
            logic_count += added[master]
    fill_added = sum(count for master, count in added.items() if is_fill(master))
    fill_removed = sum(count for master, count in removed.items() if is_fill(master))
    other_removed = sum(count for master, count in removed.items() if not is_fill(master))
    print(f"cells added {logic_count} in {logic_area:.1f} um2, fill added {fill_added} and removed {fill_removed}")
    print(f"start cells removed other than fill {other_removed}, moved {len(moved)}, changed master {len(resized)}")
    for name in (moved + resized)[:20]:
        print(f"  {name} {start[name]} -> {final[name]}")
    if other_removed or moved or resized:
        sys.exit(1)


main()
