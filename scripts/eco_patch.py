#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_patch.py  LINK_OFF patch mapped onto the spare cells
# ------------------------------------------------------------------------------
"""Maps the LINK_OFF change onto the spare cells of the release 1.2 base
layout and writes the patch table, the pairing list and the scan hops. The
reduced layout takes the same named patch, so the masks are placed by the
worse slack and detour of the two outlines.

Every net that the patch taps is found by its function: the cone behind it is
evaluated with the kit's Liberty functions down to registers, whose stored
polarity the register record gives, and compared with the RTL expression over
all input values. A tap is named by the cell pin that drives it, and only
where the same cell drives a net of the same function in the reduced outline.
"""

import argparse
import gzip
import itertools
import math
import os
import re
import sys
from pathlib import Path

LIBRARY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
LINKS = 12

# ==============================================================================
# Layout
# ==============================================================================


def plain(name):
    return name.replace("\\", "").lstrip()


def read_functions():
    functions = {}
    for path in sorted(LIBRARY.glob("asap7sc7p5t_*_RVT_TT_*")):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as library:
            text = library.read()
        for cell in re.finditer(r"\n  cell \((\w+)_R\) \{(.*?)\n  \}", text, re.S):
            for pin in re.finditer(r"pin \((\w+)\) \{(.*?)\n    \}", cell.group(2), re.S):
                function = re.search(r'function : "([^"]*)"', pin.group(2))
                if function:
                    functions.setdefault(cell.group(1), {})[pin.group(1)] = function.group(1)
    return functions


def read_netlist(path):
    text = Path(path).read_text()
    instances = {}
    for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S):
        if cell in ("module", "input", "output", "wire"):
            continue
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\s*\)", pins)}
        instances[plain(name)] = (cell, connections)
    return instances


def read_places(path):
    text = Path(path).read_text()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    pattern = r"^\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)"
    for name, master, x, y in re.findall(pattern, section, re.M):
        places[plain(name)] = (int(x) / 1000.0, int(y) / 1000.0)
    return places


def read_record(path):
    record = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or len(fields) < 5 or fields[1] != "kept":
                continue
            record[fields[2]] = (fields[0], fields[4])
    return record


def read_chains(path):
    hops = []
    with open(path) as table:
        table.readline()
        rows = [line.rstrip("\n").split("\t") for line in table]
    for row, following in zip(rows, rows[1:]):
        if row[0] == following[0]:
            hops.append((int(row[0]), int(row[2]), plain(row[3]), plain(following[3])))
    return hops


