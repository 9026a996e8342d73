#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py  Placed design against floorplan and scan targets
# ----------------------------------------------------------------------------
import csv
import os
import re
import subprocess
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Repair buffers may add REPAIR_SHARE to the utilization of the outline.
UTILIZATION      = {"base": 0.42, "reduced": 0.48}
REPAIR_SHARE     = 0.05
ASPECT           = 2.3
ASPECT_TOLERANCE = 0.05
CHAINS           = 16
CHANNEL_WIDTH    = 2.0
STACK_GAP        = 0.48
MACRO_COUNTS     = {"fakeram_256x128": 12, "fakeram7_256x32": 3, "fakeram_256x64": 2}
SIGNAL_LAYERS    = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS    = {"M1", "M2", "M8", "M9"}
SUPPLY_PIN_LAYER = "M9"
SUPPLY_NETS      = {"VDD", "VSS"}

EDGES = [
    ("south", r"(rx|tx)_(data|start|valid)\[\d+\]"),
    ("north", r"s_axi_\w+(\[\d+\])?|clk|axi_clk|rst_n|axi_rst_n|scan_en|test_mode"
              r"|scan_in\[\d+\]|scan_out\[\d+\]"),
    ("west", r"cell_sync_in"),
    ("east", r"cell_sync_out"),
]


class CannotRun(Exception):
    pass


failures = []


def check(ok, message):
    print(("pass  " if ok else "FAIL  ") + message)
    if not ok:
        failures.append(message)


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lef(paths):
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    master = {"class": "", "size": (0.0, 0.0), "pins": {}, "pin_x": []}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin:
                    master["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    master["pins"][pin]["use"] = words[1]
                elif words[0] == "RECT" and pin and master["pins"][pin]["use"] == "SIGNAL":
                    master["pin_x"].append((float(words[1]) + float(words[3])) / 2)
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif words[1] in masters:
                        master = None
    return masters


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def def_statements(path):
    """Yields (section, words) for each statement ending in ';'."""
    sections = ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "VIAS", "REGIONS",
                "GROUPS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS")
    section = None
    words = []
    with open(path) as text:
        for line in text:
            line = re.sub(r"(^|\s)#.*", "", line)
            if not words and line.split()[:2] == ["END", section]:
                section = None
                continue
            for word in line.split():
                words.append(word)
                if word != ";":
                    continue
                if section is None and words[0] in sections:
                    section = words[0]
                else:
                    yield section, words
                words = []
    if section is not None:
        raise CannotRun(f"{path}: section {section} has no END")


def read_def(path):
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {},
              "blockages": [], "special": [], "nets": {}}
    for section, words in def_statements(path):
        if section is None:
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
                xs, ys = numbers[0::2], numbers[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                design["rows"].append(words)
        elif section == "COMPONENTS" and words[0] == "-":
            component = {"master": words[2], "status": None, "at": None, "orient": None}
            for status in ("PLACED", "FIXED", "COVER"):
                if status in words:
                    index = words.index(status)
                    component["status"] = status
                    component["at"] = (float(words[index + 2]), float(words[index + 3]))
                    component["orient"] = words[index + 5]
            design["components"][words[1]] = component
        elif section == "PINS" and words[0] == "-":
            pin = {"net": None, "layers": set(), "at": None}
            for index, word in enumerate(words):
                if word == "NET":
                    pin["net"] = words[index + 1]
                elif word == "LAYER":
                    pin["layers"].add(words[index + 1])
                elif word in ("PLACED", "FIXED", "COVER") and pin["at"] is None:
                    pin["at"] = (float(words[index + 2]), float(words[index + 3]))
            design["pins"][words[1]] = pin
        elif section == "BLOCKAGES" and words[0] == "-" and words[1] == "PLACEMENT":
            if "SOFT" in words or "PARTIAL" in words:
                continue
            numbers = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
            design["blockages"].append(tuple(numbers[:4]))
        elif section == "SPECIALNETS" and words[0] == "-":
            design["special"].append(words)
        elif section == "NETS" and words[0] == "-":
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words))
            layers = {words[i + 1] for i, w in enumerate(words)
                      if w in ("ROUTED", "NEW", "FIXED", "COVER") and i + 1 < len(words)}
            design["nets"][words[1]] = {"connections": connections, "layers": layers}
    for key in ("units", "die"):
        if design[key] is None:
            raise CannotRun(f"{path}: no {key.upper()}")
    return design


