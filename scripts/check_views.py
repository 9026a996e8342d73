#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_views.py  Liberty and LEF views held to the layout
# ------------------------------------------------------------------------------
"""Exit 0 when the views agree with the layout and every register is clocked in
shift mode, 1 when they differ or a register is not clocked, 2 when the check
cannot run (a missing file, an unparsed line, a port missing from a timing
run)."""

import argparse
import math
import re
import sys

# The Liberty model gives each input pin one lumped capacitance, port wire
# included, so in the wrapper the port's driving cell sees that load without
# the wire's resistance. That moves the slacks of the longest port wires (the
# scan inputs) by up to 4 ps, while every other port follows flat timing to
# within 1 ps. 5 ps keeps that apart from a view of the wrong corner or
# layout, which moves port slacks by tens of ps.
TOLERANCE_PS = 5.0

# Commands that the hand-off SDC may hold. Any other line stops the check
# rather than reach the wrapper unread.
SDC_COMMANDS = ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_input_delay",
                "set_output_delay", "set_case_analysis", "set_timing_derate", "set_driving_cell",
                "set_load", "current_design")

PORT_DELAY = re.compile(r"^(set_input_delay|set_output_delay) (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\]"
                        r" -(min|max) -add_delay(?: -reference_pin \[get_pins \{(.+?)\}\])?"
                        r" \[get_ports \{(\S+)\}\]$")

DEF_ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class CannotRun(Exception):
    pass


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")


# ==============================================================================
# Netlist, Liberty and SDC
# ==============================================================================

def netlist_ports(path):
    """Port declarations of the top module, in order, and their bits."""
    try:
        netlist = open(path)
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")

    declarations = []
    header = True
    with netlist:
        for number, line in enumerate(netlist, 1):
            text = line.strip()
            if header:
                if text.endswith(");"):
                    header = False
                continue
            if not text:
                continue
            match = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;", text)
            if match:
                declarations.append(match.groups())
                continue
            if re.match(r"(wire|[A-Za-z_]\w*\s+[\\A-Za-z_])", text):
                break
            raise CannotRun(f"{path}:{number}: unparsed line in the port list: {text}")
    if not declarations:
        raise CannotRun(f"{path}: no port declarations")

    bits = {}
    for direction, high, low, name in declarations:
        if high is None:
            bits[name] = direction
            continue
        step = 1 if int(low) <= int(high) else -1
        for index in range(int(low), int(high) + step, step):
            bits[f"{name}[{index}]"] = direction
    return declarations, bits


def liberty_pins(path, cell):
    """Signal pins of one cell and their directions."""
    text = read_text(path)
    start = re.search(r'^\s*cell\s*\(\s*"?' + re.escape(cell) + r'"?\s*\)', text, re.M)
    if not start:
        raise CannotRun(f"{path}: no cell {cell}")
    body = text[start.end():]
    pins = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;', body):
        pins[match[1]] = match[2]
    declared = len(re.findall(r"\bpin\s*\(", body))
    if declared != len(pins):
        raise CannotRun(f"{path}: {declared - len(pins)} pins without a direction next to their name")
    return pins


def read_sdc(path):
    """Lines of the hand-off SDC, each with its parsed port delay if it has one."""
    lines = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            lines.append((line, None))
            continue
        command = text.split()[0]
        if command not in SDC_COMMANDS:
            raise CannotRun(f"{path}:{number}: unparsed line: {text[:120]}")
        delay = None
        if command in ("set_input_delay", "set_output_delay"):
            match = PORT_DELAY.match(text)
            if not match:
                raise CannotRun(f"{path}:{number}: unparsed port delay: {text[:120]}")
            kind, value, clock, bound, reference, port = match.groups()
            delay = {"kind": kind, "value": float(value), "clock": clock, "bound": bound,
                     "reference": reference, "port": port}
        lines.append((line, delay))
    return lines


def sdc_clocks(lines):
    """Clock source ports, and the clocks of each port's delays."""
    sources = set()
    port_clocks = {}
    for line, delay in lines:
        match = re.match(r"\s*create_clock\s.*\[get_ports \{?([^}\]]+)\}?\]", line)
        if match:
            sources.update(match[1].split())
        if delay:
            port_clocks.setdefault(delay["port"], set()).add(delay["clock"])
    return sources, port_clocks


