#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_report.py  Where the hold buffers of a routed netlist end
# ----------------------------------------------------------------------------
# Follows each chain of hold buffers (instances named holdN by the layout's
# hold repair) to the pins that it feeds, and sorts those pins by kind: flop
# data or scan input, behind a clock gate or not, SRAM, other logic or port.
# For every scan hop (a flop's scan input fed by another flop's output through
# buffers only) it counts the hold buffers on the hop, by whether the two
# flops take their clock from the same branch (the same nearest clock gate, or
# both ungated) or from different ones.
import argparse
import re
import sys
from collections import Counter

from gating_report import (CannotRun, Coverage, OUTPUT_PINS, SRAM_PREFIX, Trace,
                           is_kind, read_netlist)

HOLD_NAME   = re.compile(r"(^|\.)hold\d+$")
PASS_PREFIX = ("BUF", "HB", "INV", "CKINV")
SCAN_PIN    = "SI"


def hold_ends(netlist, trace, hold):
    """Pins fed by the hold buffers, each once, through chains of them."""
    ends = set()
    for name in hold:
        _, pins = netlist.instances[name]
        pending = list(pins.get("Y", ()))
        if not pending:
            raise CannotRun("hold buffer %s has no output net" % name)
        seen = set()
        loads = 0
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            pending.extend(trace.alias_loads.get(net, ()))
            if netlist.ports.get(net.split("[")[0]) == "output":
                ends.add(("port", net))
                loads += 1
            for load, pin in trace.loads.get(net, ()):
                loads += 1
                if load in hold:
                    pending.extend(netlist.instances[load][1].get("Y", ()))
                else:
                    ends.add((load, pin))
        if not loads:
            raise CannotRun("hold buffer %s drives nothing" % name)
    return ends


def end_kind(netlist, coverage, name, pin):
    if name == "port":
        return "output port"
    cell = netlist.instances[name][0]
    if name in coverage.flops:
        gated = "gated" if coverage.flops[name][2] else "ungated"
        role = "scan input" if pin == SCAN_PIN else "data"
        return "flop %s, %s" % (role, gated)
    if is_kind(cell, SRAM_PREFIX):
        return "SRAM input"
    return "other logic (%s)" % cell.split("_")[0]


def scan_hops(netlist, coverage, hold):
    """(same branch?, hold buffers on the hop) for every flop-to-flop scan hop."""
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, bits in pins.items():
            if pin in OUTPUT_PINS:
                for bit in bits:
                    drivers[bit] = name
    hops = Counter()
    buffers = Counter()
    for name, (net, port, gates) in coverage.flops.items():
        bits = netlist.instances[name][1].get(SCAN_PIN)
        if not bits or bits[0].startswith("'") or bits[0] not in drivers:
            continue
        source, count, net = None, 0, bits[0]
        for _ in range(1000):
            driver = drivers.get(net)
            if driver is None:
                break
            cell, pins = netlist.instances[driver]
            if driver in hold or is_kind(cell, PASS_PREFIX):
                count += driver in hold
                net = pins["A"][0]
                continue
            source = driver
            break
        if source not in coverage.flops:
            continue
        branch = coverage.flops[source][2][:1] == gates[:1]
        key = "same clock branch" if branch else "different clock branches"
        hops[key] += 1
        buffers[key] += count
    return hops, buffers


def main():
    parser = argparse.ArgumentParser(description="Ends of the hold buffers of a flat netlist")
    parser.add_argument("netlist")
    options = parser.parse_args()
    try:
        netlist = read_netlist(options.netlist)
        trace = Trace(netlist)
        coverage = Coverage(netlist, trace)
        hold = {name for name in netlist.instances if HOLD_NAME.search(name)}
        if not hold:
            raise CannotRun("no hold buffers (holdN) in %s" % options.netlist)
        ends = hold_ends(netlist, trace, hold)
        hops, buffers = scan_hops(netlist, coverage, hold)
        if not hops:
            raise CannotRun("no scan hops between flops found")
    except CannotRun as error:
        print("FAIL hold report: %s" % error, file=sys.stderr)
        return 1

    print("Hold buffers of %s: %d" % (options.netlist, len(hold)))
    print("")
    print("%-36s %8s" % ("Pins fed by hold buffers", "pins"))
    kinds = Counter(end_kind(netlist, coverage, name, pin) for name, pin in ends)
    for kind, count in sorted(kinds.items()):
        print("%-36s %8d" % (kind, count))
    print("%-36s %8d" % ("total", len(ends)))
    print("")
    flops = Counter("gated" if value[2] else "ungated" for value in coverage.flops.values())
    fed_flops = {}
    for name, _ in ends:
        if name in coverage.flops:
            fed_flops[name] = "gated" if coverage.flops[name][2] else "ungated"
    per_flop = Counter(fed_flops.values())
    print("%-12s %8s %18s" % ("Flops", "count", "fed by hold buf."))
    for kind in ("gated", "ungated"):
        share = 100.0 * per_flop[kind] / flops[kind] if flops[kind] else 0.0
        print("%-12s %8d %11d %5.1f%%" % (kind, flops[kind], per_flop[kind], share))
    print("")
    print("%-26s %8s %14s %8s" % ("Scan hops", "hops", "hold buffers", "per hop"))
    for key in ("same clock branch", "different clock branches"):
        rate = float(buffers[key]) / hops[key] if hops[key] else 0.0
        print("%-26s %8d %14d %8.2f" % (key, hops[key], buffers[key], rate))
    return 0


if __name__ == "__main__":
    sys.exit(main())