def outline_boxes(outline):
    script = ("source flow/outline.tcl\n"
              "puts \"$die_box\"\nputs \"$core_box\"\n"
              "puts \"$cell_area $macro_area $utilization $aspect\"\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                            env=dict(os.environ, OUTLINE=outline))
    if result.returncode != 0:
        raise CannotRun("flow/outline.tcl: " + result.stderr.strip())
    lines = result.stdout.split("\n")
    die = tuple(float(v) for v in lines[0].split())
    core = tuple(float(v) for v in lines[1].split())
    cell_area, macro_area, utilization, aspect = (float(v) for v in lines[2].split())
    return die, core, cell_area, macro_area, utilization, aspect


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def footprint(component, master, units):
    x, y = component["at"]
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def overlaps(a, b, margin=1e-3):
    return a[0] < b[2] - margin and b[0] < a[2] - margin and \
        a[1] < b[3] - margin and b[1] < a[3] - margin


def covers(outer, inner, margin=1e-3):
    return outer[0] <= inner[0] + margin and outer[1] <= inner[1] + margin and \
        outer[2] >= inner[2] - margin and outer[3] >= inner[3] - margin


def pin_side(master, orient):
    """Edge on which a macro's signal pins lie once placed: west or east."""
    width = master["size"][0]
    xs = master["pin_x"]
    if not xs:
        return None
    west = max(xs) < 0.5 * width
    east = min(xs) > 0.5 * width
    if not (west or east):
        return None
    if orient in ("FN", "S"):
        west = not west
    return "west" if west else "east"


def index_of(names):
    """Index of each name: the first number that tells them all apart, else the
    words low and high."""
    for pattern, order in ((r"\d+", None), (r"[A-Za-z]+", ["low", "high"])):
        parts = [re.findall(pattern, name) for name in names]
        for position in range(12):
            values = [p[position] if len(p) > position else None for p in parts]
            if None in values or len(set(values)) != len(names):
                continue
            if order:
                if not set(values) <= set(order):
                    return None
                return {name: order.index(v) for name, v in zip(names, values)}
            return {name: int(v) for name, v in zip(names, values)}
    return None


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_outline(design, outline, boxes):
    die, core, cell_area, macro_area, utilization, aspect = boxes
    units = design["units"]
    die_def = tuple(v / units for v in design["die"])
    check(all(abs(a - b) < 1e-3 for a, b in zip(die_def, die)),
          f"die {die_def} is the {outline} outline {die}")
    width, height = core[2] - core[0], core[3] - core[1]
    if outline == "base":
        check(abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
              f"core aspect {width / height:.3f} is {ASPECT} within {ASPECT_TOLERANCE}")
        sized = macro_area + cell_area / UTILIZATION["base"]
        check(abs(width * height - sized) / sized < 0.01,
              f"core {width * height:.0f} um2 is macros plus cells at "
              f"{UTILIZATION['base']:.0%} ({sized:.0f} um2)")


def check_utilization(design, masters, outline, core):
    cell_area = macro_area = 0.0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        elif master["class"] not in ("CORE WELLTAP", "CORE SPACER") and \
                not master["class"].startswith("ENDCAP"):
            cell_area += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    share = cell_area / (core_area - macro_area)
    limit = UTILIZATION[outline] + REPAIR_SHARE
    check(share <= limit,
          f"utilization {share:.1%} ({cell_area:.0f} um2 of cells) is at most {limit:.0%} "
          f"({UTILIZATION[outline]:.0%} target plus {REPAIR_SHARE:.0%} for repair)")


def check_macros(design, masters, core):
    units = design["units"]
    macros = defaultdict(dict)
    boxes = {}
    for name, component in design["components"].items():
        master = component["master"]
        if master in MACRO_COUNTS:
            macros[master][name] = component
            boxes[name] = footprint(component, masters[master], units)

    counts_ok = True
    for master, count in MACRO_COUNTS.items():
        found = len(macros[master])
        check(found == count, f"{count} {master} macros (found {found})")
        counts_ok &= found == count
    if not counts_ok:
        return None

    loose = [n for n in boxes if design["components"][n]["status"] != "FIXED"]
    check(not loose, f"every macro is fixed ({len(loose)} not: {loose[:3]})")
    outside = [n for n, box in boxes.items() if not covers(core, box)]
    check(not outside, f"every macro lies inside the core ({len(outside)} not: {outside[:3]})")
    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
               if overlaps(boxes[a], boxes[b])]
    check(not clashes, f"no macros overlap ({len(clashes)} pairs: {clashes[:2]})")

    order = {}
    for master in MACRO_COUNTS:
        indexes = index_of(list(macros[master]))
        if indexes is None or sorted(indexes.values()) != list(range(MACRO_COUNTS[master])):
            check(False, f"the {master} macros have the indexes 0 to {MACRO_COUNTS[master] - 1}")
            return None
        order[master] = {index: name for name, index in indexes.items()}
    buffers = order["fakeram_256x128"]
    descriptors = order["fakeram7_256x32"]
    routes = order["fakeram_256x64"]

    # Link order and the north edge
    xs = [boxes[buffers[k]][0] for k in range(12)]
    check(xs == sorted(xs), "cell buffers stand in link order from west to east")
    low = [n for n in list(buffers.values()) + list(descriptors.values())
           if abs(boxes[n][3] - core[3]) > 1e-3]
    check(not low, f"cell buffers and descriptors are flush with the north core edge "
          f"({len(low)} not: {low[:3]})")
    upper, lower = sorted(routes.values(), key=lambda n: -boxes[n][3])
    check(abs(boxes[upper][3] - core[3]) < 1e-3
          and abs(boxes[upper][1] - boxes[lower][3] - STACK_GAP) < 1e-3
          and abs(boxes[lower][0] - boxes[upper][0]) < 1e-3,
          f"route tables are stacked at the north core edge, {STACK_GAP} um apart")

    # Descriptor and route table slots
    def between(name, west, east):
        return boxes[buffers[west]][2] <= boxes[name][0] + 1e-3 and \
            boxes[name][2] <= boxes[buffers[east]][0] + 1e-3
    check(between(descriptors[0], 1, 2), "descriptors of links 0-3 stand between buffers 1 and 2")
    check(between(descriptors[1], 5, 6), "descriptors of links 4-7 stand between buffers 5 and 6")
    check(between(descriptors[2], 9, 10), "descriptors of links 8-11 stand between buffers 9 and 10")
    check(between(upper, 5, 6) and between(lower, 5, 6),
          "route tables stand between buffers 5 and 6")

    # Pairs face to face
    for k in range(0, 12, 2):
        west, east = buffers[k], buffers[k + 1]
        west_side = pin_side(masters["fakeram_256x128"], design["components"][west]["orient"])
        east_side = pin_side(masters["fakeram_256x128"], design["components"][east]["orient"])
        check(west_side == "east" and east_side == "west",
              f"buffers {k} and {k + 1} face each other "
              f"(pins {west_side} and {east_side}, orient "
              f"{design['components'][west]['orient']} {design['components'][east]['orient']})")
    return boxes