# ==============================================================================
# prepare: wrapper netlist and reference pins
# ==============================================================================

def prepare(arguments):
    declarations, bits = netlist_ports(arguments.netlist)

    faults = []
    for path in arguments.liberty:
        pins = liberty_pins(path, "sandbar_fe")
        for name in sorted(set(bits) | set(pins)):
            if name not in pins:
                faults.append(f"{path}: no pin {name}")
            elif name not in bits:
                faults.append(f"{path}: pin {name} is no port of the netlist")
            elif pins[name] != bits[name]:
                faults.append(f"{path}: pin {name} is an {pins[name]}, the netlist has an {bits[name]}")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if faults:
        print(f"view ports: {len(faults)} Liberty pins differ from the netlist ports: FAIL")
        return 1

    names = [name for _, _, _, name in declarations]
    with open(f"{arguments.out}/wrapper.v", "w") as wrapper:
        wrapper.write("// Generated by scripts/check_views.py prepare from the routed netlist\n")
        wrapper.write(f"module sandbar_fe_wrapper ({', '.join(names)});\n")
        for direction, high, low, name in declarations:
            width = f" [{high}:{low}]" if high is not None else ""
            wrapper.write(f"  {direction}{width} {name};\n")
        connections = ",\n    ".join(f".{name}({name})" for name in names)
        wrapper.write(f"  sandbar_fe u_block (\n    {connections});\nendmodule\n")

    references = sorted({delay["reference"] for _, delay in read_sdc(arguments.sdc)
                         if delay and delay["reference"]})
    with open(f"{arguments.out}/reference_pins.txt", "w") as listing:
        listing.write("".join(f"{name}\n" for name in references))

    print(f"view ports: {len(bits)} ports, {len(arguments.liberty)} Liberty views agree, "
          f"{len(references)} reference pins")
    return 0


# ==============================================================================
# Timing dumps
# ==============================================================================

def read_dump(path):
    """Port slacks and reference arrivals written by view_timing.tcl."""
    ports = {}
    references = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        try:
            if len(fields) == 5 and fields[0] == "port" and fields[2] in ("input", "output", "inout"):
                ports[fields[1]] = (fields[2], slack(fields[3]), slack(fields[4]))
                continue
            if len(fields) == 4 and fields[0] == "reference":
                references[fields[1]] = (float(fields[2]), float(fields[3]))
                continue
        except ValueError:
            pass
        raise CannotRun(f"{path}:{number}: unparsed line: {line[:120]}")
    if not ports:
        raise CannotRun(f"{path}: no ports")
    return ports, references


def slack(text):
    return math.inf if text == "INF" else float(text)


# ==============================================================================
# sdc: wrapper constraints
# ==============================================================================

def wrapper_sdc(arguments):
    """The hand-off SDC with every reference pin replaced by its clock
    arrival in flat timing. An input arrives with the pin's late arrival for
    setup and its early one for hold; an output is captured with the early
    arrival for setup and the late one for hold."""
    _, arrivals = read_dump(f"{arguments.check}/flat_{arguments.corner}.txt")
    lines = []
    for line, delay in read_sdc(arguments.sdc):
        if line.startswith("current_design"):
            continue
        if delay and delay["reference"]:
            if delay["reference"] not in arrivals:
                raise CannotRun(f"no arrival for reference pin {delay['reference']}")
            late, early = arrivals[delay["reference"]]
            if delay["kind"] == "set_input_delay":
                value = delay["value"] + (late if delay["bound"] == "max" else early)
            else:
                value = delay["value"] - (early if delay["bound"] == "max" else late)
            line = (f"{delay['kind']} {value:.4f} -clock [get_clocks {{{delay['clock']}}}] "
                    f"-{delay['bound']} -add_delay [get_ports {{{delay['port']}}}]")
        lines.append(line)
    with open(f"{arguments.check}/wrapper_{arguments.corner}.sdc", "w") as output:
        output.write(f"# Generated by scripts/check_views.py sdc from {arguments.sdc}\n")
        output.write("\n".join(lines) + "\n")
    return 0


# ==============================================================================
# timing: flat against wrapper
# ==============================================================================

