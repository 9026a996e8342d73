#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_swap_nets.py  Netlist with two patch connections swapped
# ------------------------------------------------------------------------------
"""Copies a netlist with the nets of two rows of the ECO patch table swapped.
Each row is given as INSTANCE/PIN, or as a new net of the patch for its
first row on an input pin. A row must connect a new net of the patch and
must hold that net in the netlist. Exit 0 when swapped, 2 otherwise."""

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)


OUTPUTS = ("Y", "QN", "Q")


def patch_nets(path):
    nets = {}
    with open(path) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            instance, pin, connection = line.rstrip("\n").split("\t")
            kind, _, net = connection.partition(":")
            if kind == "new":
                nets[f"{instance}/{pin}"] = net
    return nets


def first_load(nets, net):
    for row, name in nets.items():
        if name == net and row.rpartition("/")[2] not in OUTPUTS:
            return row
    return net


def main(patch, source, target, *given):
    nets = patch_nets(patch)
    rows = [row if "/" in row else first_load(nets, row) for row in given]
    text = open(source).read()

    instances = {}
    for match in INSTANCE.finditer(text):
        instances[match[2].strip().lstrip("\\")] = match

    edits = []
    for row in rows:
        instance, _, pin = row.rpartition("/")
        if row not in nets:
            print(f"swap: {row} is no row of {patch} with a new net")
            return 2
        match = instances.get(instance)
        if not match:
            print(f"swap: no instance {instance} in {source}")
            return 2
        found = re.search(r"\." + pin + r"\(\s*([^()]*?)\s*\)", match[3])
        if not found or found[1] != nets[row]:
            print(f"swap: {row} holds {found[1] if found else 'nothing'} in {source}, "
                  f"not {nets[row]} of the patch")
            return 2
        edits.append((match.start(3) + found.start(1), match.start(3) + found.end(1), found[1]))
    if len({net for _, _, net in edits}) != 2:
        print(f"swap: {' and '.join(rows)} hold the same net")
        return 2

    first, second = sorted(edits)
    text = text[:first[0]] + second[2] + text[first[1]:second[0]] + first[2] + text[second[1]:]
    with open(target, "w") as out:
        out.write(text)
    print(f"swap: {rows[0]} takes {nets[rows[1]]} and {rows[1]} takes {nets[rows[0]]}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 6:
        sys.exit("usage: eco_swap_nets.py PATCH NETLIST OUT INSTANCE/PIN INSTANCE/PIN")
    sys.exit(main(*sys.argv[1:]))