def check_channels(design, masters, boxes):
    units = design["units"]
    blockages = [tuple(v / units for v in box) for box in design["blockages"]]

    closed = []
    for name, box in boxes.items():
        component = design["components"][name]
        side = pin_side(masters[component["master"]], component["orient"])
        if side == "west":
            strip = (box[0] - CHANNEL_WIDTH, box[1], box[0], box[3])
        else:
            strip = (box[2], box[1], box[2] + CHANNEL_WIDTH, box[3])
        if not any(covers(blockage, strip) for blockage in blockages):
            closed.append(f"{name} ({side})")
    check(not closed, f"every macro's pin edge faces a channel of {CHANNEL_WIDTH} um or more "
          f"({len(closed)} not: {closed[:3]})")

    channels = [b for b in blockages if any(
        abs(b[0] - m[2]) < 1e-3 or abs(b[2] - m[0]) < 1e-3 for m in boxes.values())]
    inside = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or component["at"] is None:
            continue
        box = footprint(component, master, units)
        if any(overlaps(box, channel) for channel in channels):
            inside.append(name)
    check(not inside, f"no cell in a pin channel ({len(inside)}: {inside[:3]})")

    rows = []
    for words in design["rows"]:
        x, y, count, step = float(words[3]) / units, float(words[4]) / units, int(words[7]), \
            float(words[11]) / units
        rows.append((x, y, x + count * step, y + masters[words[2]]["size"][1]))
    crossing = [row for row in rows if any(overlaps(row, channel) for channel in channels)]
    check(not crossing, f"no row under a pin channel ({len(crossing)})")


