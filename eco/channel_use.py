# ---------------------------------------------------------------------------
# channel_use.py : routing use per layer in the channel between two SRAMs
# ---------------------------------------------------------------------------
# Usage: python3 eco/channel_use.py DEF MACRO_A MACRO_B [DEF ...]
# The channel is the gap between the two macros over the width that they
# share. Each signal wire of the DEF is clipped to it, and its length on a
# layer is set against that layer's tracks across the channel (tracks in
# the channel times the channel's length along them). Vias, pins and the
# power grid's special wires are not counted.

import re
import sys

# Preferred direction of each routing layer of sky130
LAYERS = {"met1": "Y", "met2": "X", "met3": "Y", "met4": "X", "met5": "Y"}


def read_def(path, macro_names):
    units = 1000.0
    macros = {}
    sizes = {"sky130_sram_2kbyte_1rw1r_32x512_8": (683.1, 416.54),
             "sky130_sram_1kbyte_1rw1r_32x256_8": (479.78, 397.5)}
    tracks = {}
    wires = {layer: [] for layer in LAYERS}
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("TRACKS"):
                fields = line.split()
                axis, start, count, step, layer = fields[1], int(fields[2]), int(fields[4]), int(fields[6]), fields[8]
                tracks.setdefault(layer, {})[axis] = (start, count, step)
            elif line.startswith("COMPONENTS"):
                section = "COMPONENTS"
            elif line.startswith("END COMPONENTS"):
                section = None
            elif line.startswith("NETS"):
                section = "NETS"
            elif line.startswith("END NETS"):
                break
            elif section == "COMPONENTS":
                fields = line.split()
                if len(fields) > 2 and fields[0] == "-" and fields[1] in macro_names:
                    match = re.search(r"\( (-?\d+) (-?\d+) \) (\S+)", line)
                    width, height = sizes[fields[2]]
                    x, y = int(match.group(1)), int(match.group(2))
                    macros[fields[1]] = (x, y, x + width * units, y + height * units)
            elif section == "NETS":
                match = re.search(r"(?:ROUTED|NEW) (met\d)\s+(.*)", line)
                if not match:
                    continue
                layer = match.group(1)
                points = []
                for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", match.group(2)):
                    last = points[-1] if points else (None, None)
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                for first, second in zip(points, points[1:]):
                    wires[layer].append((first, second))
    missing = [name for name in macro_names if name not in macros]
    if missing:
        sys.exit(f"{path}: macro {missing[0]} not found")
    return units, macros, tracks, wires


def clipped_length(segment, box):
    (x0, y0), (x1, y1) = segment
    left, bottom, right, top = box
    if y0 == y1:
        if not bottom <= y0 <= top:
            return 0
        return max(0, min(max(x0, x1), right) - max(min(x0, x1), left))
    if x0 == x1:
        if not left <= x0 <= right:
            return 0
        return max(0, min(max(y0, y1), top) - max(min(y0, y1), bottom))
    return 0


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: channel_use.py DEF MACRO_A MACRO_B [DEF ...]")
    macro_names = sys.argv[2:4]
    paths = [sys.argv[1]] + sys.argv[4:]
    print(f"{'layout':24s} {'layer':5s} {'tracks':>6s} {'used_um':>9s} {'capacity_um':>11s} {'use_%':>6s}")
    for path in paths:
        units, macros, tracks, wires = read_def(path, macro_names)
        parts = path.split("/")
        label = "/".join(parts[-4:-3] + [parts[-1].rsplit(".", 1)[0]])
        first, second = (macros[name] for name in macro_names)
        left, right = max(first[0], second[0]), min(first[2], second[2])
        bottom, top = min(first[3], second[3]), max(first[1], second[1])
        if right <= left or top <= bottom:
            sys.exit(f"{path}: the macros do not face each other across a horizontal channel")
        box = (left, bottom, right, top)
        for layer in LAYERS:
            if layer not in tracks:
                continue
            # Tracks of Y lie at a y coordinate and run horizontally.
            axis = LAYERS[layer]
            start, count, step = tracks[layer][axis]
            low, high = (bottom, top) if axis == "Y" else (left, right)
            crossing = sum(1 for index in range(count) if low <= start + index * step <= high)
            along = (right - left) if axis == "Y" else (top - bottom)
            capacity = crossing * along / units
            used = sum(clipped_length(segment, box) for segment in wires[layer]) / units
            print(f"{label:24s} {layer:5s} {crossing:6d} {used:9.0f} {capacity:11.0f} {100 * used / capacity:6.1f}")
        print(f"{label:24s} channel {(right - left) / units:.1f} x {(top - bottom) / units:.1f} um")


main()
