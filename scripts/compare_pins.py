#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_pins.py  Pins of the base and reduced outlines compared
# ------------------------------------------------------------------------------
"""Exit 0 when the south, east and west pins are identical and the north pins
keep their order and distance to the north edge; 1 when they differ; 2 when
the comparison cannot run."""

import re
import sys

EDGES = ("south", "east", "west", "north")


class Unreadable(Exception):
    pass


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or PINS section")

    pins = {}
    for entry in section[2].split(";")[:-1]:
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name or "+ SPECIAL" in entry:
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not shape or not place:
            raise Unreadable(f"{path}: pin {name[1]} has no shape or place")
        pins[name[1]] = {
            "layer": shape[1],
            "box": tuple(int(value) for value in shape.groups()[1:]),
            "x": int(place[1]),
            "y": int(place[2]),
            "orient": place[3],
        }

    if len(pins) == 0:
        raise Unreadable(f"{path}: no signal pins")
    width = int(die[3]) - int(die[1])
    height = int(die[4]) - int(die[2])
    return {"units": int(units[1]), "width": width, "height": height, "pins": pins}


def edge_of(pin, width, height):
    distances = {
        "south": pin["y"],
        "north": height - pin["y"],
        "west": pin["x"],
        "east": width - pin["x"],
    }
    return min(distances, key=distances.get)


def compare(base, reduced):
    faults = []
    if base["width"] != reduced["width"]:
        faults.append(f"die width differs: {base['width']} and {reduced['width']}")
    if set(base["pins"]) != set(reduced["pins"]):
        only = sorted(set(base["pins"]) ^ set(reduced["pins"]))
        faults.append(f"pin sets differ: {' '.join(only[:8])}")

    drop = base["height"] - reduced["height"]
    counts = dict.fromkeys(EDGES, 0)
    north = []
    for name in sorted(set(base["pins"]) & set(reduced["pins"])):
        old = base["pins"][name]
        new = reduced["pins"][name]
        edge = edge_of(old, base["width"], base["height"])
        counts[edge] += 1
        if edge_of(new, reduced["width"], reduced["height"]) != edge:
            faults.append(f"{name} leaves the {edge} edge")
            continue
        if (old["layer"], old["box"], old["orient"]) != (new["layer"], new["box"], new["orient"]):
            faults.append(f"{name} changes layer, shape or orientation")
        if edge == "north":
            north.append((old["x"], new["x"], name))
            if new["y"] != old["y"] - drop:
                faults.append(f"{name} does not move with the north edge ({old['y']} to {new['y']}, edge moved {drop})")
        elif (old["x"], old["y"]) != (new["x"], new["y"]):
            faults.append(f"{name} on the {edge} edge moves from ({old['x']}, {old['y']}) to ({new['x']}, {new['y']})")

    base_order = [name for _, _, name in sorted(north)]
    reduced_order = [name for _, _, name in sorted(north, key=lambda item: (item[1], item[2]))]
    if base_order != reduced_order:
        faults.append("north pins change their order")
    return counts, drop, faults


def main(arguments):
    if len(arguments) != 2:
        print("usage: compare_pins.py BASE.def REDUCED.def", file=sys.stderr)
        return 2
    try:
        base, reduced = (read_def(path) for path in arguments)
    except Unreadable as error:
        print(f"compare_pins: cannot run: {error}")
        return 2

    counts, drop, faults = compare(base, reduced)
    units = base["units"]
    print(f"north edge moved by {drop / units:.3f} um")
    for edge in EDGES:
        print(f"{edge:6s} pins {counts[edge]:5d}")
    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if faults:
        print(f"compare_pins: {len(faults)} differences")
        return 1
    print("compare_pins: south, east and west pins identical; north pins keep order and edge distance")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
