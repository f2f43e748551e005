# ---------------------------------------------------------------------------
# mask_compare.py : layer by layer comparison of two GDS files
# ---------------------------------------------------------------------------
# Usage: klayout -zz -r eco/mask_compare.py -rd before=A.gds -rd after=B.gds -rd report=OUT.txt
#
# Cells are matched by name and compared on their own shapes and
# instances. The flattened top cells are then compared exactly by XOR
# inside a window that covers every changed cell instance, top cell shape
# and label, because outside it both files hold the same geometry.
# Layers 67 to 72 (li1 to met5 and their cuts) may change; every other
# layer, named here or not, is a base layer and fails the comparison.

import sys
import time
from collections import Counter

import klayout.db as db

# ---------------------------------------------------------------------------
# Layer names
# ---------------------------------------------------------------------------
NAMES = {
    (64, 20): "nwell",            (64, 16): "nwell.pin",        (64, 5): "nwell.label",
    (64, 44): "pwell",            (122, 16): "pwell.pin",       (64, 59): "pwell.label",
    (64, 18): "dnwell",           (65, 20): "diff",             (65, 16): "diff.pin",
    (65, 6): "diff.label",        (65, 44): "tap",              (65, 48): "tap.pin",
    (65, 5): "tap.label",         (93, 44): "nsdm",             (94, 20): "psdm",
    (78, 44): "hvtp",             (125, 44): "lvtn",            (125, 20): "hvntm",
    (75, 20): "hvi",              (18, 20): "hvtr",             (11, 44): "ldntm",
    (80, 20): "tunm",             (86, 20): "rpm",              (95, 20): "npc",
    (22, 21): "cfom.maskAdd",     (22, 22): "cfom.maskDrop",    (33, 43): "cp1m.maskAdd",
    (33, 42): "cp1m.maskDrop",    (66, 20): "poly",             (66, 16): "poly.pin",
    (66, 5): "poly.label",        (66, 15): "poly.short",       (66, 83): "poly.model",
    (66, 44): "licon1",           (66, 58): "licon1.pin",       (81, 4): "areaid.standardc",
    (81, 2): "areaid.core",       (81, 23): "areaid.diode",     (83, 44): "text",
    (235, 4): "prBoundary",       (235, 0): "boundary",         (236, 0): "boundary",
    (67, 20): "li1",              (67, 16): "li1.pin",          (67, 5): "li1.label",
    (67, 44): "mcon",             (67, 48): "mcon.pin",         (68, 20): "met1",
    (68, 16): "met1.pin",         (68, 5): "met1.label",        (68, 44): "via",
    (68, 58): "via.pin",          (69, 20): "met2",             (69, 16): "met2.pin",
    (69, 5): "met2.label",        (69, 44): "via2",             (69, 58): "via2.pin",
    (70, 20): "met3",             (70, 16): "met3.pin",         (70, 5): "met3.label",
    (70, 44): "via3",             (70, 48): "via3.pin",         (71, 20): "met4",
    (71, 16): "met4.pin",         (71, 5): "met4.label",        (71, 44): "via4",
    (71, 48): "via4.pin",         (72, 20): "met5",             (72, 16): "met5.pin",
    (72, 5): "met5.label",
}

METAL_LAYERS = range(67, 73)
LOCAL_LAYER  = 67

lines = []
failures = []


def say(text):
    print(text, flush=True)
    lines.append(text)


def finish():
    say("MASKS FAIL" if failures else "MASKS PASS")
    path = globals().get("report")
    if path:
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


def fail(text):
    say("FAIL: " + text)
    failures.append(text)


# ---------------------------------------------------------------------------
# Cell contents
# ---------------------------------------------------------------------------
def placement(layout, inst):
    array = inst.cell_inst
    key = (layout.cell(array.cell_index).name, str(array.cplx_trans))
    if array.is_regular_array():
        key += (str(array.a), str(array.b), array.na, array.nb)
    return key


def placements(layout, cell):
    return Counter(placement(layout, inst) for inst in cell.each_inst())


def own_region(layout, cell, key):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    return db.Region(cell.shapes(index))


def own_texts(layout, cell, key):
    index = layout.find_layer(*key)
    if index is None:
        return Counter()
    texts = cell.shapes(index).each(db.Shapes.STexts)
    return Counter((shape.text_string, shape.text_pos.x, shape.text_pos.y) for shape in texts)


