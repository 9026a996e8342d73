#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_figures.py  Spare cells used and wire reach of an ECO
# ------------------------------------------------------------------------------
"""Counts the spare cells that the patch table uses and leaves, by master,
and gives, for each ECO layout, the largest distance from a used spare cell
to a cell on one of its nets (its fan-in and fan-out). Exit 1 on a DEF or
patch table that cannot be read, or on a patch cell that a layout lacks."""

import argparse
import re
import sys
from collections import Counter, defaultdict

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;", re.M)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = UNITS.search(text)
    nets_section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not units or not nets_section:
        fail(f"cannot read {path}: no UNITS or NETS section")
    scale = float(units.group(1))
    cells = {plain(name): (master, int(x) / scale, int(y) / scale)
             for name, master, x, y in COMPONENT.findall(text)}
    nets = defaultdict(set)
    for statement in re.findall(r"^\s*- .*?;\n", nets_section.group(1), re.M | re.S):
        name = plain(statement.split()[1])
        for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
            if instance != "PIN":
                nets[name].add(plain(instance))
    return cells, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patch", required=True)
    parser.add_argument("layouts", nargs="+", help="OUTLINE=DEF of each ECO layout")
    arguments = parser.parse_args()

    try:
        rows = [line.rstrip("\n").split("\t") for line in open(arguments.patch) if not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {arguments.patch}: {error}")
    if any(len(row) != 3 for row in rows) or not rows:
        fail(f"cannot read {arguments.patch}: a row without three fields")
    used = sorted({row[0] for row in rows if row[0].startswith("spare_")})

    first = True
    for item in arguments.layouts:
        outline, path = item.split("=", 1)
        cells, nets = read_def(path)
        missing = [name for name in used if name not in cells]
        if missing:
            fail(f"{path} lacks patch cell {missing[0]}")
        if first:
            spares = {name: cells[name][0] for name in cells if name.startswith("spare_")}
            taken = Counter(spares[name] for name in used)
            stock = Counter(spares.values())
            print(f"{'master':<24} {'used':>6} {'left':>6}")
            for master in sorted(stock):
                print(f"{master:<24} {taken[master]:>6} {stock[master] - taken[master]:>6}")
            print(f"{'all':<24} {sum(taken.values()):>6} {sum(stock.values()) - sum(taken.values()):>6}")
            first = False
        members = defaultdict(set)
        for net, instances in nets.items():
            for instance in instances:
                if instance in used:
                    members[instance].add(net)
        reach, worst = 0.0, ("-", "-")
        for name in used:
            _, x, y = cells[name]
            for net in members[name]:
                for other in nets[net] - {name}:
                    if other not in cells:
                        fail(f"{path}: net {net} names {other}, which COMPONENTS lacks")
                    _, u, v = cells[other]
                    length = abs(x - u) + abs(y - v)
                    if length > reach:
                        reach, worst = length, (name, other)
        print(f"{outline}: largest distance from a used spare to its fan-in or fan-out "
              f"{reach:.1f} um ({worst[0]} to {worst[1]})")


if __name__ == "__main__":
    main()
