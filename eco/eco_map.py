# ---------------------------------------------------------------------------
# eco_map.py : picture of release 1.2's new cells and spare groups
# ---------------------------------------------------------------------------
# Usage: python3 eco/eco_map.py DEF ECO_REPORT SPARE_LIST_1_1 OUT.png [WIDTH]
# Draws the die with the SRAMs in grey and the logic in green by its
# density, release 1.2's new logic cells (the ECO report's "cell" lines) in
# yellow, the spare cells of release 1.1's list in dark red and the spare
# cells that release 1.2 adds in magenta.

import re
import struct
import sys
import zlib

SRAM_SIZES = {"2kbyte": (683.1, 416.54), "1kbyte": (479.78, 397.5)}
NEW_LOGIC = [255, 230, 0]
OLD_SPARE = [150, 30, 30]
NEW_SPARE = [255, 60, 255]


def read_def(path, new_names):
    units = 1000.0
    die = None
    macros, cells, spares, new_logic = [], [], {}, {}
    placement = re.compile(r"\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)")
    with open(path) as handle:
        section = None
        entry = ""
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:2] + numbers[-2:]]
            elif line.startswith("COMPONENTS"):
                section = "COMPONENTS"
            elif line.startswith("END COMPONENTS"):
                break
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
                elif re.search(r"__(fill|decap|tapvpwrvgnd)", master):
                    continue
                elif name.startswith("spare_g"):
                    spares[name] = (x, y)
                elif name in new_names:
                    new_logic[name] = (x, y)
                else:
                    cells.append((x, y))
    if die is None:
        sys.exit("no DIEAREA in the DEF")
    return die, macros, cells, spares, new_logic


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
    if len(sys.argv) < 5:
        sys.exit("usage: eco_map.py DEF ECO_REPORT SPARE_LIST_1_1 OUT.png [WIDTH]")
    with open(sys.argv[2]) as handle:
        new_names = {line.split()[1] for line in handle if line.startswith("cell ")}
    die, macros, cells, spares, new_logic = read_def(sys.argv[1], new_names)
    with open(sys.argv[3]) as handle:
        released = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
    added = {name: place for name, place in spares.items() if name not in released}
    if not new_logic:
        sys.exit("no cell of the ECO report in the DEF")
    if not added:
        sys.exit("no spare cell added by release 1.2 in the DEF")

    width = int(sys.argv[5]) if len(sys.argv) > 5 else 640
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

    # Marks of release 1.1's spares two pixels wide and of release 1.2's
    # cells three, the new logic last so that nothing hides it
    def mark(places, colour, size):
        for place in places:
            column, row = pixel(*place)
            for dy in range(size):
                for dx in range(size):
                    target_row = min(height - 1, row + dy)
                    target_column = min(width - 1, column + dx)
                    pixels[target_row][3 * target_column:3 * target_column + 3] = colour

    mark([place for name, place in spares.items() if name in released], OLD_SPARE, 2)
    mark(list(added.values()), NEW_SPARE, 3)
    mark(list(new_logic.values()), NEW_LOGIC, 3)
    write_png(sys.argv[4], width, height, pixels)
    print(f"{len(new_logic)} new logic cells, {len(added)} new spare cells and "
          f"{len(spares) - len(added)} release 1.1 spare cells drawn")


main()