def changed_cells(before, after, keys):
    changed = set()
    tops = {cell.cell_index() for cell in before.top_cells()}
    for index in before.each_cell_bottom_up():
        if index in tops:
            continue
        cell = before.cell(index)
        other = after.cell(cell.name)
        if other is None or placements(before, cell) != placements(after, other):
            changed.add(cell.name)
            continue
        if any(before.cell(child).name in changed for child in cell.each_child_cell()):
            changed.add(cell.name)
            continue
        for key in keys:
            shapes = own_region(before, cell, key) ^ own_region(after, other, key)
            if not shapes.is_empty() or own_texts(before, cell, key) != own_texts(after, other, key):
                changed.add(cell.name)
                break
    return changed


# ---------------------------------------------------------------------------
# Flattened top cell inside a window
# ---------------------------------------------------------------------------
def flat_region(layout, top, key, window):
    index = layout.find_layer(*key)
    if index is None or window.is_empty():
        return db.Region()
    return db.Region(db.RecursiveShapeIterator(layout, top, index, window, False)) & window


def flat_texts(layout, top, key, window):
    index = layout.find_layer(*key)
    if index is None or window.is_empty():
        return Counter()
    texts = db.Texts(db.RecursiveShapeIterator(layout, top, index, window, False)).interacting(window)
    return Counter((text.string, text.x, text.y) for text in texts.each())


def layer_label(key):
    return f"{key[0]}/{key[1]} {NAMES.get(key, 'unnamed')}"


def text_boxes(counts):
    return db.Region([db.Box(x - 1, y - 1, x + 1, y + 1) for (_, x, y) in counts])


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
start = time.time()
layouts = []
for role in ("before", "after"):
    path = globals().get(role)
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {role} file {path}: {error}")
        finish()
    layouts.append(layout)
    say(f"{role:7s} {path}")
before, after = layouts

if len(before.top_cells()) != 1 or len(after.top_cells()) != 1:
    fail("each file must hold exactly one top cell")
    finish()
top_before = before.top_cell()
top_after = after.top_cell()
if top_before.name != top_after.name:
    fail(f"top cell {top_before.name} before, {top_after.name} after")
if before.dbu != after.dbu:
    fail(f"database unit {before.dbu} before, {after.dbu} after")
    finish()

keys = set()
for layout in layouts:
    keys |= {(info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes())}
keys = sorted(keys)

# ---------------------------------------------------------------------------
# Changed cells and top cell instances
# ---------------------------------------------------------------------------
changed = changed_cells(before, after, keys)
say(f"cells changed or only in before: {len(changed)} {' '.join(sorted(changed)[:20])}".rstrip())

counts_before = placements(before, top_before)
counts_after = placements(after, top_after)
moved = {key for key in counts_before.keys() | counts_after.keys()
         if counts_before[key] != counts_after[key] or key[0] in changed}

window = db.Region()
for layout, top in ((before, top_before), (after, top_after)):
    boxes = [inst.bbox() for inst in top.each_inst() if placement(layout, inst) in moved]
    window += db.Region(boxes)
    say(f"top instances changed in {'before' if layout is before else 'after'}: {len(boxes)}")
window.merge()

# ---------------------------------------------------------------------------
# Layer comparison
# ---------------------------------------------------------------------------
say("")
say(f"{'layer':8s} {'name':18s} {'class':6s} {'result':7s} {'xor um2':>12s} {'polygons':>9s} {'texts':>6s}")
square = before.dbu * before.dbu
differing = []
for key in keys:
    top_shapes = own_region(before, top_before, key) ^ own_region(after, top_after, key)
    top_texts = own_texts(before, top_before, key)
    top_texts.subtract(own_texts(after, top_after, key))
    layer_window = window + top_shapes + text_boxes(text for text, count in top_texts.items() if count)
    layer_window.merge()

    xor = flat_region(before, top_before, key, layer_window) ^ flat_region(after, top_after, key, layer_window)
    texts = flat_texts(before, top_before, key, layer_window)
    texts.subtract(flat_texts(after, top_after, key, layer_window))
    text_count = sum(abs(count) for count in texts.values())

    metal = key[0] in METAL_LAYERS
    differs = not xor.is_empty() or text_count > 0
    if differs:
        differing.append(key)
    name = NAMES.get(key, "unnamed")
    say(f"{key[0]:>3d}/{key[1]:<4d} {name:18s} {'metal' if metal else 'base':6s} "
        f"{'DIFFERS' if differs else 'same':7s} {xor.area() * square:12.3f} {xor.count():9d} {text_count:6d}")

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
say("")
local = [key for key in differing if key[0] == LOCAL_LAYER]
say(f"li1 and mcon: {'changed (' + ', '.join(map(layer_label, local)) + ')' if local else 'unchanged'}")
say(f"layers changed: {', '.join(map(layer_label, differing)) if differing else 'none'}")
base = [key for key in differing if key[0] not in METAL_LAYERS]
if base:
    fail(f"base layers differ: {', '.join(map(layer_label, base))}")
say(f"run time {time.time() - start:.0f} s")
finish()
