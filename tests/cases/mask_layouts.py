#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# mask_layouts.py  Layouts for the failing cases of mask_diff.py
# ------------------------------------------------------------------------------
"""Usage: mask_layouts.py DIR MAP

Writes DIR/good.gds, a small hierarchical layout, and copies of it with one
fault each: added.gds with one more M3 box, cut.gds cut short, unnamed.gds
with a box on 63/0, which the kit's map lacks, and renamed.gds with another
top cell. DIR/broken.lyt is the layer map MAP cut short."""

import os
import sys

import klayout.db as db

TOP = "sandbar_fe"
M3 = (30, 0)
UNNAMED = (63, 0)
BOX_UM = 0.5


def small_layout():
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell(TOP)

    def layer(number, datatype):
        return layout.layer(number, datatype)

    def box(x1, y1, x2, y2):
        return db.DBox(x1, y1, x2, y2)

    # Two cells with a pin label each
    gate = layout.create_cell("mask_gate")
    gate.shapes(layer(100, 0)).insert(box(0, 0, 0.216, 0.27))
    gate.shapes(layer(19, 0)).insert(box(0, 0, 0.216, 0.018))
    gate.shapes(layer(19, 0)).insert(box(0.09, 0.05, 0.126, 0.22))
    gate.shapes(layer(19, 251)).insert(db.DText("A", 0.108, 0.135))

    flop = layout.create_cell("mask_flop")
    flop.shapes(layer(100, 0)).insert(box(0, 0, 0.432, 0.27))
    flop.shapes(layer(19, 0)).insert(box(0, 0, 0.432, 0.018))
    flop.shapes(layer(19, 0)).insert(box(0.2, 0.05, 0.236, 0.22))
    flop.shapes(layer(19, 251)).insert(db.DText("D", 0.218, 0.135))

    # Rows: one array and single placements, some flipped
    top.insert(db.DCellInstArray(gate.cell_index(), db.DTrans(0, 0), db.DVector(0.216, 0),
                                 db.DVector(0, 0.54), 80, 40))
    for row in range(40):
        for column in range(10):
            trans = db.DTrans(db.DTrans.M0, 17.28 + column * 0.432, row * 0.54 + 0.27)
            top.insert(db.DCellInstArray(flop.cell_index(), trans))

    # Routing, vias, pins and outline
    for track in range(600):
        y = 0.05 + track * 0.036
        top.shapes(layer(20, 0)).insert(box(0.5 + (track % 7), y, 6.0 + (track % 11), y + 0.018))
    for track in range(300):
        x = 0.05 + track * 0.044
        top.shapes(layer(30, 0)).insert(box(x, 0.5 + (track % 5), x + 0.018, 9.0 + (track % 13)))
        top.shapes(layer(25, 0)).insert(box(x, 0.5 + (track % 5), x + 0.018, 0.518 + (track % 5)))
    for track in range(400):
        top.shapes(layer(21, 0)).insert(box(0.09 + track * 0.054, 0.06, 0.108 + track * 0.054, 0.078))
    for pin in range(32):
        x = 1.0 + pin * 0.6
        top.shapes(layer(50, 251)).insert(box(x, 0, x + 0.032, 0.2))
        top.shapes(layer(50, 2)).insert(db.DText(f"link_in[{pin}]", x + 0.016, 0.1))
    top.shapes(layer(235, 0)).insert(box(0, 0, 22.0, 22.0))
    return layout


# A box on a free spot of the layer, found on a coarse grid of the top cell
def free_box(layout, number_datatype):
    top = layout.top_cell()
    shapes = db.Region(top.begin_shapes_rec(layout.layer(*number_datatype)))
    bounds = top.dbbox()
    step = 2 * BOX_UM
    y = bounds.bottom + step
    while y + BOX_UM < bounds.top:
        x = bounds.left + step
        while x + BOX_UM < bounds.right:
            candidate = db.DBox(x, y, x + BOX_UM, y + BOX_UM)
            if shapes.interacting(db.Region(candidate.to_itype(layout.dbu))).is_empty():
                return candidate
            x += step
        y += step
    sys.exit(f"mask_layouts: no free spot on {number_datatype[0]}/{number_datatype[1]}")


def main(folder, map_path):
    os.makedirs(folder, exist_ok=True)
    good = os.path.join(folder, "good.gds")
    small_layout().write(good)

    layout = db.Layout()
    layout.read(good)
    layout.top_cell().shapes(layout.layer(*M3)).insert(free_box(layout, M3))
    layout.write(os.path.join(folder, "added.gds"))

    with open(good, "rb") as stream:
        data = stream.read()
    with open(os.path.join(folder, "cut.gds"), "wb") as stream:
        stream.write(data[:len(data) // 2])

    layout = db.Layout()
    layout.read(good)
    layout.top_cell().shapes(layout.layer(*UNNAMED)).insert(free_box(layout, UNNAMED))
    layout.write(os.path.join(folder, "unnamed.gds"))

    layout = db.Layout()
    layout.read(good)
    layout.top_cell().name = TOP + "_eco"
    layout.write(os.path.join(folder, "renamed.gds"))

    with open(map_path) as stream:
        text = stream.read()
    with open(os.path.join(folder, "broken.lyt"), "w") as stream:
        stream.write(text[:len(text) // 2])


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(*sys.argv[1:])
