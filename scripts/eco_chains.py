#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_chains.py  Chain table of an ECO layout
# ------------------------------------------------------------------------------
"""Writes the chain table of a release 1.3 layout: the release 1.2 table of
its outline with each spare flop of the scan hops put between its two
neighbours, and with the stored polarity of its pairing. Exit 0 when the
table is written, 1 when a hop's neighbours are not adjacent in the release
table, the hops and the pairing list disagree, or an input cannot be read."""

import argparse
import re
import sys
from collections import defaultdict

COLUMNS = ["chain", "clock", "position", "instance", "stored"]

# The record's polarity is that of QN against the register, so an inverted
# QN stores the value itself
STORED = {"inverted": "value", "same": "complement"}


class Fault(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def rows(path, width):
    """Tab-separated rows of a generated table, comments left out."""
    found = []
    with open(path) as table:
        for number, line in enumerate(table, start=1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != width:
                raise Fault(f"{path}:{number}: cannot read '{line.strip()}'")
            found.append((number, fields))
    return found


# ==============================================================================
# Inputs
# ==============================================================================

def read_release(path):
    chains = defaultdict(list)
    clocks = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Fault(f"{path}: header is {header}, not {COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or not fields[0].isdigit() or not fields[2].isdigit():
                raise Fault(f"{path}:{number}: cannot read '{line.strip()}'")
            chain, clock, position = int(fields[0]), fields[1], int(fields[2])
            if clocks.setdefault(chain, clock) != clock:
                raise Fault(f"{path}:{number}: chain {chain} is on two clocks")
            if position != len(chains[chain]):
                raise Fault(f"{path}:{number}: chain {chain} position {position} out of order")
            chains[chain].append((plain(fields[3]), fields[4]))
    if not chains:
        raise Fault(f"{path}: no chains")
    return chains, clocks


def read_pairing(path):
    pairing = {}
    for number, (spare, register, polarity) in rows(path, 3):
        if not spare.startswith("spare_") or polarity not in STORED:
            raise Fault(f"{path}:{number}: {spare} paired with {register} at polarity '{polarity}'")
        if spare in pairing:
            raise Fault(f"{path}:{number}: {spare} is paired twice")
        pairing[spare] = STORED[polarity]
    if not pairing:
        raise Fault(f"{path}: no pairs")
    return pairing


def read_hops(path, chains, pairing):
    """Inserted flop after each release position, by chain."""
    inserted = defaultdict(dict)
    seen = set()
    for number, fields in rows(path, 5):
        chain, position, before, flop, after = fields
        if not chain.isdigit() or not position.isdigit():
            raise Fault(f"{path}:{number}: cannot read chain '{chain}' position '{position}'")
        chain, position = int(chain), int(position)
        members = chains.get(chain, [])
        if position + 1 >= len(members):
            raise Fault(f"{path}:{number}: chain {chain} has no positions {position} and {position + 1}")
        found = (members[position][0], members[position + 1][0])
        if found != (before, after):
            raise Fault(f"{path}:{number}: {before} and {after} are not adjacent at chain {chain} "
                        f"position {position}, which holds {found[0]} then {found[1]}")
        if position in inserted[chain]:
            raise Fault(f"{path}:{number}: chain {chain} position {position} takes two flops")
        if flop not in pairing:
            raise Fault(f"{path}:{number}: {flop} is in no pair")
        if flop in seen:
            raise Fault(f"{path}:{number}: {flop} is inserted twice")
        seen.add(flop)
        inserted[chain][position] = flop
    unplaced = sorted(set(pairing) - seen)
    if unplaced:
        raise Fault(f"{path}: {len(unplaced)} paired flops are on no hop, such as {unplaced[0]}")
    return inserted


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--release", required=True, help="the outline's release 1.2 chain table")
    parser.add_argument("--hops", required=True)
    parser.add_argument("--pairing", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        chains, clocks = read_release(arguments.release)
        pairing = read_pairing(arguments.pairing)
        inserted = read_hops(arguments.hops, chains, pairing)
        listed = {name for members in chains.values() for name, _ in members}
        already = sorted(set(pairing) & listed)
        if already:
            raise Fault(f"{arguments.release}: {already[0]} is on a chain already")

        lines = ["\t".join(COLUMNS)]
        for chain in sorted(chains):
            members = []
            for position, member in enumerate(chains[chain]):
                members.append(member)
                if position in inserted[chain]:
                    flop = inserted[chain][position]
                    members.append((flop, pairing[flop]))
            for position, (name, stored) in enumerate(members):
                lines.append(f"{chain}\t{clocks[chain]}\t{position}\t{escaped(name)}\t{stored}")
        with open(arguments.out, "w") as table:
            table.write("\n".join(lines) + "\n")
    except (Fault, OSError) as error:
        print(f"FAIL {error}")
        return 1

    for chain in sorted(inserted):
        if inserted[chain]:
            print(f"eco chains: chain {chain:2d}  {len(chains[chain]):5d} + {len(inserted[chain])} flops")
    print(f"eco chains: {len(pairing)} spare flops inserted, {len(listed) + len(pairing)} flops "
          f"in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
