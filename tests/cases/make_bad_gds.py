#!/usr/bin/env python3
import os
import sys

import klayout.db as db

M7 = (70, 0)
M7_PIN = (70, 251)
M7_LABEL = (70, 2)


def new_layout():
    layout = db.Layout()
    layout.dbu = 0.00025
    return layout, layout.create_cell("xgtc_rx")


def box(x, y, width, height):
    return db.DBox(x - width / 2, y - height / 2, x + width / 2, y + height / 2)


output = sys.argv[1]
os.makedirs(output, exist_ok=True)

# M7 ON A RESERVED TRACK
# The grid is that of m7_reserved_track.def: tracks at 0.016 + 0.064k um,
# reserved where k is a multiple of 3. Pads through a subcell on a free track
# (0.080) and a reserved one (0.400), a pin shape on a reserved track (0.976),
# a wire on a free track (0.144) and a label alone on a reserved track (0.208).
layout, top = new_layout()
metal = layout.layer(*M7)
pin = layout.layer(*M7_PIN)
label = layout.layer(*M7_LABEL)
pad = layout.create_cell("stack_m6_m8")
pad.shapes(metal).insert(box(0, 0, 0.032, 0.288))
for x in (0.080, 0.400):
    top.insert(db.DCellInstArray(pad.cell_index(), db.DTrans(x, 1.0)))
top.shapes(pin).insert(box(0.976, 1.5, 0.032, 0.2))
top.shapes(metal).insert(box(0.144, 1.0, 0.032, 1.6))
top.shapes(label).insert(db.Text("VDD", db.Trans(round(0.208 / layout.dbu), round(1.0 / layout.dbu))))
layout.write(os.path.join(output, "m7_on_reserved_track.gds"))

# WITHDRAWN MACRO
layout, top = new_layout()
macro = layout.create_cell("fakeram7_256x256")
macro.shapes(layout.layer(*M7)).insert(box(1.0, 1.0, 0.5, 0.5))
top.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(0.0, 0.0)))
layout.write(os.path.join(output, "wide_macro.gds"))