def difference(flat, wrapper):
    if math.isinf(flat) and math.isinf(wrapper):
        return 0.0
    if math.isinf(flat) or math.isinf(wrapper):
        return math.inf
    return wrapper - flat


def compare_timing(arguments):
    _, bits = netlist_ports(arguments.netlist)
    sources, port_clocks = sdc_clocks(read_sdc(arguments.sdc))
    ports = [name for name in bits if name not in sources]

    status = 0
    worst_rows = {}
    table = open(f"{arguments.check}/timing.tsv", "w")
    table.write("corner\tport\tdirection\tclock\tflat_setup\twrapper_setup\tflat_hold\twrapper_hold\n")
    for corner in arguments.corners:
        flat, _ = read_dump(f"{arguments.check}/flat_{corner}.txt")
        wrapper, _ = read_dump(f"{arguments.check}/wrapper_{corner}.txt")
        for name in ports:
            for run, dump in (("flat", flat), ("wrapper", wrapper)):
                if name not in dump:
                    raise CannotRun(f"port {name} is missing from the {run} timing at {corner}")

        worst = {"setup": (0.0, "-"), "hold": (0.0, "-")}
        misses = {"setup": 0, "hold": 0}
        turned = 0
        unconstrained = 0
        for name in ports:
            direction = bits[name]
            clock = "/".join(sorted(port_clocks.get(name, {"none"})))
            flat_setup, flat_hold = flat[name][1:]
            wrapper_setup, wrapper_hold = wrapper[name][1:]
            table.write(f"{corner}\t{name}\t{direction}\t{clock}\t{flat_setup:.2f}\t{wrapper_setup:.2f}"
                        f"\t{flat_hold:.2f}\t{wrapper_hold:.2f}\n")
            if flat[name][0] != direction or wrapper[name][0] != direction:
                print(f"FAIL {corner} {name}: direction {flat[name][0]} flat, {wrapper[name][0]} wrapper")
                turned += 1
                continue
            if all(math.isinf(value) for value in (flat_setup, flat_hold, wrapper_setup, wrapper_hold)):
                unconstrained += 1
                continue
            for check, before, after in (("setup", flat_setup, wrapper_setup),
                                         ("hold", flat_hold, wrapper_hold)):
                change = difference(before, after)
                if abs(change) > TOLERANCE_PS:
                    misses[check] += 1
                if abs(change) > abs(worst[check][0]) or worst[check][1] == "-":
                    worst[check] = (change, name)
                key = (corner, check, direction, clock)
                if key not in worst_rows or abs(change) > abs(worst_rows[key][0]):
                    worst_rows[key] = (change, name, before, after)

        verdict = "pass" if not (misses["setup"] or misses["hold"] or turned) else "FAIL"
        if verdict == "FAIL":
            status = 1
        print(f"view timing {arguments.outline} {corner}: {len(ports)} ports besides the clocks, "
              f"{unconstrained} unconstrained in both, "
              f"setup worst {worst['setup'][0]:+.2f} ps ({worst['setup'][1]}), "
              f"hold worst {worst['hold'][0]:+.2f} ps ({worst['hold'][1]}), "
              f"{misses['setup']} setup and {misses['hold']} hold beyond {TOLERANCE_PS:g} ps: {verdict}")
    table.close()

    print()
    print(f"Worst port differences of {arguments.outline}, wrapper minus flat (ps)")
    print(f"{'corner':6s}  {'check':5s}  {'side':6s}  {'clock':7s}  {'port':18s}  {'flat':>8s}  "
          f"{'wrapper':>8s}  {'diff':>7s}")
    for key in sorted(worst_rows, key=lambda key: (arguments.corners.index(key[0]),) + key[1:]):
        corner, check, direction, clock = key
        change, name, before, after = worst_rows[key]
        print(f"{corner:6s}  {check:5s}  {direction:6s}  {clock:7s}  {name:18s}  {before:8.2f}  "
              f"{after:8.2f}  {change:+7.2f}")
    return status


# ==============================================================================
# clocks: registers without a clock in shift mode
# ==============================================================================

