# ------------------------------------------------------------------------------
# check_short_edges.py  Gaps at the short edges of M8 and M9, over the whole die
# ------------------------------------------------------------------------------
"""Run in KLayout:

    klayout -zz -r scripts/check_short_edges.py -rd gds=FILE -rd top=CELL [-rd out=REPORT]

The kit's deck sets the spacing of two M8 or M9 edges by their lengths:

    S.2  one edge under 80 nm, the other 80 nm or longer   43 nm
    S.3  both edges under 80 nm                             46 nm
    S.4  one edge from 60 nm to under 80 nm                 60 nm
    S.5  one edge from 80 nm to under 120 nm                80 nm

It measures along the edges' common projection, so a gap from a short edge's
corner to a shape beside it is not seen. This check reads the merged layer of
the whole die, takes every pair of facing edges within 80 nm, corner to corner
included, of which one is shorter than 120 nm, and holds the true distance of
the two edges to the largest spacing that their lengths call for. Edges of
120 nm and more on both sides (S.1 and S.6 to S.8) are left to the deck.

Prints one FAIL line for each gap under its rule, with the middle of the gap,
and a closing PASS or FAIL line. Exit 0 only when both layers were read,
hold shapes, and no gap is under its rule."""

import math
import os
import sys

import klayout.db as db

# GDS layer and datatype of each layer in the platform's layer map
LAYERS = {"M8": (80, 0), "M9": (90, 0)}
SHORT_NM = 120.0
REACH_NM = 80.0


class Failure(Exception):
    pass


def spacing(first_nm, second_nm):
    """(rule, spacing in nm) that two edges of these lengths call for"""
    rules = []
    if first_nm < 80 and second_nm < 80:
        rules.append(("S.3", 46.0))
    elif first_nm < 80 or second_nm < 80:
        rules.append(("S.2", 43.0))
    for length in (first_nm, second_nm):
        if 60 <= length < 80:
            rules.append(("S.4", 60.0))
        elif 80 <= length < SHORT_NM:
            rules.append(("S.5", 80.0))
    return max(rules, key=lambda rule: rule[1])


def nearest(point, start, end):
    """nearest point to POINT on the segment START-END (tuples of floats)"""
    dx, dy = end[0] - start[0], end[1] - start[1]
    length2 = dx * dx + dy * dy
    t = 0.0 if length2 == 0 else max(0.0, min(1.0, ((point[0] - start[0]) * dx + (point[1] - start[1]) * dy) / length2))
    return (start[0] + t * dx, start[1] + t * dy)


def gap(first, second):
    """(distance, middle) of two non-crossing segments, in the layout's units"""
    best = None
    for points, other in ((first, second), (second, first)):
        for point in points:
            near = nearest(point, *other)
            distance = math.hypot(point[0] - near[0], point[1] - near[1])
            if best is None or distance < best[0]:
                best = (distance, ((point[0] + near[0]) / 2, (point[1] + near[1]) / 2))
    return best


def ends(edge):
    return ((float(edge.p1.x), float(edge.p1.y)), (float(edge.p2.x), float(edge.p2.y)))


def measure(layout, top, name):
    """(lines, pairs measured, gaps under their rule) of one layer"""
    index = layout.find_layer(*LAYERS[name])
    if index is None:
        raise Failure(f"{name} ({LAYERS[name][0]}/{LAYERS[name][1]}) is not in the layout")
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    if region.is_empty():
        raise Failure(f"{name} holds no shapes")
    nm = layout.dbu * 1000.0
    pairs = region.space_check(int(math.ceil(REACH_NM / nm)), True, db.Region.Euclidian)
    lines, measured, under = [], 0, 0
    for pair in pairs.each():
        first_nm, second_nm = pair.first.length() * nm, pair.second.length() * nm
        if min(first_nm, second_nm) >= SHORT_NM:
            continue
        measured += 1
        rule, needed = spacing(first_nm, second_nm)
        distance, middle = gap(ends(pair.first), ends(pair.second))
        distance *= nm
        if distance < needed - 1e-6:
            under += 1
            lines.append(f"FAIL {name}.{rule} gap {distance:.1f} nm < {needed:.0f} nm: edges {first_nm:.0f} and "
                         f"{second_nm:.0f} nm at ({middle[0] * layout.dbu:.3f}, {middle[1] * layout.dbu:.3f}) um")
    return lines, measured, under


def main(options):
    try:
        path, cell = options.get("gds"), options.get("top")
        if not path or not cell:
            raise Failure("give -rd gds=FILE -rd top=CELL")
        if not os.path.isfile(path):
            raise Failure(f"no layout {path}")
        layout = db.Layout()
        layout.read(path)
        top = layout.cell(cell)
        if top is None:
            raise Failure(f"{path} has no cell {cell}")
        lines, summary, total = [], [], 0
        for name in LAYERS:
            found, measured, under = measure(layout, top, name)
            lines += found
            total += under
            summary.append(f"{name} {measured} pairs, {under} under the rule")
        verdict = "PASS" if total == 0 else "FAIL"
        lines.append(f"{verdict} short-edge gaps of {cell} in {path}: {'; '.join(summary)}")
        status = 0 if total == 0 else 1
    except Failure as failure:
        lines, status = [f"FAIL short-edge gaps: {failure}"], 1
    except Exception as error:
        lines, status = [f"FAIL short-edge gaps: {type(error).__name__}: {error}"], 1
    report = "".join(line + "\n" for line in lines)
    sys.stdout.write(report)
    sys.stdout.flush()
    out = options.get("out")
    if out:
        try:
            os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
            with open(out, "w") as stream:
                stream.write(report)
        except OSError as error:
            sys.stdout.write(f"FAIL cannot write {out}: {error.strerror}\n")
            status = 1
    return status


# Each -rd value is a string global of this script
options = {name: globals().get(name) for name in ("gds", "top", "out")}
sys.exit(main({name: value for name, value in options.items() if isinstance(value, str)}))
