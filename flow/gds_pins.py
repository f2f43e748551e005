# ---------------------------------------------------------------------------
# gds_pins.py : block pin shapes copied onto drawn metal
# ---------------------------------------------------------------------------
# The stream writes the block's own pins on the pin datatype (16) alone. The
# DRC and LVS decks read metal from the drawing datatype (20), so a copy of
# each top-level pin shape goes there too, or wires would stop short of it.

import pya

metal_layers = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
pin_datatype = 16
drawing_datatype = 20

layout = pya.Layout()
layout.read(in_gds)
top = layout.top_cell()

copied = 0
for name, number in metal_layers.items():
    pin_layer = layout.find_layer(number, pin_datatype)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(number, drawing_datatype)
    for shape in top.shapes(pin_layer).each():
        top.shapes(drawing_layer).insert(shape)
        copied += 1

# No write time in the headers, so that a rebuild gives the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_gds, options)
print(f"Copied {copied} pin shapes of {top.name} to datatype {drawing_datatype}.")
