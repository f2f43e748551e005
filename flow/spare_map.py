# ---------------------------------------------------------------------------
# spare_map.py : picture of the placed cells with the spares marked
# ---------------------------------------------------------------------------
# Usage: python3 spare_map.py DEF OUT.png [WIDTH]
# Draws the die with the SRAMs in grey, the logic cells in green by their
# density, each free spare cell in red and each spare in use in blue. A spare
# is in use when its output (or a tie's HI) shares a net with another pin.

import re
import struct
import sys
import zlib

SRAM_SIZES = {"2kbyte": (683.1, 416.54), "1kbyte": (479.78, 397.5)}
SPARE_OUTPUTS = {"X", "Y", "Q", "HI"}


def read_def(path):
    units = 1000.0
    die = None
    macros = []
    cells = []
    spares = {}
    placement = re.compile(r"\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)")
    connection = re.compile(r"\( (\S+) (\S+) \)")
    used = set()
    with open(path) as handle:
        section = None
        entry = ""
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:2] + numbers[-2:]]
            elif line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
            elif line.startswith("END NETS"):
                break
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                entry += line
                if not line.rstrip().endswith(";"):
                    continue
                fields = entry.split()
                entry = ""
                name, master = fields[1], fields[2]
                match = placement.search(" ".join(fields))
                if not match:
                    sys.exit(f"unplaced component {name}")
                x = int(match.group(1)) / units
                y = int(match.group(2)) / units
                if "sky130_sram" in master:
                    width, height = SRAM_SIZES["2kbyte" if "2kbyte" in master else "1kbyte"]
                    macros.append((x, y, x + width, y + height))
                elif re.search(r"__(fill|decap|tapvpwrvgnd)", master) or name.startswith(("FILLER_", "TAP_")):
                    continue
                elif name.startswith("spare_g"):
                    spares[name] = (x, y)
                else:
                    cells.append((x, y))

            # Connections come before the wiring, which starts with a plus
            elif section == "NETS":
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    pins = []
                    pins.extend(connection.findall(stripped.split(" + ")[0]))
                elif stripped.startswith("("):
                    pins.extend(connection.findall(stripped.split(" + ")[0]))
                else:
                    continue
                if len(pins) > 1:
                    used.update(name for name, pin in pins if name.startswith("spare_g") and pin in SPARE_OUTPUTS)
    if die is None:
        sys.exit("no DIEAREA in the DEF")
    if not spares:
        sys.exit("no spare cell in the DEF")
    return die, macros, cells, spares, used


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
    if len(sys.argv) < 3:
        sys.exit("usage: spare_map.py DEF OUT.png [WIDTH]")
    die, macros, cells, spares, used = read_def(sys.argv[1])
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 640
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale)
    pixels = [[16, 16, 16] * width for _ in range(height)]

    def pixel(x, y):
        return (min(width - 1, max(0, int((x - die[0]) * scale))),
                min(height - 1, max(0, int((die[3] - y) * scale))))

    for x0, y0, x1, y1 in macros:
        left, top = pixel(x0, y1)
        right, bottom = pixel(x1, y0)
        for row in range(top, bottom + 1):
            pixels[row][3 * left:3 * (right + 1)] = [120, 120, 120] * (right + 1 - left)

    # Logic in green, brighter where denser
    counts = {}
    for x, y in cells:
        key = pixel(x, y)
        counts[key] = counts.get(key, 0) + 1
    densest = max(counts.values())
    for (column, row), count in counts.items():
        level = 60 + int(160 * min(1.0, count / (0.5 * densest)))
        pixels[row][3 * column:3 * column + 3] = [0, level, 40]

    # Spares two pixels wide so that a group shows at this scale, the used
    # ones last so that a free neighbour does not hide them
    for name in sorted(spares, key=lambda name: name in used):
        column, row = pixel(*spares[name])
        colour = [60, 140, 255] if name in used else [255, 40, 40]
        for dy in (0, 1):
            for dx in (0, 1):
                target_row = min(height - 1, row + dy)
                target_column = min(width - 1, column + dx)
                pixels[target_row][3 * target_column:3 * target_column + 3] = colour

    write_png(sys.argv[2], width, height, pixels)
    print(f"{len(macros)} macros, {len(cells)} logic cells and {len(spares)} spare cells drawn, {len(used)} of them in use")


main()
