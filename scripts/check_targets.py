#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_targets.py  SLVT share and utilization of a placed design
# ----------------------------------------------------------------------------
import os
import sys
from collections import Counter

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
SLVT_LIMIT  = 0.32
UTILIZATION = {"base": 0.42, "reduced": 0.48}
VT_SUFFIX   = {"_ASAP7_75t_R": "RVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT"}

# Taps, fill and decap are placed to suit the rows, not the logic
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")


class CannotRun(Exception):
    pass


def read_lef(paths):
    """Class and size of every master and site."""
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    name = words[1]
                    masters[name] = {"class": "", "size": None}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words == ["END", name]:
                    name = None
    return masters


def read_def(path):
    """Units, row boxes and the master of every component."""
    units = None
    rows = []
    components = []
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "ROW":
                    rows.append(words)
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                section = None
                continue
            statement.extend(words)
            if statement[-1] == ";":
                if statement[0] != "-" or len(statement) < 3:
                    raise CannotRun(f"{path}: cannot read component '{' '.join(statement)}'")
                components.append((statement[1], statement[2]))
                statement = []
    if units is None or not rows or not components:
        raise CannotRun(f"{path}: no UNITS, ROW or COMPONENTS")
    if section is not None:
        raise CannotRun(f"{path}: COMPONENTS has no END")
    return units, rows, components


def core_box(rows, masters, units):
    """Bounding box of the rows, which is the core, in um."""
    boxes = []
    for words in rows:
        site = masters.get(words[2])
        if site is None or site["size"] is None:
            raise CannotRun(f"no LEF size for site {words[2]}")
        x, y = float(words[3]) / units, float(words[4]) / units
        count_x, count_y = int(words[7]), int(words[9])
        step_x, step_y = float(words[11]) / units, float(words[12]) / units
        width = step_x * (count_x - 1) + site["size"][0] if count_x > 1 else site["size"][0]
        height = step_y * (count_y - 1) + site["size"][1] if count_y > 1 else site["size"][1]
        boxes.append((x, y, x + width, y + height))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
# Exit 0 when the SLVT share is within its limit, 1 when it is not, 2 when the
# check cannot run. Utilization is reported against the outline's target.
# OUTLINE and the LEF lists come from the environment, as for the flow stages.
def main():
    if len(sys.argv) != 2:
        print("usage: check_targets.py DEF")
        return 2
    try:
        outline = os.environ.get("OUTLINE", "")
        if outline not in UTILIZATION:
            raise CannotRun(f"OUTLINE is '{outline}', not base or reduced")
        lefs = [os.environ["TECH_LEF"]] + os.environ["SC_LEFS"].split() + \
            os.environ["MACRO_LEFS"].split()
        masters = read_lef(lefs)
        units, rows, components = read_def(sys.argv[1])
        core = core_box(rows, masters, units)

        vt_counts = Counter()
        cell_area = macro_area = 0.0
        cells = 0
        for name, master_name in components:
            master = masters.get(master_name)
            if master is None or master["size"] is None:
                raise CannotRun(f"{name}: no LEF size for master {master_name}")
            area = master["size"][0] * master["size"][1]
            if master["class"].startswith("BLOCK"):
                macro_area += area
                continue
            if master["class"].startswith(PHYSICAL_CLASSES):
                continue
            flavor = next((vt for suffix, vt in VT_SUFFIX.items() if master_name.endswith(suffix)),
                          None)
            if flavor is None:
                raise CannotRun(f"{name}: master {master_name} is of no known threshold voltage")
            vt_counts[flavor] += 1
            cell_area += area
            cells += 1
    except (CannotRun, KeyError, OSError, ValueError, IndexError) as error:
        print(f"FAIL  check cannot run: {type(error).__name__}: {error}")
        return 2
    if cells == 0:
        print("FAIL  check cannot run: no standard cells")
        return 2

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = cell_area / (core_area - macro_area)
    target = UTILIZATION[outline]
    slvt = vt_counts["SLVT"] / cells
    slvt_ok = slvt <= SLVT_LIMIT

    print(f"{sys.argv[1]}, {outline} outline")
    print(f"      standard cells {cells}: "
          + ", ".join(f"{vt} {vt_counts[vt]} ({vt_counts[vt] / cells:.1%})"
                      for vt in ("RVT", "LVT", "SLVT")))
    print(("pass  " if slvt_ok else "FAIL  ")
          + f"SLVT share {slvt:.1%} of standard cells is at most {SLVT_LIMIT:.0%}")
    relation = "above" if utilization > target + 0.0005 else \
        "below" if utilization < target - 0.0005 else "at"
    print(f"note  utilization {utilization:.1%} ({cell_area:.0f} um2 of cells over "
          f"{core_area:.0f} um2 of core less {macro_area:.0f} um2 of macros) is {relation} "
          f"the {outline} target of {target:.0%}")
    return 0 if slvt_ok else 1


if __name__ == "__main__":
    sys.exit(main())
