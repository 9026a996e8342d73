#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_table.py  Chain table and flop probes for the shift testbench
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

CHAINS = 16
CLOCKS = {"clk": 0, "axi_clk": 1}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


class CannotRun(Exception):
    pass


def unescape(name):
    """Chain file names carry the database's escapes (\\[ for [)."""
    return re.sub(r"\\(.)", r"\1", name)


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read_netlist(path):
    """Master and pin connections of every scan flop (a cell with an SI pin)."""
    flops = {}
    with open(path) as netlist:
        text = netlist.read()
    for statement in text.split(";"):
        found = INSTANCE.search(statement)
        if not found or found.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(PIN.findall(statement))
        if "SI" not in pins:
            continue
        name = found.group(2)
        name = name[1:] if name.startswith("\\") else name
        flops[name] = {"master": found.group(1), "pins": pins}
    if not flops:
        raise CannotRun(f"{path}: no scan flop (no cell with an SI pin)")
    return flops


def output_pin(flop, name):
    """The pin that drives the next hop, and whether it inverts."""
    pins = flop["pins"]
    if "QN" in pins and "Q" not in pins:
        return "QN", 1
    if "Q" in pins and "QN" not in pins:
        return "Q", 0
    raise CannotRun(f"{name} ({flop['master']}) has no single Q or QN output")


# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------
def read_chains(path):
    chains = defaultdict(list)
    clocks = {}
    with open(path) as table:
        header = table.readline().split()
        if header != ["chain", "clock", "position", "instance"]:
            raise CannotRun(f"{path}: header is {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
                raise CannotRun(f"{path}:{number}: cannot read '{line.strip()}'")
            chain, clock, position, instance = int(fields[0]), fields[1], int(fields[2]), fields[3]
            if chain >= CHAINS:
                raise CannotRun(f"{path}:{number}: chain {chain}, but the ports have {CHAINS}")
            if clock not in CLOCKS:
                raise CannotRun(f"{path}:{number}: clock {clock} is neither clk nor axi_clk")
            if clocks.setdefault(chain, clock) != clock:
                raise CannotRun(f"{path}:{number}: chain {chain} is on two clocks")
            chains[chain].append((position, unescape(instance)))
    for chain in chains:
        chains[chain].sort()
    return chains, clocks


def write_chains(path, chains, clocks):
    with open(path, "w") as table:
        table.write("chain\tclock\tposition\tinstance\n")
        for chain in sorted(chains):
            for position, instance in chains[chain]:
                escaped = re.sub(r"([\[\]])", r"\\\1", instance)
                table.write(f"{chain}\t{clocks[chain]}\t{position}\t{escaped}\n")


# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# swap CHAIN A B   the chain file gives positions A and B in each other's place
# cut CHAIN A      the netlist ties the SI pin of position A low
def apply_faults(path, chains, clocks, netlist, out):
    cuts = []
    with open(path) as faults:
        for number, line in enumerate(faults, start=1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            try:
                operation, chain, first = words[0], int(words[1]), int(words[2])
                members = chains[chain]
                if operation == "swap":
                    second = int(words[3])
                    (_, a), (_, b) = members[first], members[second]
                    members[first], members[second] = (first, b), (second, a)
                elif operation == "cut":
                    cuts.append(members[first][1])
                else:
                    raise ValueError(operation)
            except (IndexError, ValueError, KeyError) as error:
                raise CannotRun(f"{path}:{number}: cannot apply '{line.strip()}' ({error})")
            print(f"fault: {' '.join(words)}")
    write_chains(os.path.join(out, "scan_chains.tsv"), chains, clocks)
    if not cuts:
        return netlist

    with open(netlist) as source:
        text = source.read()
    for name in cuts:
        pattern = re.compile(r"(" + re.escape(verilog_name(name)) + r"\s*\([^;]*?\.SI\()[^()]*(\))")
        text, count = pattern.subn(r"\g<1>1'b0\g<2>", text, count=1)
        if count != 1:
            raise CannotRun(f"cut: no SI pin of {name} in {netlist}")
    faulty = os.path.join(out, "netlist.v")
    if os.path.lexists(faulty):
        os.remove(faulty)
    with open(faulty, "w") as target:
        target.write(text)
    return faulty


# ----------------------------------------------------------------------------
# Testbench include
# ----------------------------------------------------------------------------
def write_include(path, chains, clocks, flops):
    probes = []
    lengths = []
    parities = []
    for chain in range(CHAINS):
        members = chains.get(chain)
        if not members:
            raise CannotRun(f"chain {chain} has no flops")
        if [position for position, _ in members] != list(range(len(members))):
            raise CannotRun(f"chain {chain}: positions are not 0 to {len(members) - 1}")
        parity = 0
        for position, name in members:
            if name not in flops:
                raise CannotRun(f"chain {chain} position {position}: {name} is no scan flop "
                                f"of the netlist")
            pin, inverts = output_pin(flops[name], name)
            parity ^= inverts
            probes.append((chain, position, parity, name, pin))
        lengths.append(len(members))
        parities.append(parity)

    listed = Counter(name for _, _, _, name, _ in probes)
    twice = sorted(name for name, count in listed.items() if count > 1)
    if twice:
        raise CannotRun(f"{len(twice)} flops stand on two hops, such as {twice[0]}")
    missing = sorted(set(flops) - set(listed))
    if missing:
        raise CannotRun(f"{len(missing)} scan flops of the netlist are on no chain, "
                        f"such as {missing[0]}")

    with open(path, "w") as include:
        include.write(f"localparam int PROBES  = {len(probes)};\n")
        include.write(f"localparam int LONGEST = {max(lengths)};\n\n")
        include.write("initial begin\n")
        for chain in range(CHAINS):
            include.write(f"  chain_length[{chain}] = {lengths[chain]}; "
                          f"chain_parity[{chain}] = {parities[chain]}; "
                          f"chain_clock[{chain}] = {CLOCKS[clocks[chain]]};\n")
        include.write("end\n\n")
        include.write(f"wire [{len(probes) - 1}:0] probe;\n")
        include.write(f"int probe_chain    [{len(probes)}];\n")
        include.write(f"int probe_position [{len(probes)}];\n")
        include.write(f"bit probe_parity   [{len(probes)}];\n")
        include.write(f"string probe_name  [{len(probes)}];\n\n")
        for index, (chain, position, parity, name, pin) in enumerate(probes):
            include.write(f"assign probe[{index}] = dut.{verilog_name(name)}.{pin};\n")
        include.write("\ninitial begin\n")
        for index, (chain, position, parity, name, pin) in enumerate(probes):
            quoted = name.replace("\\", "\\\\").replace('"', '\\"')
            include.write(f"  probe_chain[{index}] = {chain}; probe_position[{index}] = {position}; "
                          f"probe_parity[{index}] = {parity}; probe_name[{index}] = \"{quoted}\";\n")
        include.write("end\n")
    return lengths, parities


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
# Exit 0 when the table is written, 2 when the inputs cannot be read or do
# not agree. OUT/netlist.v is the netlist that the testbench must read: a
# link to the given one, or its copy with the planted cuts.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--faults")
    arguments = parser.parse_args()
    try:
        os.makedirs(arguments.out, exist_ok=True)
        chains, clocks = read_chains(arguments.chains)
        netlist = arguments.netlist
        if arguments.faults:
            netlist = apply_faults(arguments.faults, chains, clocks, netlist, arguments.out)
        flops = read_netlist(netlist)
        lengths, parities = write_include(os.path.join(arguments.out, "scan_chains.svh"),
                                          chains, clocks, flops)
        link = os.path.join(arguments.out, "netlist.v")
        if os.path.abspath(netlist) != os.path.abspath(link):
            if os.path.lexists(link):
                os.remove(link)
            os.symlink(os.path.abspath(netlist), link)
    except (CannotRun, OSError) as error:
        print(f"scan table: cannot run: {error}")
        return 2

    for chain in range(CHAINS):
        print(f"chain {chain:2d}  {clocks[chain]:<7} {lengths[chain]:5d} flops  "
              f"{'inverting' if parities[chain] else 'non-inverting'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