def check_pins(design, buffers_box, die):
    units = design["units"]
    pins = design["pins"]
    signal = {name: pin for name, pin in pins.items() if pin["net"] not in SUPPLY_NETS}

    unplaced = [name for name, pin in signal.items() if pin["at"] is None]
    check(not unplaced, f"every port has a placed pin ({len(unplaced)} without: {unplaced[:3]})")

    wrong_side = []
    unknown = []
    for name, pin in signal.items():
        if pin["at"] is None:
            continue
        x, y = (v / units for v in pin["at"])
        sides = {"south": abs(y - die[1]) < 1.0, "north": abs(y - die[3]) < 1.0,
                 "west": abs(x - die[0]) < 1.0, "east": abs(x - die[2]) < 1.0}
        expected = [edge for edge, pattern in EDGES if re.fullmatch(pattern, name)]
        if not expected:
            unknown.append(name)
        elif not sides[expected[0]]:
            wrong_side.append(f"{name} not {expected[0]}")
    check(not unknown, f"every port has an edge in the targets ({unknown[:3]})")
    check(not wrong_side, f"pins on their edges ({len(wrong_side)} off: {wrong_side[:3]})")

    layers = set().union(*(pin["layers"] for pin in signal.values()))
    check(layers <= set(SIGNAL_LAYERS), f"signal pins on {sorted(layers)}, within M1 to M7")
    supply_layers = set().union(*(pin["layers"] for pin in pins.values()
                                  if pin["net"] in SUPPLY_NETS))
    check(supply_layers == {SUPPLY_PIN_LAYER}, f"supply pins on {sorted(supply_layers)}, only M9")

    with open("flow/pin_order.csv") as table:
        rows = list(csv.DictReader(table))
    order = sorted(rows, key=lambda r: (int(r["link"]), int(r["slot"])))
    xs = [signal[r["pin"]]["at"][0] / units if r["pin"] in signal and signal[r["pin"]]["at"]
          else None for r in order]
    check(None not in xs and all(a < b for a, b in zip(xs, xs[1:])),
          "south pins follow the pin-order table from west to east")
    if buffers_box:
        outside = [r["pin"] for r, x in zip(order, xs)
                   if x is None or not buffers_box[int(r["link"])][0] <= x
                   <= buffers_box[int(r["link"])][2]]
        check(not outside, f"each link's pins lie under its own cell buffer "
              f"({len(outside)} do not: {outside[:3]})")


def check_supply(design):
    """Straps and rails on their layers; via stacks, with their fill pads, anywhere."""
    units = design["units"]
    wrong = set()
    for words in design["special"]:
        if words[1] not in SUPPLY_NETS:
            continue
        starts = [i for i, w in enumerate(words) if w in ("ROUTED", "NEW", "FIXED", "COVER")]
        for first, last in zip(starts, starts[1:] + [len(words)]):
            segment = words[first:last]
            layer = segment[1]
            if "POLYGON" in segment or "RECT" in segment:
                wrong |= {layer} - SUPPLY_LAYERS
                continue
            points = re.findall(r"\(\s*(\S+)\s+(\S+)", " ".join(segment))
            if len(points) < 2 or layer in SUPPLY_LAYERS:
                continue
            (x1, y1), (x2, y2) = points[0], points[1]
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            length = abs(float(x2) - float(x1)) + abs(float(y2) - float(y1))
            if "DRCFILL" not in segment or length / units > 1.0:
                wrong.add(layer)
    check(not wrong, f"supply straps and rails only on M1, M2, M8 and M9 (also on {sorted(wrong)})")


def check_routing_settings(design):
    settings = []
    for name in sorted(os.listdir("flow")):
        if name.endswith(".tcl"):
            with open(os.path.join("flow", name)) as script:
                for line in script:
                    line = line.split("#", 1)[0]
                    for low, high in re.findall(r"set_routing_layers.*-signal\s+(\w+)-(\w+)", line):
                        settings.append((name, low, high))
    check(bool(settings), "the flow sets its signal routing layers")
    for name, low, high in settings:
        check(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS,
              f"{name} routes signals on {low} to {high}, within M1 to M7")
    routed = set()
    for net, data in design["nets"].items():
        routed |= data["layers"]
    check(routed <= set(SIGNAL_LAYERS), f"signal wires only on M1 to M7 ({sorted(routed)})")


