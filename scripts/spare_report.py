#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spare_report.py  Spare cells of the layouts, counted and compared
# ------------------------------------------------------------------------------
"""Reports the spare cells (instances named spare_*) of each DEF: count by
master, area, and the largest distance from a standard cell to the nearest
cluster. Exit 0 when every DEF holds the same spare instances with the same
masters, all fixed, at 0.8% to 1.5% of its standard cells; 1 when they do
not, or when a DEF or LEF cannot be read."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

SHARE_LOW = 0.8
SHARE_HIGH = 1.5
SPARE = re.compile(r"^spare_(\d+)_\w+$")
PHYSICAL = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lefs(paths):
    """Size in microns and class of every macro."""
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"{path}: {error}")
        for found in re.finditer(r"^MACRO (\S+)(.*?)^END \1\s*$", text, re.M | re.S):
            body = found[2]
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", body, re.M)
            if not size or not kind:
                raise Unreadable(f"{path}: macro {found[1]} has no SIZE or CLASS")
            masters[found[1]] = (float(size[1]), float(size[2]), " ".join(kind[1].split()))
    if not masters:
        raise Unreadable(f"{' '.join(paths)}: no macros")
    return masters


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def read_def(path, masters):
    """Name, master, status and box in microns of every component."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise Unreadable(f"{path}: no UNITS or COMPONENTS section")
    scale = float(units[1])

    components = {}
    for number, entry in enumerate(section[2].split(";")[:-1], start=1):
        found = COMPONENT.match(entry.strip())
        if not found:
            raise Unreadable(f"{path}: component {number} cannot be read: '{entry.strip()[:60]}'")
        name, master, rest = found.groups()
        if master not in masters:
            raise Unreadable(f"{path}: {name} is a {master}, which no LEF holds")
        place = PLACE.search(rest)
        if not place:
            raise Unreadable(f"{path}: {name} is not placed")
        width, height, kind = masters[master]
        if place[4] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = int(place[2]) / scale
        y = int(place[3]) / scale
        components[name] = {"master": master, "status": place[1], "kind": kind,
                            "box": (x, y, x + width, y + height)}
    if len(components) != int(section[1]):
        raise Unreadable(f"{path}: {len(components)} components read, the section gives {section[1]}")
    return components


# ----------------------------------------------------------------------------
# Report of one layout
# ----------------------------------------------------------------------------
def center(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def report(path, components, masters):
    faults = []
    cells = {name: c for name, c in components.items()
             if c["kind"].startswith("CORE") and c["kind"] not in PHYSICAL}
    spares = {name: c for name, c in cells.items() if SPARE.match(name)}
    print(f"{path}")
    if not spares:
        faults.append(f"{path}: no spare cells")
        return spares, faults

    # Count and area
    print(f"  {'master':<26} {'cells':>6} {'area um2':>10}")
    count = Counter(c["master"] for c in spares.values())
    total_area = 0.0
    for master in sorted(count):
        width, height, _ = masters[master]
        area = width * height * count[master]
        total_area += area
        print(f"  {master:<26} {count[master]:6d} {area:10.2f}")
    share = 100.0 * len(spares) / len(cells)
    ties = sum(n for master, n in count.items() if master.startswith("TIE"))
    print(f"  {'all spare cells':<26} {len(spares):6d} {total_area:10.2f}")
    print(f"  {len(spares) - ties} spare gates and flops, {ties} tie cells; "
          f"{share:.2f}% of {len(cells)} standard cells")
    if not SHARE_LOW <= share <= SHARE_HIGH:
        faults.append(f"{path}: spare cells are {share:.2f}% of the standard cells, "
                      f"outside {SHARE_LOW}% to {SHARE_HIGH}%")

    # Fixed places
    loose = sorted(name for name, c in spares.items() if c["status"] != "FIXED")
    if loose:
        faults.append(f"{path}: {len(loose)} spare cells are not fixed, such as {loose[0]}")

    # Largest distance from a standard cell to the centre of the nearest
    # cluster, along the routing directions
    members = defaultdict(list)
    for name, c in spares.items():
        members[SPARE.match(name)[1]].append(c["box"])
    clusters = []
    for boxes in members.values():
        clusters.append(center((min(b[0] for b in boxes), min(b[1] for b in boxes),
                                max(b[2] for b in boxes), max(b[3] for b in boxes))))
    bucket_size = 20.0
    buckets = defaultdict(list)
    for x, y in clusters:
        buckets[(int(x // bucket_size), int(y // bucket_size))].append((x, y))
    farthest = (0.0, None)
    for name, c in cells.items():
        if name in spares:
            continue
        x, y = center(c["box"])
        column, row = int(x // bucket_size), int(y // bucket_size)
        nearest = math.inf
        reach = 0
        while True:
            for dx in range(-reach, reach + 1):
                for dy in range(-reach, reach + 1):
                    if max(abs(dx), abs(dy)) != reach:
                        continue
                    for cx, cy in buckets.get((column + dx, row + dy), ()):
                        nearest = min(nearest, abs(cx - x) + abs(cy - y))
            # Every cluster nearer than the searched ring has been seen
            if nearest <= reach * bucket_size or reach > 10000:
                break
            reach += 1
        if nearest > farthest[0]:
            farthest = (nearest, name)
    print(f"  {len(clusters)} clusters; largest distance from a standard cell to its nearest cluster "
          f"{farthest[0]:.1f} um ({farthest[1]})")
    return spares, faults


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("defs", nargs="+")
    arguments = parser.parse_args()

    faults = []
    layouts = []
    try:
        masters = read_lefs(arguments.lef)
        for path in arguments.defs:
            spares, found = report(path, read_def(path, masters), masters)
            layouts.append((path, spares))
            faults += found
    except Unreadable as error:
        print(f"FAIL cannot read {error}")
        return 1

    # Same spare instances and masters in every layout
    first, reference = layouts[0]
    for path, spares in layouts[1:]:
        missing = sorted(set(reference) - set(spares))
        extra = sorted(set(spares) - set(reference))
        changed = sorted(name for name in set(reference) & set(spares)
                         if reference[name]["master"] != spares[name]["master"])
        if missing:
            faults.append(f"{path}: {len(missing)} spare cells of {first} are missing, such as {missing[0]}")
        if extra:
            faults.append(f"{path}: {len(extra)} spare cells are not in {first}, such as {extra[0]}")
        for name in changed:
            faults.append(f"{path}: {name} is {spares[name]['master']}, "
                          f"but {reference[name]['master']} in {first}")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"spare_report: {len(faults)} faults")
        return 1
    print(f"spare_report: {len(reference)} spare cells, the same in {len(layouts)} layouts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
