#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gating_report.py  Clock gating coverage, activity and power shares
# ----------------------------------------------------------------------------
import argparse
import bisect
import re
import sys
from collections import Counter, defaultdict

# ----------------------------------------------------------------------------
# Cells and names
# ----------------------------------------------------------------------------
CLOCK_PORTS  = ("clk", "axi_clk")
OUTPUT_PINS  = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "D1", "D3", "rd_out"}
FLOP_PREFIX  = ("DFF", "SDF")
GATE_PREFIX  = ("ICG",)
SRAM_PREFIX  = ("fakeram",)
TREE_PREFIX  = ("BUF", "INV", "CKINV", "HB")
FLOP_CLOCK   = "CLK"
SRAM_CLOCK   = "clk"
HAND_GATE    = re.compile(r"\.u_cell$")
INFERRED     = re.compile(r"(^|\.)clockgate\$_\d+$")
INDEX        = re.compile(r"\[\d+\]")

HISTOGRAM = [(0, 0), (1, 1), (2, 2), (3, 3), (4, 4), (5, 5), (6, 6), (7, 7),
             (8, 15), (16, 31), (32, 63), (64, 127), (128, None)]

# Pin rates within this share of the source clock are taken as equal
RATE_TOLERANCE = 0.01


class CannotRun(Exception):
    pass


def is_kind(cell, prefixes):
    return cell.startswith(prefixes)


def gate_kind(name):
    if INFERRED.search(name):
        return "inferred"
    if HAND_GATE.search(name):
        return "hand"
    return "other"


def module_of(name, top):
    """Instance path up to the last module instance, indexes collapsed."""
    parts = name.split(".")[:-1]
    last = -1
    for position, part in enumerate(parts):
        if part.startswith("u_"):
            last = position
    if last < 0:
        return top
    return INDEX.sub("[*]", ".".join(parts[:last + 1]))


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=#])
  | (?P<bad>.)
