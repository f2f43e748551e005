#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cut_analysis.py : routing demand against tracks across floorplan cuts
# ---------------------------------------------------------------------------
import argparse
import bisect
import collections
import csv
import math
import re
import sys
import time

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROTATED = {"E", "W", "FE", "FW"}


class InputError(Exception):
    pass


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------
def lef_tokens(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    text = re.sub(r"#[^\n]*", " ", text)
    text = re.sub(r'"[^"]*"', " ", text)
    return text.replace(";", " ; ").split()


def block_end(tokens, start, name):
    for index in range(start, len(tokens) - 1):
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index
    raise InputError(f"no END {name}")


def statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def lef_rect(values, scale):
    x0, y0, x1, y1 = (round(float(value) * scale) for value in values)
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def lef_geometry(tokens, scale, path):
    # Layer rectangles of a PORT, OBS or fixed VIA body, in database units
    shapes = []
    layer = None
    for statement in statements(tokens):
        if not statement:
            continue
        keyword = statement[0]
        if keyword == "LAYER":
            layer = statement[1]
        elif keyword == "RECT":
            values = statement[1:]
            if values[0] == "MASK":
                values = values[2:]
            try:
                shapes.append((layer,) + lef_rect(values[:4], scale))
            except (ValueError, IndexError):
                raise InputError(f"{path}: cannot read RECT {' '.join(values)}")
        elif keyword == "POLYGON":
            values = statement[1:]
            if values[0] == "MASK":
                values = values[2:]
            try:
                xs = [float(value) for value in values[0::2]]
                ys = [float(value) for value in values[1::2]]
            except ValueError:
                raise InputError(f"{path}: cannot read POLYGON {' '.join(values)}")
            shapes.append((layer,) + lef_rect((min(xs), min(ys), max(xs), max(ys)), scale))
    return shapes


def read_layer(tokens, layer):
    for statement in statements(tokens):
        if not statement:
            continue
        keyword = statement[0]
        if keyword == "TYPE":
            layer["type"] = statement[1]
        elif keyword == "DIRECTION":
            layer["direction"] = statement[1]
        elif keyword == "WIDTH" and len(statement) == 2:
            layer["width"] = float(statement[1])
        elif keyword == "SPACING" and len(statement) == 2:
            layer["spacing"].append((0.0, float(statement[1])))
        elif keyword == "SPACINGTABLE" and "WIDTH" in statement:
            rows = statement[statement.index("WIDTH"):]
            for index, token in enumerate(rows):
                if token == "WIDTH":
                    layer["spacing"].append((float(rows[index + 1]), float(rows[index + 2])))


def via_rule_shapes(values, layers):
    # A generated via from its rule parameters, centred on its origin
    columns = values["ROWCOL"][1] if "ROWCOL" in values else 1
    rows = values["ROWCOL"][0] if "ROWCOL" in values else 1
    cut_x, cut_y = values["CUTSIZE"]
    space_x, space_y = values.get("CUTSPACING", (0, 0))
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    bottom_x, bottom_y, top_x, top_y = values["ENCLOSURE"]
    origin_x, origin_y = values.get("ORIGIN", (0, 0))
    offset = values.get("OFFSET", (0, 0, 0, 0))
    shapes = []
    for layer, enclose_x, enclose_y, shift_x, shift_y in (
            (layers[0], bottom_x, bottom_y, offset[0], offset[1]),
            (layers[2], top_x, top_y, offset[2], offset[3])):
        centre_x = origin_x + shift_x
        centre_y = origin_y + shift_y
        shapes.append((layer,
                       round(centre_x - half_x - enclose_x), round(centre_y - half_y - enclose_y),
                       round(centre_x + half_x + enclose_x), round(centre_y + half_y + enclose_y)))
    return shapes


def read_macro(tokens, scale, path):
    macro = {"class": "", "size": (0, 0), "origin": (0, 0), "pins": {}, "obstructions": []}
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "PIN":
            name = tokens[index + 1]
            end = block_end(tokens, index + 2, name)
            pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
            body = tokens[index + 2:end]
            cursor = 0
            while cursor < len(body):
                if body[cursor] == "PORT":
                    port_end = body.index("END", cursor)
                    pin["shapes"] += lef_geometry(body[cursor + 1:port_end], scale, path)
                    cursor = port_end + 1
                    continue
                semicolon = body.index(";", cursor) if ";" in body[cursor:] else len(body)
                statement = body[cursor:semicolon]
                if statement and statement[0] == "DIRECTION":
                    pin["direction"] = statement[1]
                elif statement and statement[0] == "USE":
                    pin["use"] = statement[1]
                cursor = semicolon + 1
            macro["pins"][name] = pin
            index = end + 2
        elif token == "OBS":
            end = tokens.index("END", index + 1)
            macro["obstructions"] += lef_geometry(tokens[index + 1:end], scale, path)
            index = end + 1
        else:
            semicolon = tokens.index(";", index) if ";" in tokens[index:] else len(tokens)
            statement = tokens[index:semicolon]
            if statement[0] == "CLASS":
                macro["class"] = statement[1]
            elif statement[0] == "SIZE":
                macro["size"] = (round(float(statement[1]) * scale), round(float(statement[3]) * scale))
            elif statement[0] == "ORIGIN":
                macro["origin"] = (round(float(statement[1]) * scale), round(float(statement[2]) * scale))
            index = semicolon + 1
    return macro


def read_lef(path, library, dbu):
    tokens = lef_tokens(path)
    scale = dbu
    index = 0
    try:
        while index < len(tokens):
            token = tokens[index]
            if token == "END" and tokens[index + 1] == "LIBRARY":
                break
            if token in ("LAYER", "VIA", "MACRO", "SITE", "VIARULE", "NONDEFAULTRULE") or \
                    token in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT") and tokens[index + 1] != ";":
                named = token not in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT")
                name = tokens[index + 1] if named else token
                end = block_end(tokens, index + 1, name)
                body = tokens[index + (2 if named else 1):end]
                if token == "LAYER":
                    layer = library["layers"].setdefault(name, {"type": "", "direction": "", "width": 0.0, "spacing": []})
                    read_layer(body, layer)
                    layer["width"] = round(layer["width"] * scale)
                    layer["spacing"] = sorted((round(width * scale), round(space * scale)) for width, space in layer["spacing"])
                elif token == "VIA":
                    if body and body[0] == "DEFAULT":
                        body = body[1:]
                    if "VIARULE" in body:
                        values = {}
                        layers = None
                        for statement in statements(body):
                            if statement and statement[0] in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ORIGIN", "OFFSET", "ROWCOL"):
                                numbers = [float(value) for value in statement[1:]]
                                values[statement[0]] = numbers if statement[0] == "ROWCOL" else [value * scale for value in numbers]
                            elif statement and statement[0] == "LAYERS":
                                layers = statement[1:4]
                        if layers is None:
                            raise InputError(f"via {name} has no LAYERS")
                        values["ROWCOL"] = [int(value) for value in values.get("ROWCOL", (1, 1))]
                        library["vias"][name] = via_rule_shapes(values, layers)
                    else:
                        library["vias"][name] = lef_geometry(body, scale, path)
                elif token == "MACRO":
                    library["macros"][name] = read_macro(body, scale, path)
                elif token == "SITE":
                    for statement in statements(body):
                        if statement and statement[0] == "SIZE":
                            library["sites"][name] = (round(float(statement[1]) * scale), round(float(statement[3]) * scale))
                index = end + 2
            else:
                semicolon = tokens.index(";", index) if ";" in tokens[index:] else len(tokens)
                index = semicolon + 1
    except (ValueError, IndexError, KeyError, InputError) as error:
        raise InputError(f"{path}: cannot read near token {index} ({error})")


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------
def def_statements(path):
    # Yields (section, tokens, line number) for every statement, ';' kept last
    section = None
    statement = []
    start = 0
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if not statement:
                stripped = line.strip()
                if not stripped or stripped[0] == "#":
                    continue
                if stripped.startswith("END "):
                    if stripped.split()[1] == section:
                        section = None
                    continue
                start = number
            if ";" in line:
                line = line.replace(";", " ; ")
            for token in line.split():
                if token == ";":
                    if section is None and statement and statement[0] in (
                            "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "FILLS",
                            "GROUPS", "REGIONS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "SCANCHAINS",
                            "PINPROPERTIES", "STYLES", "SLOTS"):
                        section = statement[0]
                    else:
                        statement.append(";")
                        yield section, statement, start
                    statement = []
                    start = number
                else:
                    statement.append(token)
        if statement:
            raise InputError(f"{path}:{start}: statement without ';' at the end of the file")


def read_point(tokens, index, previous):
    # ( x y [ext] ), with * for the previous value
    if tokens[index] != "(":
        raise ValueError(f"expected '(' at '{tokens[index]}'")
    x = previous[0] if tokens[index + 1] == "*" else int(tokens[index + 1])
    y = previous[1] if tokens[index + 2] == "*" else int(tokens[index + 2])
    close = index + 3 if tokens[index + 3] == ")" else index + 4
    if tokens[close] != ")":
        raise ValueError("point without ')'")
    return (x, y), close + 1


def read_wiring(tokens, index, known_vias, segments, net, special, shapes, vias):
    # Walks ROUTED/FIXED/COVER elements up to the next attribute or the end
    layer = None
    width = 0
    previous = None
    while True:
        token = tokens[index]
        if token == ";":
            return index
        if token == "+":
            keyword = tokens[index + 1]
            if special and keyword in ("SHAPE", "STYLE", "MASK"):
                index += 3
                continue
            return index
        if token in ("NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD") or layer is None:
            if token in ("NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index += 1
            layer = tokens[index]
            index += 1
            previous = None
            if special:
                width = int(tokens[index])
                index += 1
            continue
        if token == "(":
            point, index = read_point(tokens, index, previous)
            if previous is not None:
                (x0, y0), (x1, y1) = previous, point
                if special:
                    half = width // 2
                    shapes.append((layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
                elif x0 == x1 and y0 != y1:
                    segments["vertical"].append((x0, min(y0, y1), max(y0, y1), net))
                elif y0 == y1 and x0 != x1:
                    segments["horizontal"].append((y0, min(x0, x1), max(x0, x1), net))
            previous = point
        elif token == "RECT":
            index += 7
        elif token == "VIRTUAL":
            previous, index = read_point(tokens, index + 1, previous)
        elif token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token in known_vias:
            if special and previous is not None:
                vias.append((token, previous, 1, 1, 0, 0))
                if tokens[index + 1] == "DO":
                    columns, rows = int(tokens[index + 2]), int(tokens[index + 4])
                    step_x, step_y = int(tokens[index + 6]), int(tokens[index + 7])
                    vias[-1] = (token, previous, columns, rows, step_x, step_y)
                    index += 7
            index += 1
        elif token in ORIENTATIONS:
            index += 1
        else:
            raise ValueError(f"unexpected '{token}' in routing")


def def_units(path):
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    return int(fields[3])
                if fields and fields[0] in ("COMPONENTS", "NETS"):
                    break
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    raise InputError(f"{path}: no UNITS DISTANCE MICRONS")


def read_def(path, library, need_wires):
    design = {"die": None, "rows": [], "tracks": {}, "gcell": {}, "vias": {},
              "components": {}, "pins": {}, "nets": {}, "special_shapes": [], "special_names": set(),
              "segments": {"vertical": [], "horizontal": []}, "divider": "/", "routed_nets": 0}
    special_vias = []
    known_vias = library["vias"]
    for section, tokens, line in def_statements(path):
        try:
            keyword = tokens[0]
            if section in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS") and keyword != "-":
                raise ValueError("a statement must start with '-'")
            if section is None:
                if keyword == "DIVIDERCHAR":
                    design["divider"] = tokens[1].strip('"')
                elif keyword == "DIEAREA":
                    xs = [int(value) for value in tokens[2::4]]
                    ys = [int(value) for value in tokens[3::4]]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif keyword == "ROW":
                    site = library["sites"].get(tokens[2])
                    if site is None:
                        raise ValueError(f"site {tokens[2]} is in no LEF")
                    x, y = int(tokens[3]), int(tokens[4])
                    count_x, count_y = (int(tokens[7]), int(tokens[9])) if "DO" in tokens else (1, 1)
                    step_x, step_y = 0, 0
                    if "STEP" in tokens:
                        step_x, step_y = (int(value) for value in tokens[tokens.index("STEP") + 1:][:2])
                    width = (count_x - 1) * step_x + site[0]
                    height = (count_y - 1) * step_y + site[1]
                    design["rows"].append((x, y, x + width, y + height))
                elif keyword == "TRACKS":
                    axis, start, count, step = tokens[1], int(tokens[2]), int(tokens[4]), int(tokens[6])
                    for layer in tokens[tokens.index("LAYER") + 1:-1]:
                        design["tracks"].setdefault((layer, axis), []).append((start, count, step))
                elif keyword == "GCELLGRID":
                    design["gcell"].setdefault(tokens[1], []).append((int(tokens[2]), int(tokens[4]), int(tokens[6])))
            elif section == "VIAS":
                name = tokens[1]
                values = {}
                shapes = []
                index = 2
                while tokens[index] != ";":
                    if tokens[index] != "+":
                        raise ValueError(f"unexpected '{tokens[index]}'")
                    key = tokens[index + 1]
                    if key == "RECT":
                        layer = tokens[index + 2]
                        x0, y0, x1, y1 = (int(tokens[index + offset]) for offset in (4, 5, 8, 9))
                        shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                        index += 11
                        continue
                    following = index + 2
                    while tokens[following] not in ("+", ";"):
                        following += 1
                    arguments = tokens[index + 2:following]
                    if key == "LAYERS":
                        values["LAYERS"] = arguments
                    elif key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ORIGIN", "OFFSET", "ROWCOL"):
                        values[key] = [int(value) for value in arguments]
                    elif key == "POLYGON":
                        xs = [int(value) for value in arguments[2::4]]
                        ys = [int(value) for value in arguments[3::4]]
                        shapes.append((arguments[0], min(xs), min(ys), max(xs), max(ys)))
                    index = following
                if "LAYERS" in values:
                    shapes += via_rule_shapes(values, values["LAYERS"])
                design["vias"][name] = shapes
                known_vias = dict(library["vias"], **design["vias"])
            elif section == "COMPONENTS":
                name, master = tokens[1], tokens[2]
                placement = None
                for status in ("PLACED", "FIXED", "COVER"):
                    if status in tokens:
                        index = tokens.index(status)
                        placement = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
                        if placement[2] not in ORIENTATIONS:
                            raise ValueError(f"orientation '{placement[2]}'")
                design["components"][name] = (master, placement)
            elif section == "PINS":
                direction = "INPUT"
                for index, token in enumerate(tokens[:-2]):
                    if token == "+" and tokens[index + 1] == "DIRECTION":
                        direction = tokens[index + 2]
                design["pins"][tokens[1]] = direction
            elif section == "SPECIALNETS":
                design["special_names"].add(tokens[1])
                index = 2
                while tokens[index] == "(":
                    index = tokens.index(")", index) + 1
                while tokens[index] != ";":
                    if tokens[index] != "+":
                        raise ValueError(f"unexpected '{tokens[index]}'")
                    key = tokens[index + 1]
                    if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                        start = index + 3 if key == "SHIELD" else index + 2
                        index = read_wiring(tokens, start, known_vias, None, None, True,
                                            design["special_shapes"], special_vias)
                    elif key == "RECT":
                        x0, y0, x1, y1 = (int(tokens[index + offset]) for offset in (4, 5, 8, 9))
                        design["special_shapes"].append((tokens[index + 2], min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                        index += 11
                    else:
                        index += 2
                        while tokens[index] not in ("+", ";"):
                            index += 1
            elif section == "NETS":
                name = tokens[1]
                terms = []
                index = 2
                while tokens[index] == "(":
                    terms.append((tokens[index + 1], tokens[index + 2]))
                    index = tokens.index(")", index) + 1
                use = "SIGNAL"
                routed = False
                while tokens[index] != ";":
                    if tokens[index] != "+":
                        raise ValueError(f"unexpected '{tokens[index]}'")
                    key = tokens[index + 1]
                    if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                        routed = True
                        if need_wires:
                            index = read_wiring(tokens, index + 2, known_vias, design["segments"], name, False, None, None)
                        else:
                            index += 2
                            while tokens[index] not in ("+", ";"):
                                index += 1
                        continue
                    if key in ("SUBNET", "VPIN", "SHIELDNET"):
                        raise ValueError(f"{key} is not supported")
                    if key == "USE":
                        use = tokens[index + 2]
                    index += 2
                    while tokens[index] not in ("+", ";"):
                        index += 1
                design["nets"][name] = (terms, use)
                design["routed_nets"] += routed
        except (ValueError, IndexError) as error:
            raise InputError(f"{path}:{line}: cannot parse {section or 'statement'} '{' '.join(tokens[:6])} ...' ({error})")

    if design["die"] is None:
        raise InputError(f"{path}: no DIEAREA")

    # Power grid vias as rectangles
    for name, (x, y), columns, rows, step_x, step_y in special_vias:
        for column in range(columns):
            for row in range(rows):
                for layer, x0, y0, x1, y1 in known_vias[name]:
                    dx, dy = x + column * step_x, y + row * step_y
                    design["special_shapes"].append((layer, x0 + dx, y0 + dy, x1 + dx, y1 + dy))
    return design


def read_guide(path):
    # Guide rectangles of each net, kept only where they span more than one gcell
    segments = {"vertical": [], "horizontal": []}
    smallest = None
    net = None
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    rectangles = []
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) == 1:
                if fields[0] == "(":
                    continue
                if fields[0] == ")":
                    net = None
                else:
                    net = fields[0]
                continue
            if len(fields) != 5 or net is None:
                raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'")
            try:
                x0, y0, x1, y1 = (int(value) for value in fields[:4])
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'")
            side = min(x1 - x0, y1 - y0)
            if side > 0 and (smallest is None or side < smallest):
                smallest = side
            rectangles.append((x0, y0, x1, y1, net))
    if smallest is None:
        raise InputError(f"{path}: no guide rectangles")
    for x0, y0, x1, y1, net in rectangles:
        if y1 - y0 > smallest:
            segments["vertical"].append(((x0 + x1) // 2, y0, y1, net, x0, x1))
        if x1 - x0 > smallest:
            segments["horizontal"].append(((y0 + y1) // 2, x0, x1, net, y0, y1))
    origin = rectangles[0][0] % smallest, rectangles[0][1] % smallest
    return segments, smallest, origin


# ---------------------------------------------------------------------------
# Placement geometry
# ---------------------------------------------------------------------------
def transform(rect, placement, size, origin):
    x, y, orientation = placement
    width, height = size
    x0, y0, x1, y1 = rect[0] + origin[0], rect[1] + origin[1], rect[2] + origin[0], rect[3] + origin[1]
    corners = []
    for px, py in ((x0, y0), (x1, y1)):
        if orientation == "N":
            corners.append((px, py))
        elif orientation == "S":
            corners.append((width - px, height - py))
        elif orientation == "FN":
            corners.append((width - px, py))
        elif orientation == "FS":
            corners.append((px, height - py))
        elif orientation == "W":
            corners.append((height - py, px))
        elif orientation == "E":
            corners.append((py, width - px))
        elif orientation == "FW":
            corners.append((py, px))
        else:
            corners.append((height - py, width - px))
    (ax, ay), (bx, by) = corners
    return x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)


def instance_box(placement, size):
    width, height = size
    if placement[2] in ROTATED:
        width, height = height, width
    return placement[0], placement[1], placement[0] + width, placement[1] + height


def wrapper_name(instance, divider):
    parts = re.split(r"[." + re.escape(divider) + "]", instance)
    wrapper = parts[-2] if len(parts) > 1 else parts[0]
    return wrapper[2:] if wrapper.startswith("u_") else wrapper


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


# ---------------------------------------------------------------------------
# Cuts
# ---------------------------------------------------------------------------
def snap(value, grid):
    if not grid:
        return value
    start, step = grid
    return start + round((value - start) / step) * step


def find_cuts(macros, core, regions, edge_gap, grids):
    # A cut with along 'x' is a line at y = position from x = low to high,
    # which nets cross on vertical tracks.
    cuts = []
    names = sorted(macros, key=lambda name: (-macros[name][1], macros[name][0]))

    def free(area, skip):
        return all(not overlaps(area, macros[other]) for other in names if other not in skip)

    def add(kind, name, area):
        if kind == "gap":
            position = snap((area[1] + area[3]) / 2, grids.get("Y"))
            cuts.append({"name": f"gap {name}", "along": "x", "position": position,
                         "low": area[0], "high": area[2], "area": area})
        else:
            position = snap((area[0] + area[2]) / 2, grids.get("X"))
            cuts.append({"name": f"channel {name}", "along": "y", "position": position,
                         "low": area[1], "high": area[3], "area": area})

    # Macro pairs
    for first in names:
        for second in names:
            a, b = macros[first], macros[second]
            if a[2] <= b[0]:
                area = (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
                if area[3] > area[1] and area[2] > area[0] and free(area, (first, second)):
                    add("gap", f"{first}|{second}", area)
            if b[3] <= a[1]:
                area = (max(a[0], b[0]), b[3], min(a[2], b[2]), a[1])
                if area[2] > area[0] and area[3] > area[1] and free(area, (first, second)):
                    add("channel", f"{first}/{second}", area)

    # Macros against the core edges
    for name in names:
        box = macros[name]
        candidates = (("gap", f"west edge|{name}", (core[0], box[1], box[0], box[3])),
                      ("gap", f"{name}|east edge", (box[2], box[1], core[2], box[3])),
                      ("channel", f"north edge/{name}", (box[0], box[3], box[2], core[3])),
                      ("channel", f"{name}/south edge", (box[0], core[1], box[2], box[1])))
        for kind, label, area in candidates:
            width = area[2] - area[0] if kind == "gap" else area[3] - area[1]
            if width >= edge_gap and free(area, (name,)):
                add(kind, label, area)

    # Region sides
    for label, box in regions:
        north = snap(box[3], grids.get("Y"))
        south = snap(box[1], grids.get("Y"))
        east = snap(box[2], grids.get("X"))
        west = snap(box[0], grids.get("X"))
        cuts.append({"name": f"{label} north side", "along": "x", "position": north, "low": west, "high": east, "area": None})
        cuts.append({"name": f"{label} south side", "along": "x", "position": south, "low": west, "high": east, "area": None})
        cuts.append({"name": f"{label} east side", "along": "y", "position": east, "low": south, "high": north, "area": None})
        cuts.append({"name": f"{label} west side", "along": "y", "position": west, "low": south, "high": north, "area": None})
    return cuts


def crossing_nets(cut, segments):
    # A wire crosses a line along x when it runs in y across the position,
    # at an x within the span. Segments are sorted on their fixed coordinate.
    wires = segments["vertical"] if cut["along"] == "x" else segments["horizontal"]
    keys = segments["vertical_keys"] if cut["along"] == "x" else segments["horizontal_keys"]
    position = cut["position"]
    nets = set()
    start = bisect.bisect_left(keys, cut["low"])
    end = bisect.bisect_right(keys, cut["high"])
    for wire in wires[start:end]:
        if wire[1] < position < wire[2]:
            nets.add(wire[3])
    return nets


def guide_crossing_nets(cut, segments, reach):
    # Guide boxes are a gcell wide, so a box counts where it overlaps the span
    wires = segments["vertical"] if cut["along"] == "x" else segments["horizontal"]
    keys = segments["vertical_keys"] if cut["along"] == "x" else segments["horizontal_keys"]
    position = cut["position"]
    nets = set()
    start = bisect.bisect_left(keys, cut["low"] - reach)
    end = bisect.bisect_right(keys, cut["high"] + reach)
    for wire in wires[start:end]:
        if wire[1] < position < wire[2] and wire[4] < cut["high"] and wire[5] > cut["low"]:
            nets.add(wire[3])
    return nets


def track_supply(cut, design, library, layers, blockers):
    # Tracks that cross the line, per layer: raw, and less the power grid
    # and macro obstructions that sit on the line
    supply = {}
    track_axis = "X" if cut["along"] == "x" else "Y"
    wanted = "VERTICAL" if cut["along"] == "x" else "HORIZONTAL"
    for layer in layers:
        info = library["layers"].get(layer)
        if info is None or info["direction"] != wanted:
            continue
        positions = []
        for start, count, step in design["tracks"].get((layer, track_axis), []):
            first = max(0, math.ceil((cut["low"] - start) / step))
            last = min(count - 1, math.floor((cut["high"] - start) / step))
            positions += [start + index * step for index in range(first, last + 1)]
        positions = sorted(set(positions))
        blocked = set()
        for shape in blockers.get(layer, []):
            x0, y0, x1, y1 = shape
            if cut["along"] == "x":
                normal_low, normal_high, span_low, span_high = y0, y1, x0, x1
            else:
                normal_low, normal_high, span_low, span_high = x0, x1, y0, y1
            if not normal_low <= cut["position"] <= normal_high:
                continue
            shape_width = min(x1 - x0, y1 - y0)
            spacing = 0
            for width, space in info["spacing"]:
                if shape_width >= width:
                    spacing = space
            margin = info["width"] / 2 + spacing
            first = bisect.bisect_right(positions, span_low - margin)
            last = bisect.bisect_left(positions, span_high + margin)
            blocked.update(range(first, last))
        supply[layer] = (len(positions), len(positions) - len(blocked))
    return supply


# ---------------------------------------------------------------------------
# Units of the design
# ---------------------------------------------------------------------------
def port_unit(name):
    bus = re.sub(r"\[.*$", "", name)
    bus = re.sub(r"_n$", "", bus)
    if "_" in bus:
        bus = bus.rsplit("_", 1)[0]
    return f"port {bus}"


def build_tracer(design, library, sram_names, split_units):
    divider = design["divider"]
    components = design["components"]
    macros = library["macros"]
    splitter = re.compile(r"[." + re.escape(divider) + "]")

    def unit_of(instance):
        if instance in sram_names:
            return sram_names[instance]
        parts = splitter.split(instance)
        if len(parts) == 1:
            return None
        if parts[0] in split_units and len(parts) > 2:
            return f"{parts[0]}.{parts[1]}"
        return parts[0]

    # Drivers and loads of every net
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for net, (terms, use) in design["nets"].items():
        for instance, pin in terms:
            if instance == "PIN":
                direction = design["pins"].get(pin, "INPUT")
                reference = ("port", pin)
                if direction in ("INPUT", "INOUT"):
                    drivers[net].append(reference)
                if direction in ("OUTPUT", "INOUT"):
                    loads[net].append(reference)
                continue
            component = components.get(instance)
            if component is None:
                raise InputError(f"net {net} names the unknown instance {instance}")
            macro = macros.get(component[0])
            if macro is None:
                raise InputError(f"instance {instance} has the master {component[0]}, which is in no LEF")
            info = macro["pins"].get(pin.replace("\\", ""))
            direction = info["direction"] if info else "INPUT"
            if direction in ("OUTPUT", "INOUT"):
                drivers[net].append(instance)
                if unit_of(instance) is None:
                    outputs[instance].append(net)
            if direction in ("INPUT", "INOUT"):
                loads[net].append(instance)
                if unit_of(instance) is None:
                    inputs[instance].append(net)

    # Single-input cells without a hierarchical name pass their net through
    def passes_through(instance):
        return len(inputs[instance]) == 1 and len(outputs[instance]) == 1

    logic_units = {}
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))

    def tracer():
        source_memo = {}
        sink_memo = {}

        def sources(net):
            if net in source_memo:
                return source_memo[net]
            source_memo[net] = set()
            found = set()
            for driver in drivers.get(net, ()):
                if isinstance(driver, tuple):
                    found.add(port_unit(driver[1]))
                elif unit_of(driver) is not None:
                    found.add(unit_of(driver))
                elif passes_through(driver):
                    found |= sources(inputs[driver][0])
                elif driver in logic_units:
                    found.add(logic_units[driver])
            source_memo[net] = found
            return found

        def sinks(net):
            if net in sink_memo:
                return sink_memo[net]
            sink_memo[net] = set()
            found = set()
            for load in loads.get(net, ()):
                if isinstance(load, tuple):
                    found.add(port_unit(load[1]))
                elif unit_of(load) is not None:
                    found.add(unit_of(load))
                elif passes_through(load):
                    found |= sinks(outputs[load][0])
                elif load in logic_units:
                    found.add(logic_units[load])
            sink_memo[net] = found
            return found

        return sources, sinks

    # Other cells without a hierarchical name (restructured logic, ties)
    # take the unit that most of their neighbours belong to
    logic = sorted(instance for instance in set(inputs) | set(outputs) if not passes_through(instance) and outputs[instance])
    for _ in range(2):
        sources, sinks = tracer()
        votes = {}
        for instance in logic:
            if instance in logic_units:
                continue
            count = collections.Counter()
            for net in inputs[instance]:
                count.update(sources(net))
            for net in outputs[instance]:
                count.update(sinks(net))
            if count:
                votes[instance] = max(sorted(count), key=lambda unit: count[unit])
        logic_units.update(votes)
    return tracer()


def group_name(net, sources, sinks):
    source_units = sorted(sources(net))
    sink_units = sinks(net)
    if not source_units:
        return "undriven"
    source = source_units[0]
    others = sorted(sink_units - {source})
    if not others:
        return f"{source} (within)"
    if len(others) > 2:
        return f"{source} > {others[0]}, {others[1]} +{len(others) - 2}"
    return f"{source} > {', '.join(others)}"


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Count the nets that cross the cuts between macros and "
                                                 "regions and compare them with the tracks there.")
    parser.add_argument("--lef", nargs="+", action="extend", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--guide", help="global route guides; when given, crossings come from them and not from the DEF's wires")
    parser.add_argument("--region", action="append", default=[], metavar="NAME=PREFIX,...",
                        help="instance groups whose bounding box sides are cuts")
    parser.add_argument("--adjust", action="append", default=[], metavar="LAYER=FRACTION",
                        help="capacity the global router keeps back on a layer")
    parser.add_argument("--layers", default="met1,met2,met3,met4", help="signal routing layers")
    parser.add_argument("--edge-gap", type=float, default=20.0, help="narrowest gap to a core edge that is a cut, um")
    parser.add_argument("--csv", help="table as CSV")
    args = parser.parse_args()
    started = time.time()

    adjustments = {}
    for item in args.adjust:
        layer, _, value = item.partition("=")
        try:
            adjustments[layer] = float(value)
        except ValueError:
            sys.exit(f"CUTS FAIL: cannot read --adjust {item}")
    regions = []
    for item in args.region:
        label, _, prefixes = item.partition("=")
        if not label or not prefixes:
            sys.exit(f"CUTS FAIL: cannot read --region {item}")
        regions.append((label, prefixes.split(",")))

    try:
        # Libraries and layout
        dbu = def_units(args.def_file)
        library = {"layers": {}, "vias": {}, "macros": {}, "sites": {}}
        for path in args.lef:
            read_lef(path, library, dbu)
        design = read_def(args.def_file, library, need_wires=args.guide is None)
        layers = args.layers.split(",")
        for layer in layers:
            if library["layers"].get(layer, {}).get("type") != "ROUTING":
                raise InputError(f"routing layer {layer} is in no LEF")
        for layer in adjustments:
            if layer not in layers:
                raise InputError(f"--adjust names {layer}, which is not a signal layer")

        # Crossing source
        if args.guide:
            segments, gcell, origin = read_guide(args.guide)
            grids = {"X": (origin[0], gcell), "Y": (origin[1], gcell)}
            source = f"global route guides {args.guide}"
        elif design["routed_nets"]:
            segments = design["segments"]
            grids = {axis: (grid[0][0], grid[0][2]) for axis, grid in design["gcell"].items()}
            source = "routed wires"
        else:
            raise InputError(f"{args.def_file} has no routed nets and no guide file was given, so no crossing can be counted")
        for direction in ("vertical", "horizontal"):
            segments[direction].sort()
            segments[f"{direction}_keys"] = [wire[0] for wire in segments[direction]]
    except InputError as error:
        print(f"CUTS FAIL: {error}")
        return 1

    # Macros and core
    components = design["components"]
    macros = {}
    sram_names = {}
    for name, (master, placement) in components.items():
        macro = library["macros"].get(master)
        if macro is None:
            print(f"CUTS FAIL: instance {name} has the master {master}, which is in no LEF")
            return 1
        if macro["class"] == "BLOCK" and placement is not None:
            label = wrapper_name(name, design["divider"])
            macros[label] = instance_box(placement, macro["size"])
            sram_names[name] = label
    if not macros:
        print(f"CUTS FAIL: {args.def_file} places no block macro")
        return 1
    rows = design["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows)) if rows else design["die"]

    # Regions from instance groups
    region_boxes = []
    for label, prefixes in regions:
        box = None
        for name, (master, placement) in components.items():
            if placement is None or not any(name == prefix or name.startswith(prefix + ".") for prefix in prefixes):
                continue
            cell = instance_box(placement, library["macros"][master]["size"])
            box = cell if box is None else (min(box[0], cell[0]), min(box[1], cell[1]), max(box[2], cell[2]), max(box[3], cell[3]))
        if box is None:
            print(f"CUTS FAIL: region {label} holds no placed instance of {','.join(prefixes)}")
            return 1
        region_boxes.append((label, box))

    cuts = find_cuts(macros, core, region_boxes, args.edge_gap * dbu, grids)

    # Power grid and macro obstructions by layer
    blockers = collections.defaultdict(list)
    for layer, x0, y0, x1, y1 in design["special_shapes"]:
        blockers[layer].append((x0, y0, x1, y1))
    sram_pins = []
    for name in sram_names:
        master, placement = components[name]
        macro = library["macros"][master]
        for layer, *rect in macro["obstructions"]:
            blockers[layer].append(transform(rect, placement, macro["size"], macro["origin"]))
        for pin, info in macro["pins"].items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            for layer, *rect in info["shapes"]:
                sram_pins.append((transform(rect, placement, macro["size"], macro["origin"]), name, pin))

    # Nets that join SRAM pins
    power = set(design["special_names"])
    power.update(net for net, (terms, use) in design["nets"].items() if use in ("POWER", "GROUND"))
    pin_nets = {}
    for net, (terms, use) in design["nets"].items():
        for instance, pin in terms:
            if instance in sram_names:
                pin_nets[(instance, pin.replace("\\", ""))] = net

    try:
        sources, sinks = build_tracer(design, library, sram_names, {name.split(".")[0] for name in sram_names})
    except InputError as error:
        print(f"CUTS FAIL: {error}")
        return 1

    # Demand and supply of each cut
    unknown = set()
    for cut in cuts:
        if args.guide:
            nets = guide_crossing_nets(cut, segments, grids["X"][1])
        else:
            nets = crossing_nets(cut, segments)
        nets -= power

        # SRAM pins that open onto the area between the macros
        pin_groups = {}
        if cut["area"] is not None:
            area = cut["area"]
            for rect, instance, pin in sram_pins:
                if rect[0] <= area[2] and area[0] <= rect[2] and rect[1] <= area[3] and area[1] <= rect[3]:
                    net = pin_nets.get((instance, pin))
                    if net is not None and net not in power:
                        pin_groups.setdefault(net, f"pins {sram_names[instance]}")
        cut["pins_not_crossing"] = len(set(pin_groups) - nets)

        groups = {}
        for net in nets:
            if net in pin_groups:
                groups[net] = pin_groups[net]
            elif net not in design["nets"]:
                unknown.add(net)
                groups[net] = "net not in the DEF"
            elif design["nets"][net][1] == "CLOCK":
                groups[net] = "clock"
            else:
                groups[net] = group_name(net, sources, sinks)
        cut["nets"] = len(groups)
        cut["groups"] = collections.Counter(groups.values())
        cut["supply"] = track_supply(cut, design, library, layers, blockers)
        cut["raw"] = sum(raw for raw, _ in cut["supply"].values())
        cut["usable"] = sum(usable for _, usable in cut["supply"].values())
        cut["adjusted"] = sum(math.floor(usable * (1 - adjustments.get(layer, 0.0)))
                              for layer, (_, usable) in cut["supply"].items())
        cut["use"] = 100.0 * cut["nets"] / cut["adjusted"] if cut["adjusted"] else (0.0 if not cut["nets"] else math.inf)
        cut["over"] = cut["nets"] > cut["adjusted"]

    # Report
    def microns(value):
        return value / dbu

    print(f"Cuts of {args.def_file}, crossings from {source}")
    if grids:
        print(f"Cut lines lie on the gcell grid ({microns(next(iter(grids.values()))[1]):.2f} um).")
    adjusted_text = ", ".join(f"{layer} {value:.2f}" for layer, value in sorted(adjustments.items())) or "none"
    print(f"Layer adjustments: {adjusted_text}")
    if unknown:
        print(f"{len(unknown)} crossing nets of the guide are not in the DEF, which is from another stage.")
    print()
    header = f"{'cut':<26} {'position um':>11} {'span um':>28} {'nets':>6} {'raw':>6} {'usable':>7} {'adjusted':>9} {'use':>7}  result"
    print(header)
    for cut in cuts:
        axis = "y" if cut["along"] == "x" else "x"
        span = f"{cut['along']} {microns(cut['low']):.2f}-{microns(cut['high']):.2f} ({microns(cut['high'] - cut['low']):.2f})"
        print(f"{cut['name']:<26} {axis + ' ' + format(microns(cut['position']), '.2f'):>11} {span:>28} "
              f"{cut['nets']:>6} {cut['raw']:>6} {cut['usable']:>7} {cut['adjusted']:>9} {cut['use']:>6.1f}%  "
              f"{'OVER' if cut['over'] else 'pass'}")

    print()
    print("Largest groups of crossing nets")
    for cut in cuts:
        layers_text = ", ".join(f"{layer} {raw}/{usable}" for layer, (raw, usable) in cut["supply"].items())
        print(f"{cut['name']} (tracks raw/usable: {layers_text})")
        if cut["pins_not_crossing"]:
            print(f"  {cut['pins_not_crossing']:>6}  SRAM pin nets end in the area without crossing, not counted")
        ranked = sorted(cut["groups"].items(), key=lambda item: (-item[1], item[0]))
        for group, count in ranked[:5]:
            print(f"  {count:>6}  {group}")
        if len(ranked) > 5:
            print(f"  {sum(count for _, count in ranked[5:]):>6}  in {len(ranked) - 5} other groups")

    if args.csv:
        try:
            with open(args.csv, "w", newline="") as handle:
                writer = csv.writer(handle)
                writer.writerow(["cut", "position_axis", "position_um", "span_from_um", "span_to_um", "span_um", "nets",
                                 "raw_tracks", "usable_tracks", "adjusted_tracks", "use_percent", "result"])
                for cut in cuts:
                    writer.writerow([cut["name"], "y" if cut["along"] == "x" else "x", f"{microns(cut['position']):.3f}",
                                     f"{microns(cut['low']):.3f}", f"{microns(cut['high']):.3f}",
                                     f"{microns(cut['high'] - cut['low']):.3f}", cut["nets"], cut["raw"], cut["usable"],
                                     cut["adjusted"], f"{cut['use']:.1f}", "over" if cut["over"] else "pass"])
        except OSError as error:
            print(f"CUTS FAIL: {args.csv}: {error.strerror}")
            return 1

    print()
    print(f"Run time {time.time() - started:.0f} s")
    over = sum(cut["over"] for cut in cuts)
    if over:
        print(f"CUTS FAIL: {over} cuts over their tracks")
        return 1
    print("CUTS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
