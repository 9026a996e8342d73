#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eqcheck_swap_gate.py  Netlist with one port's NOR2 made a NAND2
# ------------------------------------------------------------------------------
"""Copies a netlist with the gate that drives the given output port, through
buffers and inverters, changed between NOR2 and NAND2 of the same size and
threshold. Exit 0 when swapped, 2 when no such gate drives the port."""

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN      = re.compile(r"\.(\w+)\(([^()]*)\)")
SWAPS    = {"NOR2": "NAND2", "NAND2": "NOR2"}
SIZES    = {"xp33", "xp67", "x1", "x1p5", "x2"}
PASSING  = ("BUF", "INV", "HB")


def main(source, target, port):
    text = open(source).read()

    drivers = {}
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match[3])}
        if "Y" in pins:
            drivers[pins["Y"]] = (match, pins)

    # Back from the port through buffers and inverters
    net = port
    while net in drivers:
        match, pins = drivers[net]
        if not match[1].startswith(PASSING):
            break
        net = pins.get("A")
    else:
        print(f"swap: no gate drives {port}")
        return 2

    cell = re.fullmatch(r"(NOR2|NAND2)(\w+?)(_ASAP7_75t_\w+)", match[1])
    if not cell or cell[2] not in SIZES:
        print(f"swap: {port} is driven by {match[1]} {match[2]}, which has no NOR2 or NAND2 twin")
        return 2
    swapped = SWAPS[cell[1]] + cell[2] + cell[3]

    start = match.start(1)
    with open(target, "w") as out:
        out.write(text[:start] + swapped + text[start + len(match[1]):])
    print(f"swap: {match[2]} driving {port}, {match[1]} made {swapped}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: eqcheck_swap_gate.py NETLIST OUT PORT")
    sys.exit(main(*sys.argv[1:]))