""", re.S | re.X)

DECLARATIONS = ("input", "output", "inout", "wire")


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []


class Parser:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.lines = [match.start() for match in re.finditer("\n", text)]
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "bad":
                self.fail(match.start(), "unexpected character %r" % match.group())
            self.tokens.append((kind, match.group(), match.start()))
        self.position = 0

    def fail(self, offset, message):
        line = bisect.bisect_left(self.lines, offset) + 1
        raise CannotRun("%s:%d: %s" % (self.path, line, message))

    def peek(self):
        if self.position >= len(self.tokens):
            return ("end", "", len(self.text))
        return self.tokens[self.position]

    def take(self, value=None, kinds=None):
        token = self.peek()
        if token[0] == "end":
            self.fail(token[2], "netlist ends early")
        if value is not None and token[1] != value:
            self.fail(token[2], "expected '%s', found '%s'" % (value, token[1]))
        if kinds is not None and token[0] not in kinds:
            self.fail(token[2], "expected a name, found '%s'" % token[1])
        self.position += 1
        return token

    def identifier(self):
        kind, value, _ = self.take(kinds=("name", "escaped"))
        return value if kind == "name" else value[1:]

    def range(self):
        self.take("[")
        msb = int(self.take(kinds=("number",))[1])
        self.take(":")
        lsb = int(self.take(kinds=("number",))[1])
        self.take("]")
        return msb, lsb

    def parse(self):
        netlist = Netlist()
        while self.peek()[0] != "end":
            kind, value, offset = self.peek()
            if value != "module":
                self.fail(offset, "expected 'module', found '%s'" % value)
            if netlist.top is not None:
                self.fail(offset, "second module %s: the netlist is not flat" % value)
            self.module(netlist)
        if netlist.top is None:
            raise CannotRun("%s: no module" % self.path)
        return netlist

    def module(self, netlist):
        self.take("module")
        netlist.top = self.identifier()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in DECLARATIONS:
                    self.fail(self.peek()[2], "ANSI port list is not read")
                self.identifier()
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

        while True:
            kind, value, offset = self.peek()
            if value == "endmodule" and kind == "name":
                self.take()
                return
            if kind == "name" and value in DECLARATIONS:
                self.declaration(netlist)
            elif kind == "name" and value == "assign":
                self.assign(netlist)
            elif kind == "name":
                self.instance(netlist)
            else:
                self.fail(offset, "statement not read: '%s'" % value)

    def declaration(self, netlist):
        direction = self.take()[1]
        bits = None
        if self.peek()[1] == "[":
            bits = self.range()
        while True:
            name = self.identifier()
            if bits is not None:
                netlist.ranges[name] = bits
            if direction != "wire":
                netlist.ports[name] = direction
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def assign(self, netlist):
        offset = self.take("assign")[2]
        left = self.expression(netlist)
        self.take("=")
        right = self.expression(netlist)
        self.take(";")
        if len(left) != len(right):
            self.fail(offset, "assign of %d bits from %d" % (len(left), len(right)))
        netlist.aliases.extend(zip(left, right))

    def instance(self, netlist):
        cell = self.identifier()
        if self.peek()[1] == "#":
            self.fail(self.peek()[2], "parameters of %s are not read" % cell)
        offset = self.peek()[2]
        name = self.identifier()
        if name in netlist.instances:
            self.fail(offset, "instance %s twice" % name)
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail(self.peek()[2], "connection by position on %s" % name)
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(netlist)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        netlist.instances[name] = (cell, pins)

    def expression(self, netlist):
        """Bits of a net, a select, a constant or a concatenation."""
        kind, value, offset = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(netlist))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind in ("constant", "number"):
            self.take()
            return ["'const'"] * constant_width(value)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take(kinds=("number",))[1])
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take(kinds=("number",))[1])
            self.take("]")
            return ["%s[%d]" % (name, bit) for bit in span(high, low)]
        if name in netlist.ranges:
            return ["%s[%d]" % (name, bit) for bit in span(*netlist.ranges[name])]
        return [name]


def span(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


def constant_width(value):
    if "'" not in value:
        return 1
    width = value.split("'")[0].strip()
    return int(width) if width else 1


def read_netlist(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise CannotRun("cannot read netlist %s: %s" % (path, error.strerror))
    if not text.strip():
        raise CannotRun("netlist %s is empty" % path)
    return Parser(path, text).parse()


# ----------------------------------------------------------------------------
# Clock trace
# ----------------------------------------------------------------------------
class Trace:
    def __init__(self, netlist):
        self.netlist = netlist
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        for name, (cell, pins) in netlist.instances.items():
            for pin, bits in pins.items():
                for bit in bits:
                    if pin in OUTPUT_PINS:
                        self.drivers[bit].append((name, pin))
                    else:
                        self.loads[bit].append((name, pin))
        self.alias_loads = defaultdict(list)
        for left, right in netlist.aliases:
            self.alias_loads[right].append(left)
            self.drivers[left].append(("assign", right))

        # net: (port, gates nearest first)
        self.source = {}
        self.tree = set()
        self.gates = {}
        self.other_loads = Counter()
        for port in CLOCK_PORTS:
            if netlist.ports.get(port) != "input":
                raise CannotRun("clock port %s is not an input of %s" % (port, netlist.top))
            self.walk(port)

    def walk(self, port):
        pending = [(port, ())]
        while pending:
            net, gates = pending.pop()
            if net in self.source:
                if self.source[net][0] != port:
                    raise CannotRun("net %s is reached from both %s and %s"
                                    % (net, self.source[net][0], port))
                continue
            self.source[net] = (port, gates)
            for alias in self.alias_loads.get(net, ()):
                pending.append((alias, gates))
            for name, pin in self.loads.get(net, ()):
                cell, pins = self.netlist.instances[name]
                if is_kind(cell, TREE_PREFIX) and pin == "A":
                    self.tree.add(name)
                    pending.extend((bit, gates) for bit in pins.get("Y", ()))
                elif is_kind(cell, GATE_PREFIX) and pin == "CLK":
                    self.gates[name] = (port, gates)
                    pending.extend((bit, (name,) + gates) for bit in pins.get("GCLK", ()))
                elif is_kind(cell, FLOP_PREFIX) and pin == FLOP_CLOCK:
                    pass
                elif is_kind(cell, SRAM_PREFIX) and pin == SRAM_CLOCK:
                    pass
                else:
                    self.other_loads[(cell.split("_")[0], pin)] += 1

    def describe_driver(self, net):
        drivers = self.drivers.get(net, [])
        if not drivers:
            if net in self.netlist.ports:
                return "port %s" % net
            return "nothing"
        return ", ".join("%s/%s (%s)" % (name, pin, self.netlist.instances[name][0]
                                         if name in self.netlist.instances else "assign")
                         for name, pin in drivers)

    def clock_of(self, name, pin):
        """Source port and gates of one clock pin; fails if untraced."""
        cell, pins = self.netlist.instances[name]
        bits = pins.get(pin)
        if not bits or len(bits) != 1 or bits[0] == "'const'":
            raise CannotRun("%s (%s) has no clock net on pin %s" % (name, cell, pin))
        net = bits[0]
        if net not in self.source:
            raise CannotRun("clock pin %s/%s (%s) is on net %s, driven by %s, "
                            "which no trace from %s reaches"
                            % (name, pin, cell, net, self.describe_driver(net),
                               " or ".join(CLOCK_PORTS)))
        return net, self.source[net]


# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
class Coverage:
    def __init__(self, netlist, trace):
        self.netlist = netlist
        self.trace = trace
        self.flops = {}
        self.srams = {}
        self.gate_flops = Counter()
        self.gate_srams = Counter()
        self.gate_modules = defaultdict(Counter)
        failures = []
        for name, (cell, pins) in sorted(netlist.instances.items()):
            if is_kind(cell, FLOP_PREFIX):
                target, pin = self.flops, FLOP_CLOCK
            elif is_kind(cell, SRAM_PREFIX):
                target, pin = self.srams, SRAM_CLOCK
            else:
                continue
            try:
                net, (port, gates) = trace.clock_of(name, pin)
            except CannotRun as error:
                failures.append(str(error))
                continue
            target[name] = (net, port, gates)
            if gates and target is self.flops:
                self.gate_flops[gates[0]] += 1
            elif gates:
                self.gate_srams[gates[0]] += 1

            # Gates above nested ones take the module of the flops below them
            if target is self.flops:
                for gate in gates:
                    self.gate_modules[gate][module_of(name, netlist.top)] += 1
        if failures:
            raise CannotRun("%d clock pins not traced to a clock port, first: %s"
                            % (len(failures), failures[0]))
        if not self.flops:
            raise CannotRun("no flops (%s*) in the netlist" % "*, ".join(FLOP_PREFIX))

    def gate_module(self, gate):
        modules = self.gate_modules.get(gate)
        if modules:
            return modules.most_common(1)[0][0]
        return "(no flops)"


def coverage_report(coverage, out):
    rows = defaultdict(Counter)
    for name, (net, port, gates) in coverage.flops.items():
        row = rows[module_of(name, coverage.netlist.top)]
        row["flops"] += 1
        if gates:
            row[gate_kind(gates[0])] += 1
        if len(gates) > 1:
            row["nested"] += 1
    gate_rows = defaultdict(Counter)
    for gate in coverage.trace.gates:
        gate_rows[coverage.gate_module(gate)][gate_kind(gate) + "_gates"] += 1

    out.append("Gating coverage by module (flops counted at their nearest gate)")
    out.append("")
    header = "%-40s %7s %7s %9s %7s %6s %9s %7s" % (
        "module", "flops", "hand", "inferred", "other", "cover%", "g.hand", "g.infer")
    out.append(header)
    out.append("-" * len(header))
    total = Counter()
    for module in sorted(set(rows) | set(gate_rows)):
        row = rows[module] + gate_rows[module]
        total += row
        out.append(coverage_line(module, row))
    out.append("-" * len(header))
    out.append(coverage_line("total", total))
    out.append("")

    gates = coverage.trace.gates
    kinds = Counter(gate_kind(gate) for gate in gates)
    out.append("Clock gates: %d hand, %d inferred, %d other; flops behind two or more gates: %d"
               % (kinds["hand"], kinds["inferred"], kinds["other"], total["nested"]))
    out.append("SRAMs: %d, behind a gate: %d" % (
        len(coverage.srams), sum(1 for entry in coverage.srams.values() if entry[2])))
    ports = Counter(port for net, port, gates in coverage.flops.values())
    out.append("Flops by clock port: %s" % ", ".join(
        "%s %d" % (port, ports[port]) for port in CLOCK_PORTS))
    tree = Counter(coverage.netlist.instances[name][0].split("_")[0] for name in coverage.trace.tree)
    out.append("Clock tree cells: %d (%s)" % (
        len(coverage.trace.tree), ", ".join("%s %d" % item for item in sorted(tree.items())) or "none"))
    if coverage.trace.other_loads:
        out.append("Other pins on clock nets: %s" % ", ".join(
            "%s/%s %d" % (cell, pin, count)
            for (cell, pin), count in sorted(coverage.trace.other_loads.items())))
    out.append("")

    out.append("Flops per gate (nearest gate)")
    out.append("")
    header = "%-10s %7s %9s %9s" % ("flops", "hand", "inferred", "other")
    out.append(header)
    out.append("-" * len(header))
    histogram = defaultdict(Counter)
    for gate in gates:
        count = coverage.gate_flops[gate]
        for low, high in HISTOGRAM:
            if count >= low and (high is None or count <= high):
                histogram[(low, high)][gate_kind(gate)] += 1
                break
    for low, high in HISTOGRAM:
        label = str(low) if low == high else ("%d-%d" % (low, high) if high else "%d+" % low)
        bucket = histogram[(low, high)]
        out.append("%-10s %7d %9d %9d" % (label, bucket["hand"], bucket["inferred"], bucket["other"]))
    out.append("-" * len(header))
    out.append("%-10s %7d %9d %9d" % ("gates", kinds["hand"], kinds["inferred"], kinds["other"]))
    for kind in ("hand", "inferred"):
        counts = [coverage.gate_flops[gate] for gate in gates if gate_kind(gate) == kind]
        if counts:
            counts.sort()
            out.append("%s gates: %d flops, mean %.1f, median %d, min %d, max %d, "
                       "gates driving SRAMs only: %d"
                       % (kind, sum(counts), sum(counts) / len(counts), counts[len(counts) // 2],
                          counts[0], counts[-1],
                          sum(1 for gate in gates if gate_kind(gate) == kind
                              and not coverage.gate_flops[gate] and coverage.gate_srams[gate])))
            enables = Counter()
            for gate in gates:
                if gate_kind(gate) == kind:
                    enables[tuple(coverage.netlist.instances[gate][1].get("ENA", ()))] += coverage.gate_flops[gate]
            shared = sorted(enables.values())
            out.append("%s gates: %d enable nets, flops per enable net: median %d, min %d, max %d"
                       % (kind, len(shared), shared[len(shared) // 2], shared[0], shared[-1]))
    out.append("")


def coverage_line(module, row):
    gated = row["hand"] + row["inferred"] + row["other"]
    share = 100.0 * gated / row["flops"] if row["flops"] else 0.0
    return "%-40s %7d %7d %9d %7d %6.1f %9d %7d" % (
        module, row["flops"], row["hand"], row["inferred"], row["other"], share,
        row["hand_gates"], row["inferred_gates"])


# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
ACTIVITY = re.compile(r'^set\s+"::so::activity\((?P<name>.+)\)"\s+\{(?P<rate>\S+)\s+(?P<duty>\S+)\}\s*$')


# The table is followed by a short loop that applies it, naming each pin as
# INSTANCE.PIN with backslashes dropped. A table line after that code, or a
# long tail, means the file is not the expected one.
ACTIVITY_TAIL = 20


def read_activity(path):
    """Toggle rate per port or pin (INSTANCE.PIN), Tcl escapes removed."""
    rates = {}
    tail = 0
    try:
        with open(path) as source:
            for number, line in enumerate(source, 1):
                if not line.strip() or line.startswith("#"):
                    continue
                match = ACTIVITY.match(line)
                if not match and line.startswith("set ") or match and tail:
                    raise CannotRun("%s:%d: line not read: %s" % (path, number, line.strip()[:80]))
                if not match:
                    tail += 1
                    if tail > ACTIVITY_TAIL:
                        raise CannotRun("%s:%d: more than %d lines after the table"
                                        % (path, number, ACTIVITY_TAIL))
                    continue
                name = re.sub(r"\\(.)", r"\1", match.group("name"))
                try:
                    rates[name] = float(match.group("rate"))
                except ValueError:
                    raise CannotRun("%s:%d: toggle rate not a number" % (path, number))
    except OSError as error:
        raise CannotRun("cannot read activity %s: %s" % (path, error.strerror))
    if not rates:
        raise CannotRun("activity %s is empty" % path)
    return rates


def activity_report(coverage, rates, out):
    trace = coverage.trace
    port_rates = {}
    for port in CLOCK_PORTS:
        if not rates.get(port):
            raise CannotRun("activity has no toggle rate for clock port %s" % port)
        port_rates[port] = rates[port]

    # The gates' outputs must be there, or gating would read as zero
    missing = sorted(gate for gate in trace.gates if gate + ".GCLK" not in rates)
    if missing:
        raise CannotRun("activity has no GCLK rate for %d of %d clock gates, first: %s.GCLK"
                        % (len(missing), len(trace.gates), missing[0]))

    rows = defaultdict(lambda: [0, 0.0, 0.0])
    removed = Counter()
    from_pin = 0
    differing = 0
    for name, (net, port, gates) in coverage.flops.items():
        full = port_rates[port]
        source = rates[gates[0] + ".GCLK"] if gates else full
        rate = rates.get(name + "." + FLOP_CLOCK)
        if rate is None:
            rate = driver_rate(trace, net, rates)
        else:
            from_pin += 1
        if rate is None:
            raise CannotRun("activity has no rate for %s.%s nor for the driver of net %s"
                            % (name, FLOP_CLOCK, net))
        if abs(rate - source) > RATE_TOLERANCE * full:
            differing += 1
        row = rows[module_of(name, coverage.netlist.top)]
        row[0] += 1
        row[1] += rate
        row[2] += full
        removed[gate_kind(gates[0]) if gates else "none"] += full - rate

    out.append("Clock edges removed at flop clock pins, against each flop's own clock port")
    out.append("")
    header = "%-40s %7s %10s" % ("module", "flops", "removed%")
    out.append(header)
    out.append("-" * len(header))
    total = [0, 0.0, 0.0]
    for module in sorted(rows):
        count, rate, full = rows[module]
        total = [total[0] + count, total[1] + rate, total[2] + full]
        out.append("%-40s %7d %10.2f" % (module, count, 100.0 * (1.0 - rate / full)))
    out.append("-" * len(header))
    out.append("%-40s %7d %10.2f" % ("total", total[0], 100.0 * (1.0 - total[1] / total[2])))
    out.append("")
    out.append("Removed by hand gates %.2f%%, by inferred gates %.2f%%, by other gates %.2f%%, "
               "ungated flops %.2f%%" % tuple(100.0 * removed[kind] / total[2]
                                             for kind in ("hand", "inferred", "other", "none")))
    out.append("Clock port rates: %s (toggles/s)" % ", ".join(
        "%s %.4g" % (port, port_rates[port]) for port in CLOCK_PORTS))
    out.append("Flop rates read at the flop's clock pin: %d of %d; from the net's driver: %d"
               % (from_pin, total[0], total[0] - from_pin))
    out.append("Flops whose clock pin rate differs from their gate or port by over %.0f%%: %d"
               % (100 * RATE_TOLERANCE, differing))
    out.append("")

    out.append("Clock gates by share of clock edges passed (GCLK against CLK source)")
    out.append("")
    header = "%-12s %7s %9s %12s" % ("passed", "hand", "inferred", "flops")
    out.append(header)
    out.append("-" * len(header))
    bins = defaultdict(Counter)
    edges = [0.05, 0.1, 0.2, 0.3, 0.5, 0.7, 0.9, 1.01]
    for gate, (port, parents) in trace.gates.items():
        upstream = rates[parents[0] + ".GCLK"] if parents else port_rates[port]
        share = rates[gate + ".GCLK"] / upstream if upstream else 0.0
        for edge in edges:
            if share < edge:
                bins[edge][gate_kind(gate)] += 1
                bins[edge]["flops"] += coverage.gate_flops[gate]
                break
    low = 0.0
    for edge in edges:
        label = "%.2f-%.2f" % (low, min(edge, 1.0))
        out.append("%-12s %7d %9d %12d" % (label, bins[edge]["hand"], bins[edge]["inferred"],
                                           bins[edge]["flops"]))
        low = edge
    out.append("")


def driver_rate(trace, net, rates):
    for name, pin in trace.drivers.get(net, ()):
        if name + "." + pin in rates:
            return rates[name + "." + pin]
    return rates.get(net) if net in trace.netlist.ports else None


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES       = ["flops", "clock tree", "clock gates", "SRAMs", "other logic"]


def power_report(coverage, path, out):
    sums = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    counts = Counter()
    seen = set()
    try:
        with open(path) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header != POWER_COLUMNS:
                raise CannotRun("%s: header is not %s" % (path, " ".join(POWER_COLUMNS)))
            for number, line in enumerate(table, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(POWER_COLUMNS):
                    raise CannotRun("%s:%d: %d fields" % (path, number, len(fields)))
                name, cell = fields[0], fields[1]
                try:
                    values = [float(field) for field in fields[2:]]
                except ValueError:
                    raise CannotRun("%s:%d: power not a number" % (path, number))
                group = power_class(coverage, name, cell)
                seen.add(name)
                counts[group] += 1
                for position, value in enumerate(values):
                    sums[group][position] += value
                    sums["file"][position] += value
    except OSError as error:
        raise CannotRun("cannot read power table %s: %s" % (path, error.strerror))
    if not counts:
        raise CannotRun("power table %s has no instances" % path)

    netlist_cells = set(coverage.flops) | set(coverage.srams) | coverage.trace.tree | set(coverage.trace.gates)
    missing = sorted(netlist_cells - seen)
    if missing:
        raise CannotRun("%d flops, SRAMs or clock cells of the netlist are not in %s, first: %s"
                        % (len(missing), path, missing[0]))

    total = sums["file"][3]
    out.append("Power by class (mW)")
    out.append("")
    header = "%-14s %8s %10s %10s %10s %10s %7s" % (
        "class", "cells", "internal", "switching", "leakage", "total", "share%")
    out.append(header)
    out.append("-" * len(header))
    added = [0.0, 0.0, 0.0, 0.0]
    for group in CLASSES:
        values = sums[group]
        added = [a + b for a, b in zip(added, values)]
        out.append("%-14s %8d %10.3f %10.3f %10.3f %10.3f %7.2f" % (
            group, counts[group], *[1e3 * value for value in values], 100.0 * values[3] / total))
    out.append("-" * len(header))
    out.append("%-14s %8d %10.3f %10.3f %10.3f %10.3f %7.2f" % (
        "sum", sum(counts.values()), *[1e3 * value for value in added], 100.0 * added[3] / total))
    out.append("%-14s %8s %10.3f %10.3f %10.3f %10.3f" % (
        "file total", "", *[1e3 * value for value in sums["file"]]))
    out.append("")
    out.append("Sum of classes %.6f mW against the file's total_w %.6f mW (difference %.3g mW)"
               % (1e3 * added[3], 1e3 * total, 1e3 * (added[3] - total)))
    out.append("")


def power_class(coverage, name, cell):
    if is_kind(cell, FLOP_PREFIX):
        return "flops"
    if is_kind(cell, GATE_PREFIX):
        return "clock gates"
    if is_kind(cell, SRAM_PREFIX):
        return "SRAMs"
    if name in coverage.trace.tree:
        return "clock tree"
    return "other logic"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Clock gating coverage of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--activity", help="per pin activity of the workload (Tcl)")
    parser.add_argument("--power", help="per instance power (TSV)")
    parser.add_argument("--out", help="report file (default: standard output)")
    options = parser.parse_args()

    out = ["Clock gating report of %s" % options.netlist, ""]
    try:
        netlist = read_netlist(options.netlist)
        trace = Trace(netlist)
        coverage = Coverage(netlist, trace)
        coverage_report(coverage, out)
        if options.activity:
            activity_report(coverage, read_activity(options.activity), out)
        if options.power:
            power_report(coverage, options.power, out)
    except CannotRun as error:
        print("FAIL gating report: %s" % error, file=sys.stderr)
        return 1

    text = "\n".join(out) + "\n"
    if not options.out:
        sys.stdout.write(text)
        return 0
    with open(options.out, "w") as report:
        report.write(text)
    for line in out:
        if line.startswith(("total ", "Clock gates:", "Removed by", "Sum of classes")):
            print("gating: %s" % " ".join(line.split()))
    print("gating: report in %s" % options.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