class Layout:
    def __init__(self, netlist, places, record, functions):
        self.instances = netlist
        self.places = places
        self.record = record
        self.functions = functions
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in netlist.items():
            outputs = functions.get(self.base(cell), {})
            for pin, net in pins.items():
                if pin in outputs or pin in ("QN", "GCLK", "H", "L"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    @staticmethod
    def base(cell):
        return re.sub(r"_(R|L|SL)$", "", cell)

    def cell(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        return self.instances[name][1][pin]

    def place(self, name):
        return self.places[name]

    def register(self, net):
        """(RTL register, True if the net carries its value) for a flop output."""
        if net not in self.driver:
            return None
        name, pin = self.driver[net]
        if name not in self.record or pin != "QN":
            return None
        source, polarity = self.record[name]
        return source, polarity == "same"

    def expression(self, net, depth=12):
        leaf = self.register(net)
        if leaf:
            source, value = leaf
            return f'V["{source}"]' if value else f'(not V["{source}"])'
        if net not in self.driver or depth == 0:
            raise ValueError(f"net {net} reaches no register")
        name, pin = self.driver[net]
        cell, pins = self.instances[name]
        function = self.functions[self.base(cell)][pin]
        text = re.sub(r"\b[A-Z][A-Z0-9]*\b", lambda word: self.expression(pins[word.group(0)], depth - 1), function)
        return "(" + text.replace("!", " not ").replace("*", " and ").replace("+", " or ") + ")"

    def equals(self, net, reference):
        """True if the net computes reference(V) for every value of its support."""
        try:
            text = self.expression(net)
        except (ValueError, KeyError):
            return False
        support = sorted(set(re.findall(r'V\["([^"]+)"\]', text)))
        if len(support) > 16:
            return False
        function = eval("lambda V: " + text)
        for values in itertools.product((False, True), repeat=len(support)):
            assignment = dict(zip(support, values))
            if bool(function(assignment)) != bool(reference(assignment)):
                return False
        return True

    def cone(self, net, depth=6):
        found, stack = set(), [(net, depth)]
        while stack:
            net, left = stack.pop()
            if net in found or left == 0 or net not in self.driver:
                continue
            found.add(net)
            name, pin = self.driver[net]
            cell, pins = self.instances[name]
            if self.register(net) or "ICG" in cell:
                continue
            stack += [(other, left - 1) for other_pin, other in pins.items() if other_pin != pin]
        return found

    def logic_driver(self, net):
        name, pin = self.driver[net]
        return not re.match(r"(BUF|HB|INV)", self.cell(name)) and not name.startswith("rebuffer")


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# ==============================================================================
# RTL terms
# ==============================================================================


def value(V, name):
    return V.get(name, False)


def cfg_write(V):
    start = (not value(V, "u_csr_block.state[1]") and value(V, "u_csr_block.state[0]")
             and value(V, "u_csr_block.request_seen") and value(V, "u_csr_block.request_decoded"))
    return start and value(V, "u_csr_block.decode_cfg") and value(V, "u_axi_slave.request_write")


def link_write(V, link):
    return cfg_write(V) and value(V, f"u_csr_block.decode_link[{link}]") and value(V, "u_axi_slave.w_strb[3]")


def kept_in(other, layout, net, reference):
    """True if the cell that drives net in layout drives a net of the same function in other."""
    name, pin = layout.driver[net]
    if name not in other.instances or pin not in other.instances[name][1]:
        return False
    return other.equals(other.net(name, pin), reference)


def find_tap(layout, other, nets, reference, what, near=None):
    found = [net for net in sorted(nets) if layout.equals(net, reference) and kept_in(other, layout, net, reference)]
    if near is not None:
        found.sort(key=lambda net: distance(layout.place(layout.driver[net][0]), near))
    else:
        found.sort(key=lambda net: not layout.logic_driver(net))
    if not found:
        sys.exit(f"FAIL no net computes {what} in both outlines")
    return found[0]


def buffer_tree(layout, net):
    """Nets behind net through buffers and inverters."""
    found, stack = set(), [net]
    while stack:
        net = stack.pop()
        if net in found:
            continue
        found.add(net)
        for name, pin in layout.loads.get(net, []):
            cell, pins = layout.instances[name]
            if re.match(r"(BUF|HB|INV)", cell):
                stack += [other for other_pin, other in pins.items() if other_pin == "Y"]
    return found


# ==============================================================================
# Spare clusters
# ==============================================================================

# Wire that one spare BUFx2 drives at most before a repeater, and that an
# INVx1 or an AO22x1 drives at most
REPEAT_UM   = 110
INVERTER_UM = 70
GATE_UM     = 80


def repeat(stock, patch, driver, start, end, name):
    """Drives new:name from the output of driver, with repeaters spread from start to end."""
    stages = max(1, math.ceil(distance(start, end) / REPEAT_UM))
    for stage in range(1, stages):
        part = stage / stages
        point = (start[0] + part * (end[0] - start[0]), start[1] + part * (end[1] - start[1]))
        buffer = stock.take(("buf",), point)
        patch.connect(driver, "Y", f"new:{name}_stage{stage}")
        patch.connect(buffer, "A", f"new:{name}_stage{stage}")
        driver = buffer
    patch.connect(driver, "Y", f"new:{name}")

ROLES = ("flop", "inv", "buf", "nand_0", "nand_1", "nor_0", "nor_1", "aoi", "oai", "mux")

# Gates that can serve as a two-input NOR: the NOR cells, AOI21 with A2 tied
# high, and OAI21 with its B input left on the high tie
NOR_ROLES = ("nor_0", "nor_1", "aoi", "oai")


class Stock:
    def __init__(self, layout):
        self.layout = layout
        self.free = {}
        for name in layout.instances:
            match = re.fullmatch(r"spare_(\d+)_(\w+)", name)
            if match and match.group(2) in ROLES:
                self.free[name] = layout.place(name)

    def take(self, roles, near, avoid=()):
        choices = [(distance(place, near), name) for name, place in self.free.items()
                   if re.fullmatch(r"spare_\d+_(\w+)", name).group(1) in roles and name not in avoid]
        if not choices:
            sys.exit(f"FAIL no free spare of {roles} left")
        _, name = min(choices)
        del self.free[name]
        return name

    def take_in(self, cluster, role):
        name = f"spare_{cluster}_{role}"
        if name not in self.free:
            sys.exit(f"FAIL {name} is not free")
        del self.free[name]
        return name


def cluster_cell(name, role):
    return f"spare_{cluster(name)}_{role}"


def cluster(name):
    return int(re.fullmatch(r"spare_(\d+)_\w+", name).group(1))


# ==============================================================================
# Patch
# ==============================================================================


class Patch:
    """Rows of (instance, pin, connection). A connection is new:NET, out:INSTANCE/PIN
    (the net that pin drives), was:INSTANCE/PIN (the net that pin had in release
    1.2) or tie:high or tie:low (the spare's own cluster constant)."""

    def __init__(self, layout):
        self.layout = layout
        self.rows = []
        self.notes = []

    def connect(self, instance, pin, connection):
        if connection.startswith("new:"):
            connection = re.sub(r"\[(\d+)\]$", r"_\1", connection)
        cell = self.layout.base(self.layout.cell(instance))
        if pin not in self.layout.instances[instance][1] and pin not in self.layout.functions.get(cell, {}):
            sys.exit(f"FAIL {instance} has no pin {pin}")
        self.rows.append((instance, pin, connection))

    def nor(self, gate, first, second, output):
        role = re.fullmatch(r"spare_\d+_(\w+)", gate).group(1)
        if role in ("nor_0", "nor_1"):
            pins = ("A", "B")
        elif role == "aoi":
            pins = ("A1", "B")
            self.connect(gate, "A2", "tie:high")
        else:
            pins = ("A1", "A2")
        self.connect(gate, pins[0], first)
        self.connect(gate, pins[1], second)
        self.connect(gate, "Y", output)


def out(instance, pin):
    return f"out:{instance}/{pin}"


def read_slacks(path):
    slacks = {}
    with open(path) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            pin, slack = line.split("\t")
            slacks[plain(pin)] = float(slack)
    return slacks


def truth(function, values):
    text = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return eval(re.sub(r"\b([A-Z][A-Z0-9]*)\b", lambda word: str(values[word.group(1)]), text))


def fold_ops(layout, gate, want):
    """Inputs of a gate into which link_off can be folded so that its output
    becomes out | off (want "or") or out & ~off (want "and"): [(pin, op)]."""
    cell = layout.cell(gate)
    function = layout.functions.get(layout.base(cell), {}).get("Y")
    if function is None:
        return []
    inputs = sorted(set(re.findall(r"\b[A-Z][A-Z0-9]*\b", function)))
    found = []
    for pin in inputs:
        for op in ("or", "and"):
            good = True
            for values in itertools.product((False, True), repeat=len(inputs) + 1):
                assignment = dict(zip(inputs, values))
                off = values[-1]
                old = truth(function, assignment)
                assignment[pin] = (assignment[pin] or off) if op == "or" else (assignment[pin] and not off)
                if truth(function, assignment) != ((old or off) if want == "or" else (old and not off)):
                    good = False
                    break
            if good:
                found.append((pin, op))
    return found


def fold_candidates(layout, gate, want, slacks, depth=3, path=()):
    """(instance, pin, op, path) along nets that feed nothing else, up to depth
    gates back; path lists the (gate, pin) steps from the stage's gate."""
    found = []
    for pin, op in fold_ops(layout, gate, want):
        if f"{gate}/{pin}" not in slacks:
            continue
        step = path + ((gate, pin),)
        found.append((gate, pin, op, step))
        net = layout.net(gate, pin)
        if depth > 1 and net in layout.driver and len(layout.loads.get(net, [])) == 1:
            before = layout.driver[net][0]
            if not layout.register(net) and layout.driver[net][1] == "Y":
                found += fold_candidates(layout, before, op, slacks, depth - 1, step)
    return found


def same_path(layout, other, flop, path):
    """True if the other outline has the same gates on the same nets, each
    feeding nothing else, from the flop's D back along path."""
    for one in (layout, other):
        net = one.net(flop, "D")
        for gate, pin in path:
            if one.driver.get(net, (None,))[0] != gate or len(one.loads.get(net, [])) != 1:
                return False
            if one.base(one.cell(gate)) != layout.base(layout.cell(gate)):
                return False
            net = one.net(gate, pin)
    return True


def scan_hop(layout, hops, used, place):
    best = None
    for chain, position, before, after in hops:
        if (chain, position) in used:
            continue
        clocks = [layout.net(name, "CLK") for name in (before, after)]
        if not all(re.fullmatch(r"clknet_leaf_\d+_clk", clock) for clock in clocks):
            continue
        cost = distance(layout.place(before), place) + distance(place, layout.place(after))
        if best is None or cost < best[0]:
            best = (cost, chain, position, before, after)
    used.add(best[1:3])
    return best


# Estimated delay of an OR stage cut into a path at the slow corner: its gates,
# and the detour of the wire from the input's driver through the cluster to
# the gate. Fitted on a first patch of the base layout.
GATE_PS = {"mux": 65.0, "pair": 120.0}
DETOUR_PS_PER_UM = 2.0

# The spare gate drives the wire back to the gate it feeds more weakly than
# the driver that it takes the wire from: an AO22x1 with 60 um to its load
# lost about 100 ps more than the detour gave.
WEAK_PS_PER_UM = 1.5


def build(layout, other, hops, slacks, avoid):
    stock = Stock(layout)
    patch = Patch(layout)
    pairing = []
    insertions = []
    used_hops = set()

    strobe = "u_axi_slave.w_strb[3]$_DFFE_PP_"
    data = "u_axi_slave.w_data[25]$_DFFE_PP_"
    reset = "u_csr_reset.stage[1]$_DFF_P_"
    decode_cfg = "u_csr_block.decode_cfg$_DFF_P_"
    checks = ((strobe, lambda V: not value(V, "u_axi_slave.w_strb[3]"), "the complement of the write strobe 3"),
              (data, lambda V: not value(V, "u_axi_slave.w_data[25]"), "the complement of write data bit 25"),
              (reset, lambda V: not value(V, "u_csr_reset.stage[1]"), "the register block's reset, active high"),
              (decode_cfg, lambda V: not value(V, "u_csr_block.decode_cfg"), "the complement of decode_cfg"))
    for flop, reference, what in checks:
        if not layout.equals(layout.net(flop, "QN"), reference):
            sys.exit(f"FAIL {flop}/QN is not {what}")
    reset_tree = buffer_tree(layout, layout.net(reset, "QN"))
    credit = {link: f"u_csr_block.credit_en[{link}]$_SDFFE_PP1P_" for link in range(LINKS)}
    write_n = find_tap(layout, other, layout.cone(layout.net(credit[0], "D"), 10),
                       lambda V: not cfg_write(V), "the complement of cfg_write")

    # ==========================================================================
    # Selection mask
    # ==========================================================================
    # link_off is ORed into the input of the gate before stage_open[e] that
    # has the most setup slack left once the OR stage and its detour are
    # paid; the tightest links choose first
    # Several orders of the links are tried, and the one whose worst link keeps
    # the most margin is taken; the order is drawn with a fixed seed.
    options = {}
    for link in range(LINKS):
        flop = f"u_link_selector.stage_open[{link}]$_DFF_P_"
        want = "and" if layout.record[flop][1] == "inverted" else "or"
        gate = layout.driver[layout.net(flop, "D")][0]
        options[link] = [(flop, "D", want, ())] + [option for option in fold_candidates(layout, gate, want, slacks)
                                                   if same_path(layout, other, flop, option[3])]

    def assign(order, free):
        free = set(free)
        chosen = {}
        for link in order:
            best = None
            for instance, pin, op, _ in options[link]:
                slack = slacks[f"{instance}/{pin}"]
                ends = [(outline.place(outline.driver[outline.net(instance, pin)][0]), outline.place(instance))
                        for outline in (layout, other)]
                for name in free:
                    number, role = re.fullmatch(r"spare_(\d+)_(\w+)", name).groups()
                    if (link, int(number)) in avoid or role not in ("mux", "nor_0"):
                        continue
                    free_nor = [kind for kind in NOR_ROLES if f"spare_{number}_{kind}" in free]
                    kinds = []
                    if role == "mux" and (op == "or" or free_nor):
                        kinds.append("mux")
                    if role == "nor_0" and op == "or" and len(free_nor) >= 2:
                        kinds.append("pair")
                    cost = max(DETOUR_PS_PER_UM * (distance(source, place) + distance(place, sink) - distance(source, sink))
                               + WEAK_PS_PER_UM * distance(place, sink)
                               for (source, sink), place in zip(ends, (layout.places[name], other.places[name])))
                    for kind in kinds:
                        margin = slack - GATE_PS[kind] - cost
                        if best is None or margin > best[0]:
                            best = (margin, instance, pin, op, kind, int(number))
            margin, instance, pin, op, kind, number = best
            if kind == "mux":
                free.discard(f"spare_{number}_mux")
                if op == "and":
                    free.discard(f"spare_{number}_" + [kind for kind in NOR_ROLES if f"spare_{number}_{kind}" in free][0])
            else:
                for role in [kind for kind in NOR_ROLES if f"spare_{number}_{kind}" in free][:2]:
                    free.discard(f"spare_{number}_{role}")
            chosen[link] = best
        return min(best[0] for best in chosen.values()), chosen

    random = __import__("random").Random(1)
    order = sorted(range(LINKS), key=lambda link: slacks[f"u_link_selector.stage_open[{link}]$_DFF_P_/D"])
    best_plan = assign(order, stock.free)
    for _ in range(200):
        random.shuffle(order)
        plan = assign(order, stock.free)
        if plan[0] > best_plan[0]:
            best_plan = plan
    for link, best in sorted(best_plan[1].items()):
        margin, instance, pin, op, kind, number = best
        source = f"was:{instance}/{pin}"
        result = f"new:link_off_open[{link}]"
        if kind == "mux" and op == "or":
            cells = [stock.take_in(number, "mux")]
            # B1 and B2 share one net: a tie on the pin beside it broke the
            # end-of-line spacing on M2
            patch.connect(cells[0], "A1", source)
            patch.connect(cells[0], "A2", "tie:high")
            patch.connect(cells[0], "B1", f"new:link_off[{link}]")
            patch.connect(cells[0], "B2", f"new:link_off[{link}]")
            patch.connect(cells[0], "Y", result)
        elif kind == "mux":
            inverter = stock.take_in(number, [kind for kind in NOR_ROLES if f"spare_{number}_{kind}" in stock.free][0])
            cells = [stock.take_in(number, "mux"), inverter]
            patch.nor(inverter, f"new:link_off[{link}]", "tie:low", f"new:link_on_mask[{link}]")
            patch.connect(cells[0], "A1", source)
            patch.connect(cells[0], "A2", f"new:link_on_mask[{link}]")
            patch.connect(cells[0], "Y", result)
        else:
            cells = [stock.take_in(number, role) for role in
                     [kind for kind in NOR_ROLES if f"spare_{number}_{kind}" in stock.free][:2]]
            patch.nor(cells[0], source, f"new:link_off[{link}]", f"new:link_off_open_n[{link}]")
            patch.nor(cells[1], f"new:link_off_open_n[{link}]", "tie:low", result)
        patch.connect(instance, pin, result)
        patch.notes.append(f"mask {link}: {op.upper()} into {instance}/{pin} by {' '.join(cells)}, "
                           f"slack {slacks[instance + '/' + pin]:.1f} ps, estimated {margin:.1f} ps left")

    # The read-back's last gates sit beside the gather gate that they feed
    gather = "_091632_"
    merge = stock.take(("mux",), layout.place(gather))
    selected = stock.take(NOR_ROLES, layout.place(merge))

    # ==========================================================================
    # Register bits, beside the decode of their link
    # ==========================================================================
    # QN = ~link_off. D = reset_n & (load | hold) through one AO22, with
    # load = cfg_write & strobe & data & decode and hold = ~write & off, so
    # that cfg_write, the late term, passes two gates.
    bit_roles = ("nand_0", "nand_1", "oai", "nor_0", "nor_1", "aoi", "mux", "inv")
    bits = {}
    drivers = {}
    for link in range(LINKS):
        decode = f"u_csr_block.decode_link[{link}]$_DFF_P_"
        if not layout.equals(layout.net(decode, "QN"),
                             lambda V, link=link: not value(V, f"u_csr_block.decode_link[{link}]")):
            sys.exit(f"FAIL {decode}/QN is not the complement of decode_link[{link}]")
        near = layout.place(decode)
        choices = [(distance(place, near), name) for name, place in stock.free.items()
                   if name.endswith("_flop") and all(f"spare_{cluster(name)}_{role}" in stock.free for role in bit_roles)]
        _, flop = min(choices)
        del stock.free[flop]
        number = cluster(flop)
        decode_gate, strobe_gate, data_gate, write_gate, load_gate, hold_gate, next_gate, inverter = (
            stock.take_in(number, role) for role in bit_roles)
        reset_n = find_tap(layout, other, reset_tree, lambda V: value(V, "u_csr_reset.stage[1]"),
                           "the register block's reset, active low", layout.place(flop))
        on = f"new:link_on[{link}]"
        off = f"new:link_off[{link}]"
        patch.connect(decode_gate, "A", out(decode, "QN"))
        patch.connect(decode_gate, "B", "tie:high")
        patch.connect(decode_gate, "Y", f"new:link_off_decode[{link}]")
        patch.connect(strobe_gate, "A", f"new:link_off_decode[{link}]")
        patch.connect(strobe_gate, "B", "new:link_off_strobe")
        patch.connect(strobe_gate, "Y", f"new:link_off_select_n[{link}]")
        patch.connect(data_gate, "A1", f"new:link_off_decode[{link}]")
        patch.connect(data_gate, "A2", "tie:low")
        patch.connect(data_gate, "B", "new:link_off_value")
        patch.connect(data_gate, "Y", f"new:link_off_set_n[{link}]")
        patch.connect(write_gate, "A", "new:link_off_write_n")
        patch.connect(write_gate, "B", f"new:link_off_select_n[{link}]")
        patch.connect(write_gate, "Y", f"new:link_off_write[{link}]")
        patch.connect(load_gate, "A", "new:link_off_write_n")
        patch.connect(load_gate, "B", f"new:link_off_set_n[{link}]")
        patch.connect(load_gate, "Y", f"new:link_off_load[{link}]")
        patch.nor(hold_gate, f"new:link_off_write[{link}]", on, f"new:link_off_hold[{link}]")
        patch.connect(next_gate, "A1", f"new:link_off_load[{link}]")
        patch.connect(next_gate, "A2", out(*layout.driver[reset_n]))
        patch.connect(next_gate, "B1", f"new:link_off_hold[{link}]")
        patch.connect(next_gate, "B2", out(*layout.driver[reset_n]))
        patch.connect(next_gate, "Y", f"new:link_off_d[{link}]")
        patch.connect(flop, "D", f"new:link_off_d[{link}]")
        patch.connect(flop, "QN", on)
        patch.connect(inverter, "A", on)
        patch.connect(inverter, "Y", f"new:link_off_near[{link}]")

        pairing.append((flop, f"u_csr_block.link_off[{link}]", "inverted"))
        cost, chain, position, before, after = scan_hop(layout, hops, used_hops, layout.place(flop))
        patch.connect(flop, "SI", f"was:{after}/SI")
        patch.connect(flop, "SE", f"was:{after}/SE")
        patch.connect(after, "SI", on)
        insertions.append((chain, position, before, flop, after))
        bits[link] = flop
        patch.notes.append(f"link {link}: {flop}, {distance(near, layout.place(flop)):.1f} um from "
                           f"decode_link[{link}], scan hop {before} -> {after} ({cost:.1f} um)")

    # Strobe 3 and strobe 3 with data bit 25, true, each through a buffer
    # beside its gate and one for each half of the links. cfg_write, late,
    # takes the halves' buffers alone.
    strobe_gate = stock.take(NOR_ROLES, layout.place(strobe))
    patch.nor(strobe_gate, out(strobe, "QN"), "tie:low", "new:link_off_strobe_source")
    value_gate = stock.take(NOR_ROLES, layout.place(strobe))
    patch.nor(value_gate, out(strobe, "QN"), out(data, "QN"), "new:link_off_value_source")
    for name in ("strobe", "value"):
        buffer = stock.take(("buf",), layout.place(strobe))
        patch.connect(buffer, "A", f"new:link_off_{name}_source")
        patch.connect(buffer, "Y", f"new:link_off_{name}")
    centre = (sum(layout.place(flop)[0] for flop in bits.values()) / LINKS,
              sum(layout.place(flop)[1] for flop in bits.values()) / LINKS)
    sources = {"strobe": "new:link_off_strobe", "value": "new:link_off_value", "write_n": out(*layout.driver[write_n])}
    ordered = sorted(bits, key=lambda link: layout.place(bits[link])[0])
    for name, source in sources.items():
        middle = stock.take(("buf",), centre)
        patch.connect(middle, "A", source)
        patch.connect(middle, "Y", f"new:link_off_{name}_tree")
        for side, group in (("west", ordered[:4]), ("centre", ordered[4:8]), ("east", ordered[8:])):
            x = sum(layout.place(bits[link])[0] for link in group) / len(group)
            y = sum(layout.place(bits[link])[1] for link in group) / len(group)
            buffer = stock.take(("buf",), (x, y))
            patch.connect(buffer, "A", f"new:link_off_{name}_tree")
            patch.connect(buffer, "Y", f"new:link_off_{name}_{side}")
            numbers = {cluster(bits[link]) for link in group}
            patch.rows = [(instance, pin, f"new:link_off_{name}_{side}"
                           if connection == f"new:link_off_{name}" and instance.startswith("spare_")
                           and cluster(instance) in numbers and instance not in (buffer, middle) else connection)
                          for instance, pin, connection in patch.rows]

    # off leaves each bit through a buffer on the way to its mask
    for link, flop in bits.items():
        mask = [row[0] for row in patch.rows if row[2] == f"new:link_off_{link}"][0]
        one, two = layout.place(flop), layout.place(mask)
        driver = stock.take(("buf",), ((2 * one[0] + two[0]) / 3, (2 * one[1] + two[1]) / 3))
        patch.connect(driver, "A", f"new:link_off_near[{link}]")
        repeat(stock, patch, driver, layout.place(driver), two, f"link_off[{link}]")
        drivers[link] = (driver, mask)

    # ==========================================================================
    # Read-back
    # ==========================================================================
    # link_cfg[15] takes LINK_OFF of the decoded link each cycle, as the read
    # copy of the other fields does, and bit 25 of the gather term reads it
    gather = "_091632_"
    centre = (sum(layout.place(flop)[0] for flop in bits.values()) / LINKS,
              sum(layout.place(flop)[1] for flop in bits.values()) / LINKS)
    target = layout.place(gather)
    offs = {link: layout.place(bits[link]) for link in range(LINKS)}
    centre = (sum(place[0] for place in offs.values()) / LINKS, sum(place[1] for place in offs.values()) / LINKS)
    # The read copy and its last two gates share a cluster near the centre
    roots = [(distance(place, centre), name) for name, place in stock.free.items()
             if name.endswith("_flop") and cluster_cell(name, "mux") in stock.free
             and (cluster_cell(name, "nand_0") in stock.free or cluster_cell(name, "nand_1") in stock.free)]
    _, read_flop = min(roots)
    del stock.free[read_flop]
    root = layout.place(read_flop)
    both = stock.take_in(cluster(read_flop), "mux")
    whole = stock.take(("nand_0", "nand_1"), root)

    # Terms pair with their nearest neighbour: AO22 (off & decode) | (off &
    # decode).
    # Only a driver of strength 3 or more takes the extra wire: an INVx1 tap
    # slowed the read path of the counters behind the same decode.
    def strength(net):
        found = re.match(r"[A-Z]+x(\d+)", layout.cell(layout.driver[net][0]))
        return int(found.group(1)) if found else 0

    def decode_true(link, near):
        decode = f"u_csr_block.decode_link[{link}]$_DFF_P_"
        nets = {net for net in buffer_tree(layout, layout.net(decode, "QN")) if strength(net) >= 3}
        return find_tap(layout, other, nets, lambda V: value(V, f"u_csr_block.decode_link[{link}]"),
                        f"decode_link[{link}]", near)

    left = dict(offs)
    pairs = []
    while left:
        first = max(left, key=lambda link: distance(left[link], root))
        place = left.pop(first)
        second = min(left, key=lambda link: distance(left[link], place))
        other_place = left.pop(second)
        # The gate sits near its two bits, whose inverters drive it
        gate = min((distance(spot, place) + distance(spot, other_place) + 0.3 * distance(spot, root), name)
                   for name, spot in stock.free.items() if name.endswith("_mux"))[1]
        del stock.free[gate]
        index = len(pairs)
        # Each term takes off from the inverter beside its bit or from the
        # buffer toward the mask, whichever leaves the less loaded wire
        terms = {}
        for link in (first, second):
            driver, mask = drivers[link]
            bit, buffer, spot = layout.place(bits[link]), layout.place(driver), layout.place(gate)
            near = max((distance(bit, buffer) + distance(bit, spot)) / INVERTER_UM,
                       distance(buffer, layout.place(mask)) / REPEAT_UM)
            far = max(distance(bit, buffer) / INVERTER_UM,
                      (distance(buffer, layout.place(mask)) + distance(buffer, spot)) / REPEAT_UM)
            terms[link] = f"new:link_off_near[{link}]" if near <= far else f"new:link_off[{link}]"
        patch.connect(gate, "A1", terms[first])
        patch.connect(gate, "A2", out(*layout.driver[decode_true(first, layout.place(gate))]))
        patch.connect(gate, "B1", terms[second])
        patch.connect(gate, "B2", out(*layout.driver[decode_true(second, layout.place(gate))]))
        patch.connect(gate, "Y", f"new:link_off_pair[{index}]")
        pairs.append((f"new:link_off_pair[{index}]", layout.place(gate)))
        patch.notes.append(f"read-back pair {index}: links {first} and {second} in {gate}")

    # Pairs of pairs, active low, then R = ~(quad_n0 & quad_n1 & quad_n2)
    quads = []
    left = dict(pairs)
    while left:
        first = max(left, key=lambda name: distance(left[name], root))
        place = left.pop(first)
        second = min(left, key=lambda name: distance(left[name], place))
        other_place = left.pop(second)
        gate = min((distance(spot, place) + distance(spot, other_place) + 2 * distance(spot, root), name)
                   for name, spot in stock.free.items()
                   if re.fullmatch(r"spare_\d+_(\w+)", name).group(1) in NOR_ROLES)[1]
        del stock.free[gate]

        # A pair output longer than GATE_UM gets a buffer halfway
        inputs = []
        for name, spot in ((first, place), (second, other_place)):
            there = layout.place(gate)
            if distance(spot, there) > GATE_UM:
                buffer = stock.take(("buf",), ((spot[0] + there[0]) / 2, (spot[1] + there[1]) / 2))
                patch.connect(buffer, "A", name)
                patch.connect(buffer, "Y", f"{name}_buffered")
                name = f"{name}_buffered"
            inputs.append(name)
        patch.nor(gate, inputs[0], inputs[1], f"new:link_off_quad_n[{len(quads)}]")
        quads.append(f"new:link_off_quad_n[{len(quads)}]")
    patch.connect(both, "A1", quads[0])
    patch.connect(both, "A2", quads[1])
    patch.connect(both, "Y", "new:link_off_eight_n")
    patch.connect(whole, "A", "new:link_off_eight_n")
    patch.connect(whole, "B", quads[2])
    patch.connect(whole, "Y", "new:link_off_read")
    patch.connect(read_flop, "D", "new:link_off_read")
    patch.connect(read_flop, "QN", "new:link_off_read_n")
    pairing.append((read_flop, "u_csr_block.link_cfg[15]", "inverted"))
    cost, chain, position, before, after = scan_hop(layout, hops, used_hops, layout.place(read_flop))
    patch.connect(read_flop, "SI", f"was:{after}/SI")
    patch.connect(read_flop, "SE", f"was:{after}/SE")
    patch.connect(after, "SI", "new:link_off_read_n")
    insertions.append((chain, position, before, read_flop, after))
    patch.notes.append(f"read copy: {read_flop}, scan hop {before} -> {after} ({cost:.1f} um)")

    patch.nor(selected, out(decode_cfg, "QN"), "new:link_off_read_n", "new:link_off_gather")
    patch.connect(merge, "A1", f"was:{gather}/B")
    patch.connect(merge, "A2", "tie:high")
    patch.connect(merge, "B1", "new:link_off_gather")
    patch.connect(merge, "B2", "new:link_off_gather")
    patch.connect(merge, "Y", "new:link_off_gather_or")
    patch.connect(gather, "B", "new:link_off_gather_or")
    return patch, pairing, insertions, stock


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--other-netlist", required=True, help="the reduced outline's netlist")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--other-def", dest="other_layout", required=True, help="the reduced outline's layout")
    parser.add_argument("--slacks", required=True, help="setup slacks of flow/eco_slacks.tcl")
    parser.add_argument("--other-slacks", required=True, help="the same of the reduced outline")
    parser.add_argument("--avoid", default="", help="LINK:CLUSTER pairs that the mask of a link may not use")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--pairing", required=True)
    parser.add_argument("--hops", required=True)
    arguments = parser.parse_args()

    layout = Layout(read_netlist(arguments.netlist), read_places(arguments.layout),
                    read_record(arguments.record), read_functions())
    record = read_record(arguments.record)
    other = Layout(read_netlist(arguments.other_netlist), read_places(arguments.other_layout), record,
                   layout.functions)
    slacks = read_slacks(arguments.slacks)
    other_slacks = read_slacks(arguments.other_slacks)
    slacks = {pin: min(slack, other_slacks.get(pin, slack)) for pin, slack in slacks.items()}
    patch, pairing, insertions, stock = build(layout, other, read_chains(arguments.chains), slacks,
                                              {tuple(map(int, pair.split(":"))) for pair in arguments.avoid.split(",") if pair})

    header = "# Generated by scripts/eco_patch.py (make eco-patch) from the release 1.2 layouts. Do not edit.\n"
    with open(arguments.patch, "w") as table:
        table.write(header)
        table.write("# instance\tpin\tconnection\n")
        for row in patch.rows:
            table.write("\t".join(row) + "\n")
    with open(arguments.pairing, "w") as table:
        table.write(header)
        table.write("# spare instance\tregister\tpolarity\n")
        for row in pairing:
            table.write("\t".join(row) + "\n")
    with open(arguments.hops, "w") as table:
        table.write(header)
        table.write("# chain\tposition before\tflop before\tinserted\tflop after\n")
        for chain, position, before, flop, after in insertions:
            table.write(f"{chain}\t{position}\t{before}\t{flop}\t{after}\n")
    used = sorted({row[0] for row in patch.rows if row[0].startswith("spare_")})
    for note in patch.notes:
        print(note)
    print(f"patch: {len(patch.rows)} connections, {len(used)} spare cells used")


if __name__ == "__main__":
    main()
