# ---------------------------------------------------------------------------
# congestion_map.py : picture of a global route congestion report
# ---------------------------------------------------------------------------
# Usage: python3 congestion_map.py REPORT DEF OUT.png [WIDTH]
# Reads the router's congestion report (one entry for each gcell edge over
# capacity) and the macros of the DEF, and draws the die with the macros in
# grey and each congested gcell coloured by its excess of tracks.

import re
import struct
import sys
import zlib


def read_def(path):
    units = 1000.0
    die = None
    macros = []
    with open(path) as handle:
        in_components = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:2] + numbers[-2:]]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and "sky130_sram" in line:
                match = re.search(r"\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match:
                    sys.exit(f"unparsed component line: {line.strip()}")
                width, height = (683.1, 416.54) if "2kbyte" in line else (479.78, 397.5)
                x = int(match.group(1)) / units
                y = int(match.group(2)) / units
                macros.append((x, y, x + width, y + height))
    if die is None:
        sys.exit("no DIEAREA in the DEF")
    return die, macros


def read_report(path):
    cells = []
    excess = None
    with open(path) as handle:
        for line in handle:
            match = re.search(r"congestion:(\d+)", line)
            if match:
                excess = int(match.group(1))
                continue
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match and excess is not None:
                cells.append([float(value) for value in match.groups()] + [excess])
                excess = None
    return cells


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        block = kind + data
        return struct.pack(">I", len(data)) + block + struct.pack(">I", zlib.crc32(block) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: congestion_map.py REPORT DEF OUT.png [WIDTH]")
    die, macros = read_def(sys.argv[2])
    cells = read_report(sys.argv[1])
    width = int(sys.argv[4]) if len(sys.argv) > 4 else 600
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale)
    pixels = [[24, 24, 24] * width for _ in range(height)]

    def fill(box, colour):
        x0 = max(0, int((box[0] - die[0]) * scale))
        x1 = min(width, int((box[2] - die[0]) * scale) + 1)
        y0 = max(0, int((die[3] - box[3]) * scale))
        y1 = min(height, int((die[3] - box[1]) * scale) + 1)
        for y in range(y0, y1):
            row = pixels[y]
            for x in range(x0, x1):
                row[3 * x:3 * x + 3] = colour

    for macro in macros:
        fill(macro, [110, 110, 110])

    # Excess of tracks: yellow for a few, red for ten or more
    total = {}
    for x0, y0, x1, y1, excess in cells:
        key = (x0, y0, x1, y1)
        total[key] = total.get(key, 0) + excess
    for key, excess in total.items():
        level = min(excess, 10) / 10.0
        fill(key, [255, int(230 * (1 - level)), 0])

    write_png(sys.argv[3], width, height, pixels)
    print(f"{len(cells)} congested edges on {len(total)} gcells, excess {sum(total.values())} tracks")


main()
