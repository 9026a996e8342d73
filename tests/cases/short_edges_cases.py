# ------------------------------------------------------------------------------
# short_edges_cases.py  Layout of known gaps for the short-edge check
# ------------------------------------------------------------------------------
"""Run in KLayout:

    klayout -zz -r tests/cases/short_edges_cases.py -rd out=FOLDER

Writes FOLDER/cases.gds, whose gaps under their rule short_edges_cases.txt
lists by rule and gap in nm, and FOLDER/no_m9.gds, which has no M9. Each case
is an 80 nm strap end, as the grid draws them, beside a 188 x 40 nm pad, as a
stack ends on M8, or a variant of it; the case at 80 nm and the two long
edges must not be reported."""

import os
import sys

import klayout.db as db

M8, M9 = (80, 0), (90, 0)


def write(path, boxes):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("cases")
    for layer, (left, bottom, right, top_edge) in boxes:
        top.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top_edge))
    layout.write(path)


def strap(y, height=0.080, layer=M8):
    return (layer, (1.000, y, 3.000, y + height))


def pad(right, bottom, layer=M8):
    return (layer, (right - 0.188, bottom, right, bottom + 0.040))


CASES = [
    # S.5 across the common projection: 40 nm
    strap(0.000), pad(0.960, 0.030),
    # S.5 from corner to corner, out of projection: 40 and 21 nm, 45.2 nm
    strap(1.000), pad(0.960, 1.101),
    # S.5 from corner to corner: 40 and 69 nm, 79.8 nm
    strap(2.000), pad(0.960, 2.149),
    # S.5 met at exactly 80 nm
    strap(3.000), pad(0.920, 3.020),
    # S.4: a 70 nm end 50 nm from a pad
    strap(4.000, 0.070), pad(0.950, 4.015),
    # S.3: two pad ends 44 nm apart
    pad(0.960, 5.000), pad(1.192, 5.000),
    # M9.S.5: 50 nm
    strap(6.000, layer=M9), pad(0.950, 6.020, layer=M9),
    # Two long edges 45 nm apart: rules of long edges, not measured
    (M8, (1.000, 7.000, 3.000, 7.080)), (M8, (1.000, 7.125, 3.000, 7.205)),
]


def main(out):
    if not out:
        sys.stdout.write("FAIL give -rd out=FOLDER\n")
        return 1
    os.makedirs(out, exist_ok=True)
    write(os.path.join(out, "cases.gds"), CASES)
    write(os.path.join(out, "no_m9.gds"), [box for box in CASES if box[0] == M8])
    return 0


sys.exit(main(globals().get("out")))