def check_scan(design, masters):
    drivers = {}
    port_of = {}
    for net, data in design["nets"].items():
        for instance, pin in data["connections"]:
            if instance == "PIN":
                port_of[net] = pin
                continue
            component = design["components"].get(instance)
            if component is None:
                continue
            direction = masters[component["master"]]["pins"].get(pin, {}).get("direction")
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
    net_of = {}
    for net, data in design["nets"].items():
        for instance, pin in data["connections"]:
            net_of[(instance, pin)] = net

    def inputs(instance):
        master = masters[design["components"][instance]["master"]]
        return [p for p, d in master["pins"].items()
                if d["direction"] == "INPUT" and d["use"] == "SIGNAL"]

    def is_scan_flop(instance):
        return "SI" in masters[design["components"][instance]["master"]]["pins"]

    def clock_root(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            if net in port_of:
                return port_of[net]
            driver = drivers.get(net)
            if driver is None:
                return None
            master = masters[design["components"][driver[0]]["master"]]
            if "CLK" in master["pins"] and master["pins"]["CLK"]["direction"] == "INPUT":
                net = net_of.get((driver[0], "CLK"))
            elif len(inputs(driver[0])) == 1:
                net = net_of.get((driver[0], inputs(driver[0])[0]))
            else:
                return None
        return None

    chains = {}
    on_chain = set()
    for index in range(CHAINS):
        port = f"scan_out[{index}]"
        net = next((n for n, p in port_of.items() if p == port), None)
        flops = []
        start = None
        for _ in range(100000):
            if net is None:
                break
            if port_of.get(net, "").startswith("scan_in["):
                start = port_of[net]
                break
            driver = drivers.get(net)
            if driver is None:
                break
            instance = driver[0]
            if is_scan_flop(instance):
                flops.append(instance)
                net = net_of.get((instance, "SI"))
            elif len(inputs(instance)) == 1:
                net = net_of.get((instance, inputs(instance)[0]))
            else:
                break
        if start and flops:
            chains[port] = (start, flops)
            on_chain.update(flops)

    starts = {start for start, _ in chains.values()}
    check(len(chains) == CHAINS and len(starts) == CHAINS,
          f"{CHAINS} scan chains from scan_in to scan_out (found {len(chains)}, "
          f"{len(starts)} distinct inputs)")
    mixed = []
    for port, (start, flops) in sorted(chains.items(), key=lambda c: int(c[0][9:-1])):
        roots = {clock_root(flop) for flop in flops}
        print(f"      chain {start} to {port}: {len(flops)} flops on {sorted(map(str, roots))}")
        if len(roots) != 1 or None in roots:
            mixed.append(port)
    check(not mixed, f"each chain is on one clock ({len(mixed)} not: {mixed[:3]})")

    flops = [name for name, c in design["components"].items()
             if any(p in masters[c["master"]]["pins"] for p in ("QN", "Q"))
             and "CLK" in masters[c["master"]]["pins"]
             and not masters[c["master"]]["class"].startswith("BLOCK")]
    # Spare flops stay off the chains, so that a metal change that takes one
    # leaves the chain order as it is
    spares = [name for name in flops if name.startswith("spare_")]
    print(f"      {len(spares)} spare flops off the chains")
    check(not on_chain.intersection(spares), "no spare flop is on a chain")
    flops = [name for name in flops if not name.startswith("spare_")]
    missing = [name for name in flops if name not in on_chain]
    check(not missing, f"every flop is on a chain ({len(missing)} of {len(flops)} are not: "
          f"{missing[:3]})")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
# Exit 0 when every target is met, 1 when one is missed, 2 when the check
# cannot run. OUTLINE and the LEF lists come from the environment, as for the
# flow stages.
def main():
    if len(sys.argv) != 2:
        print("usage: check_floorplan.py DEF, run from the repository root")
        return 2
    try:
        outline = os.environ["OUTLINE"]
        if outline not in UTILIZATION:
            raise CannotRun(f"OUTLINE is {outline}, not base or reduced")
        lefs = [os.environ["TECH_LEF"]] + os.environ["SC_LEFS"].split() + \
            os.environ["MACRO_LEFS"].split()
        masters = read_lef(lefs)
        design = read_def(sys.argv[1])
        boxes = outline_boxes(outline)
        missing = sorted({c["master"] for c in design["components"].values()} - set(masters))
        if missing:
            raise CannotRun(f"masters without a LEF: {missing[:5]}")

        print(f"{sys.argv[1]}, {outline} outline")
        check_outline(design, outline, boxes)
        check_utilization(design, masters, outline, boxes[1])
        macro_boxes = check_macros(design, masters, boxes[1])
        buffers_box = None
        if macro_boxes:
            check_channels(design, masters, macro_boxes)
            names = [n for n, c in design["components"].items()
                     if c["master"] == "fakeram_256x128"]
            indexes = index_of(names)
            buffers_box = {indexes[n]: macro_boxes[n] for n in names}
        check_pins(design, buffers_box, boxes[0])
        check_supply(design)
        check_routing_settings(design)
        check_scan(design, masters)
    except (CannotRun, KeyError, OSError, ValueError, IndexError) as error:
        print(f"FAIL  check cannot run: {type(error).__name__}: {error}")
        return 2

    print(f"{len(failures)} failed" if failures else "all floorplan and scan targets met")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