def compare_clocks(arguments):
    """Registers that the hand-off shift constraints leave without a clock,
    from the dump of view_timing.tcl in shift mode."""
    registers = None
    unclocked = []
    for number, line in enumerate(read_text(arguments.dump).splitlines(), 1):
        fields = line.split()
        if len(fields) == 2 and fields[0] == "registers" and fields[1].isdigit() and registers is None:
            registers = int(fields[1])
            continue
        if len(fields) == 3 and fields[0] == "unclocked" and registers is not None:
            unclocked.append((fields[1], fields[2]))
            continue
        raise CannotRun(f"{arguments.dump}:{number}: unparsed line: {line[:120]}")
    if not registers:
        raise CannotRun(f"{arguments.dump}: no registers")

    for name, cell in unclocked[:20]:
        print(f"FAIL {name} ({cell}) has no clock in shift mode")
    verdict = "FAIL" if unclocked else "pass"
    print(f"view clocks {arguments.outline} shift: {registers} registers and SRAMs, "
          f"{len(unclocked)} without a clock: {verdict}")
    return 1 if unclocked else 0


# ==============================================================================
# pins: LEF abstract against the final DEF
# ==============================================================================

def read_lef(path, units):
    """Size and pins (direction, use, shapes in DEF units) of the one macro."""
    size = None
    pins = {}
    pin = None
    in_port = False
    layer = None
    section = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if section in ("OBS", "UNITS"):
            if words == ["END"] or words == ["END", "UNITS"]:
                section = None
            continue
        if pin is None:
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "FOREIGN", "CLASS", "SYMMETRY", "SITE"):
                continue
            if keyword == "ORIGIN" and words[1:3] == ["0", "0"]:
                continue
            if keyword in ("UNITS", "OBS"):
                section = keyword
                continue
            if keyword == "MACRO" or (keyword == "END" and len(words) == 2):
                continue
            if keyword == "SIZE" and len(words) >= 4 and words[2] == "BY":
                size = (round(float(words[1]) * units), round(float(words[3]) * units))
                continue
            if keyword == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": set()}
                continue
            if keyword == "END" and words[1:] == ["LIBRARY"]:
                continue
        else:
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
                continue
            if keyword == "USE":
                pin["use"] = words[1]
                continue
            if keyword == "PORT":
                in_port = True
                continue
            if in_port and keyword == "LAYER":
                layer = words[1]
                continue
            if in_port and keyword == "RECT" and layer:
                values = [word for word in words[1:] if word != ";"]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if len(values) == 4:
                    x1, y1, x2, y2 = (round(float(value) * units) for value in values)
                    pin["shapes"].add((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                    continue
            if keyword == "END" and len(words) == 1 and in_port:
                in_port = False
                layer = None
                continue
            if keyword == "END" and words[1:] == [pin["name"]]:
                pins[pin["name"]] = pin
                pin = None
                continue
        raise CannotRun(f"{path}:{number}: unparsed line: {line.strip()[:120]}")
    if size is None or not pins:
        raise CannotRun(f"{path}: no SIZE or no pins")
    return size, pins


def read_def(path):
    """Units, die size and pins (direction, use, shapes in DEF units)."""
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise CannotRun(f"{path}: no UNITS, DIEAREA or PINS section")
    if (int(die[1]), int(die[2])) != (0, 0):
        raise CannotRun(f"{path}: die does not start at the origin")

    pins = {}
    for statement in section[2].split(";")[:-1]:
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 2 or words[0] != "-":
            raise CannotRun(f"{path}: unparsed pin entry: {' '.join(words)[:120]}")
        pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": set()}
        ports = [[]]
        position = 2
        while position < len(words):
            word = words[position]
            following = words[position + 1] if position + 1 < len(words) else None
            if word == "+" and following in ("NET", "DIRECTION", "USE"):
                key = {"NET": "net", "DIRECTION": "direction", "USE": "use"}[following]
                pin[key] = words[position + 2]
                position += 3
            elif word == "+" and following == "SPECIAL":
                position += 2
            elif word == "+" and following == "PORT":
                if ports[-1]:
                    ports.append([])
                position += 2
            elif word == "+" and following == "LAYER":
                corners = words[position + 3:position + 11]
                if len(corners) != 8 or corners[0] != "(" or corners[3] != ")" or corners[4] != "(":
                    raise CannotRun(f"{path}: pin {pin['name']}: unparsed layer shape")
                box = (int(corners[1]), int(corners[2]), int(corners[5]), int(corners[6]))
                ports[-1].append(("shape", words[position + 2], box))
                position += 11
            elif word == "+" and following in ("FIXED", "PLACED", "COVER"):
                place = words[position + 2:position + 6]
                if len(place) != 4 or place[0] != "(" or place[3] != ")" \
                        or position + 6 >= len(words) or words[position + 6] not in DEF_ORIENTATIONS:
                    raise CannotRun(f"{path}: pin {pin['name']}: unparsed placement")
                ports[-1].append(("place", int(place[1]), int(place[2]), words[position + 6]))
                position += 7
            else:
                raise CannotRun(f"{path}: pin {pin['name']}: unparsed '{' '.join(words[position:position + 3])}'")

        for port in ports:
            places = [item for item in port if item[0] == "place"]
            if len(places) != 1:
                raise CannotRun(f"{path}: pin {pin['name']}: a port without exactly one placement")
            _, x, y, orientation = places[0]
            turn = DEF_ORIENTATIONS[orientation]
            for _, layer, (x1, y1, x2, y2) in (item for item in port if item[0] == "shape"):
                (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
                pin["shapes"].add((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
        pins[pin["name"]] = pin

    if len(pins) != int(section[1]):
        raise CannotRun(f"{path}: {len(pins)} pins read, the section declares {section[1]}")
    return int(units[1]), (int(die[3]), int(die[4])), pins


def compare_pins(arguments):
    units, die, layout = read_def(arguments.def_file)
    size, abstract = read_lef(arguments.lef, units)

    faults = []
    if size != die:
        faults.append(f"size {size[0] / units} by {size[1] / units}, die {die[0] / units} by {die[1] / units}")
    for name in sorted(set(layout) | set(abstract)):
        if name not in abstract:
            faults.append(f"pin {name} missing from the abstract")
            continue
        if name not in layout:
            faults.append(f"pin {name} is not in the layout")
            continue
        lef, final = abstract[name], layout[name]
        if lef["direction"] != final["direction"]:
            faults.append(f"pin {name} direction {lef['direction']}, layout {final['direction']}")
        if lef["use"] != final["use"]:
            faults.append(f"pin {name} use {lef['use']}, layout {final['use']}")
        if lef["shapes"] != final["shapes"]:
            extra = sorted(lef["shapes"] - final["shapes"])[:2]
            missing = sorted(final["shapes"] - lef["shapes"])[:2]
            faults.append(f"pin {name} shapes differ: abstract has {extra}, layout has {missing}")

    for fault in faults[:40]:
        print(f"FAIL {fault}")
    shapes = sum(len(pin["shapes"]) for pin in layout.values())
    verdict = "FAIL" if faults else "pass"
    print(f"view pins {arguments.lef}: {len(layout)} pins and {shapes} shapes against {arguments.def_file}, "
          f"{len(faults)} differences: {verdict}")
    return 1 if faults else 0


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("prepare", help="wrapper netlist and reference pins")
    command.add_argument("--netlist", required=True)
    command.add_argument("--sdc", required=True)
    command.add_argument("--liberty", action="append", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=prepare)

    command = commands.add_parser("sdc", help="wrapper constraints of one corner")
    command.add_argument("--sdc", required=True)
    command.add_argument("--check", required=True)
    command.add_argument("--corner", required=True)
    command.set_defaults(run=wrapper_sdc)

    command = commands.add_parser("timing", help="port slacks, flat against wrapper")
    command.add_argument("--outline", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--sdc", required=True)
    command.add_argument("--check", required=True)
    command.add_argument("corners", nargs="+")
    command.set_defaults(run=compare_timing)

    command = commands.add_parser("clocks", help="registers without a clock in shift mode")
    command.add_argument("--outline", required=True)
    command.add_argument("--dump", required=True)
    command.set_defaults(run=compare_clocks)

    command = commands.add_parser("pins", help="LEF pins against the final DEF")
    command.add_argument("--lef", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.set_defaults(run=compare_pins)

    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except CannotRun as error:
        print(f"check_views: cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
