#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_table.py  Chain table and register probes for the scan testbenches
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

CHAINS = 16
CLOCKS = {"clk": 0, "axi_clk": 1}
COLUMNS = ["chain", "clock", "position", "instance", "stored"]
STORED = {"value": 0, "complement": 1}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
REGISTER = re.compile(r"[A-Za-z_]\w*(\[\d+\])*(\.[A-Za-z_]\w*(\[\d+\])*)*")
RESET_LINE = re.compile(r"^reset ([01xz]) (\S+)$")
SPARE = re.compile(r"^spare_\w+$")
TIE_PINS = {"L": "0", "H": "1"}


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
def read_netlist(path, paired=()):
    """Master and pin connections of every scan flop (a cell with an SI pin),
    and the spare flops apart. A paired spare flop serves as a scan flop."""
    flops = {}
    ties = {}
    with open(path) as netlist:
        text = netlist.read()
    for statement in text.split(";"):
        found = INSTANCE.search(statement)
        if not found or found.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(PIN.findall(statement))
        if found.group(1).startswith("TIE"):
            for pin, value in TIE_PINS.items():
                if pins.get(pin):
                    ties[pins[pin]] = value
        if "SI" not in pins:
            continue
        name = found.group(2)
        name = name[1:] if name.startswith("\\") else name
        flops[name] = {"master": found.group(1), "pins": pins}
    if not flops:
        raise CannotRun(f"{path}: no scan flop (no cell with an SI pin)")
    spares = {name: flops.pop(name) for name in sorted(flops) if SPARE.match(name) and name not in paired}
    missing = sorted(name for name in paired if name not in flops)
    if missing:
        raise CannotRun(f"{path}: {len(missing)} paired spare flops are no scan flops, such as {missing[0]}")
    for name, flop in spares.items():
        for pin in ("SE", "SI"):
            net = flop["pins"].get(pin, "")
            if ties.get(net, {"1'b0": "0", "1'b1": "1"}.get(net)) is None:
                raise CannotRun(f"spare flop {name} has {pin} on '{net}', which no tie cell holds")
    return flops, spares


def output_pin(flop, name):
    """The pin that drives the next hop, and whether it inverts."""
    pins = flop["pins"]
    if "QN" in pins and "Q" not in pins:
        return "QN", 1
    if "Q" in pins and "QN" not in pins:
        return "Q", 0
    raise CannotRun(f"{name} ({flop['master']}) has no single Q or QN output")


# ----------------------------------------------------------------------------
# Register record
# ----------------------------------------------------------------------------
class Record:
    """Registers of the synthesized netlist, by flop instance."""

    def __init__(self, path):
        self.kept = {}
        self.merged = defaultdict(list)
        self.sources = []
        with open(path) as record:
            for number, line in enumerate(record, start=1):
                if line.startswith("#"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    raise CannotRun(f"{path}:{number}: cannot read '{line.strip()}'")
                source, fate, instance, pin, polarity, _ = fields
                if fate == "removed":
                    continue
                if fate not in ("kept", "merged") or pin != "QN" or polarity not in ("inverted", "same"):
                    raise CannotRun(f"{path}:{number}: register {source} is {fate} on pin {pin} "
                                    f"with polarity {polarity}")
                if not REGISTER.fullmatch(source):
                    raise CannotRun(f"{path}:{number}: {source} is no hierarchical name")
                if fate == "kept":
                    if instance in self.kept:
                        raise CannotRun(f"{path}:{number}: {instance} holds two kept registers")
                    self.kept[instance] = (source, polarity == "inverted")
                else:
                    self.merged[instance].append((source, polarity == "inverted"))
                self.sources.append(source)
        if not self.kept:
            raise CannotRun(f"{path}: no kept register")
        twice = [source for source, count in Counter(self.sources).items() if count > 1]
        if twice:
            raise CannotRun(f"{path}: {len(twice)} registers stand on two lines, such as {twice[0]}")
        alone = sorted(set(self.merged) - set(self.kept))
        if alone:
            raise CannotRun(f"{path}: {len(alone)} flops hold merged registers and no kept one, "
                            f"such as {alone[0]}")

    def pair(self, pairing):
        """Each paired spare flop keeps its register in place of the flop
        that synthesis made for it, which the layout lacks."""
        instances = {source: instance for instance, (source, _) in self.kept.items()}
        for spare, source, _ in pairing:
            if source not in instances:
                raise CannotRun(f"{spare} is paired with {source}, which no flop of the record keeps")
            instance = instances.pop(source)
            self.kept[spare] = self.kept.pop(instance)
            if instance in self.merged:
                self.merged[spare] = self.merged.pop(instance)


def read_pairing(path):
    """Spare flop, register and stored polarity, as the record gives it."""
    pairing = []
    with open(path) as table:
        for number, line in enumerate(table, start=1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not SPARE.match(fields[0]) or fields[2] not in ("inverted", "same"):
                raise CannotRun(f"{path}:{number}: cannot read '{line.strip()}'")
            pairing.append(tuple(fields))
    if not pairing:
        raise CannotRun(f"{path}: no pairs")
    names = Counter(spare for spare, _, _ in pairing) + Counter(source for _, source, _ in pairing)
    twice = [name for name, count in names.items() if count > 1]
    if twice:
        raise CannotRun(f"{path}: {twice[0]} stands in two pairs")
    return pairing


def check_pairing(pairing, chains):
    """The chain file gives each paired flop the polarity of its pair."""
    stored = {name: value for members in chains.values() for _, name, value in members}
    for spare, source, polarity in pairing:
        expected = "value" if polarity == "inverted" else "complement"
        if spare not in stored:
            raise CannotRun(f"{spare} (paired with {source}) is on no chain")
        if stored[spare] != expected:
            raise CannotRun(f"{spare} stores the {stored[spare]} in the chain file, and its pair "
                            f"gives polarity {polarity}")


def write_register_include(path, record):
    with open(path, "w") as include:
        include.write(f"localparam int REGISTERS = {len(record.sources)};\n\n")
        include.write("task automatic show_registers();\n")
        for source in record.sources:
            include.write(f'  $display("reset %b {source}", dut.{source});\n')
        include.write("endtask\n")


def read_reset_values(path, record):
    """Value of each register after reset in the RTL run: 0, 1, x or z."""
    values = {}
    with open(path) as log:
        for number, line in enumerate(log, start=1):
            found = RESET_LINE.match(line.rstrip("\n"))
            if not found:
                continue
            value, source = found.groups()
            if source in values:
                raise CannotRun(f"{path}:{number}: {source} is shown twice")
            values[source] = value
    missing = [source for source in record.sources if source not in values]
    if missing:
        raise CannotRun(f"{path}: {len(missing)} registers of the record are not shown, "
                        f"such as {missing[0]}")
    return values


# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------
def read_chains(path):
    chains = defaultdict(list)
    clocks = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise CannotRun(f"{path}: header is {header}, not {COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or not fields[0].isdigit() or not fields[2].isdigit():
                raise CannotRun(f"{path}:{number}: cannot read '{line.strip()}'")
            chain, clock, position, instance, stored = (int(fields[0]), fields[1], int(fields[2]),
                                                        fields[3], fields[4])
            if chain >= CHAINS:
                raise CannotRun(f"{path}:{number}: chain {chain}, but the ports have {CHAINS}")
            if clock not in CLOCKS:
                raise CannotRun(f"{path}:{number}: clock {clock} is neither clk nor axi_clk")
            if stored not in STORED:
                raise CannotRun(f"{path}:{number}: stored polarity '{stored}' is neither "
                                f"value nor complement")
            if clocks.setdefault(chain, clock) != clock:
                raise CannotRun(f"{path}:{number}: chain {chain} is on two clocks")
            chains[chain].append((position, unescape(instance), stored))
    for chain in chains:
        chains[chain].sort()
    return chains, clocks


def write_chains(path, chains, clocks):
    with open(path, "w") as table:
        table.write("\t".join(COLUMNS) + "\n")
        for chain in sorted(chains):
            for position, instance, stored in chains[chain]:
                escaped = re.sub(r"([\[\]])", r"\\\1", instance)
                table.write(f"{chain}\t{clocks[chain]}\t{position}\t{escaped}\t{stored}\n")


# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# swap CHAIN A B   the chain file gives positions A and B in each other's place
# cut CHAIN A      the netlist ties the SI pin of position A low
# flip REGISTER    the chain file gives the flop that keeps REGISTER the other
#                  stored polarity
def flip_stored(chains, record, values, source):
    if values.get(source) not in ("0", "1"):
        raise ValueError(f"{source} has no known reset value, so a flip would not be seen")
    for members in chains.values():
        for index, (position, instance, stored) in enumerate(members):
            if instance in record.kept and record.kept[instance][0] == source:
                other = "value" if stored == "complement" else "complement"
                members[index] = (position, instance, other)
                return
    raise ValueError(f"{source} is kept by no flop of the chain file")


def apply_faults(path, chains, clocks, record, values, netlist, out):
    cuts = []
    with open(path) as faults:
        for number, line in enumerate(faults, start=1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            try:
                operation = words[0]
                if operation == "flip" and len(words) == 2:
                    flip_stored(chains, record, values, words[1])
                elif operation == "swap" and len(words) == 4:
                    chain, first, second = int(words[1]), int(words[2]), int(words[3])
                    members = chains[chain]
                    (_, a, a_stored), (_, b, b_stored) = members[first], members[second]
                    members[first], members[second] = (first, b, b_stored), (second, a, a_stored)
                elif operation == "cut" and len(words) == 3:
                    cuts.append(chains[int(words[1])][int(words[2])][1])
                else:
                    raise ValueError(f"{operation} with {len(words) - 1} arguments")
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
def quoted(name):
    return '"' + name.replace("\\", "\\\\").replace('"', '\\"') + '"'


# Each flop is checked after reset against the register that it keeps, with
# the stored polarity of the chain file. A register merged into it is checked
# too, with the polarity that the record gives it relative to the kept one.
def reset_checks(probes, record, values):
    checks = []
    for index, (_, _, _, name, pin, stored) in enumerate(probes):
        if name not in record.kept:
            raise CannotRun(f"{name} has no kept register in the register record")
        if pin != "QN":
            raise CannotRun(f"{name} drives the chain from {pin}, and the record gives QN")
        source, inverted = record.kept[name]
        complement = STORED[stored]
        checks.append((index, source, values[source], complement, 0))
        for other, other_inverted in record.merged.get(name, []):
            checks.append((index, other, values[other], complement ^ (other_inverted != inverted), 1))
    return checks


def write_include(path, chains, clocks, flops, spares, record, values, every_register=False):
    probes = []
    lengths = []
    parities = []
    for chain in range(CHAINS):
        members = chains.get(chain)
        if not members:
            raise CannotRun(f"chain {chain} has no flops")
        if [position for position, _, _ in members] != list(range(len(members))):
            raise CannotRun(f"chain {chain}: positions are not 0 to {len(members) - 1}")
        parity = 0
        for position, name, stored in members:
            if name in spares:
                raise CannotRun(f"chain {chain} position {position}: {name} is a spare flop, "
                                f"which stays off the chains")
            if name not in flops:
                raise CannotRun(f"chain {chain} position {position}: {name} is no scan flop "
                                f"of the netlist")
            pin, inverts = output_pin(flops[name], name)
            parity ^= inverts
            probes.append((chain, position, parity, name, pin, stored))
        lengths.append(len(members))
        parities.append(parity)

    listed = Counter(probe[3] for probe in probes)
    twice = sorted(name for name, count in listed.items() if count > 1)
    if twice:
        raise CannotRun(f"{len(twice)} flops stand on two hops, such as {twice[0]}")
    missing = sorted(set(flops) - set(listed))
    if missing:
        raise CannotRun(f"{len(missing)} scan flops of the netlist are on no chain, "
                        f"such as {missing[0]}")
    if every_register:
        unchained = sorted(set(record.kept) - set(listed))
        if unchained:
            raise CannotRun(f"{len(unchained)} flops of the record are on no chain, such as {unchained[0]}")
    checks = reset_checks(probes, record, values)

    with open(path, "w") as include:
        include.write(f"localparam int PROBES       = {len(probes)};\n")
        include.write(f"localparam int LONGEST      = {max(lengths)};\n")
        include.write(f"localparam int RESET_CHECKS = {len(checks)};\n")
        include.write(f"localparam int SPARE_FLOPS  = {len(spares)};\n\n")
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
        for index, (chain, position, parity, name, pin, stored) in enumerate(probes):
            include.write(f"assign probe[{index}] = dut.{verilog_name(name)}.{pin};\n")
        include.write("\ninitial begin\n")
        for index, (chain, position, parity, name, pin, stored) in enumerate(probes):
            include.write(f"  probe_chain[{index}] = {chain}; probe_position[{index}] = {position}; "
                          f"probe_parity[{index}] = {parity}; probe_name[{index}] = {quoted(name)};\n")
        include.write("end\n\n")
        include.write(f"int    reset_probe      [{len(checks)}];\n")
        include.write(f"logic  reset_value      [{len(checks)}];\n")
        include.write(f"bit    reset_complement [{len(checks)}];\n")
        include.write(f"bit    reset_merged     [{len(checks)}];\n")
        include.write(f"string reset_register   [{len(checks)}];\n\n")
        include.write("initial begin\n")
        for index, (probe, source, value, complement, merged) in enumerate(checks):
            include.write(f"  reset_probe[{index}] = {probe}; reset_value[{index}] = 1'b{value}; "
                          f"reset_complement[{index}] = {complement}; reset_merged[{index}] = {merged}; "
                          f"reset_register[{index}] = {quoted(source)};\n")
        include.write("end\n")
    return lengths, parities, checks


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
# registers: the RTL testbench's include that shows every register of the
# record after reset. chains: the shift testbench's include, from the chain
# file, the layout netlist, the record and the RTL run's log. OUT/netlist.v
# is the netlist that the shift testbench must read: a link to the given one,
# or its copy with the planted cuts. With a pairing list, each paired spare
# flop stands for its register. Exit 0 when the include is written, 2 when
# the inputs cannot be read or do not agree.
def run_registers(arguments):
    record = Record(arguments.record)
    write_register_include(os.path.join(arguments.out, "registers.svh"), record)
    print(f"registers: {len(record.kept)} kept, {sum(map(len, record.merged.values()))} merged")


def run_chains(arguments):
    record = Record(arguments.record)
    values = read_reset_values(arguments.reset_log, record)
    chains, clocks = read_chains(arguments.chains)
    pairing = []
    if arguments.pairing:
        pairing = read_pairing(arguments.pairing)
        record.pair(pairing)
        check_pairing(pairing, chains)
    netlist = arguments.netlist
    if arguments.faults:
        netlist = apply_faults(arguments.faults, chains, clocks, record, values, netlist, arguments.out)
    flops, spares = read_netlist(netlist, {spare for spare, _, _ in pairing})
    lengths, parities, checks = write_include(os.path.join(arguments.out, "scan_chains.svh"),
                                              chains, clocks, flops, spares, record, values,
                                              every_register=bool(pairing))
    link = os.path.join(arguments.out, "netlist.v")
    if os.path.abspath(netlist) != os.path.abspath(link):
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.abspath(netlist), link)

    for chain in range(CHAINS):
        stored = Counter(member[2] for member in chains[chain])
        print(f"chain {chain:2d}  {clocks[chain]:<7} {lengths[chain]:5d} flops  "
              f"{'inverting' if parities[chain] else 'non-inverting':<13}  "
              f"{stored['value']:5d} value  {stored['complement']:5d} complement")
    known = sum(1 for check in checks if check[2] in "01")
    print(f"reset checks: {known} of {len(checks)} registers with a known reset value in the RTL run")
    if pairing:
        print(f"spare flops: {len(pairing)} paired with registers of the record, on the chains")
    print(f"spare flops: {len(spares)} left off the chains, SE and SI held by tie cells")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("registers")
    command.add_argument("--record", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=run_registers)
    command = commands.add_parser("chains")
    command.add_argument("--chains", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--record", required=True)
    command.add_argument("--reset-log", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--faults")
    command.add_argument("--pairing", help="spare flops paired with registers of the record")
    command.set_defaults(run=run_chains)
    arguments = parser.parse_args()
    try:
        os.makedirs(arguments.out, exist_ok=True)
        arguments.run(arguments)
    except (CannotRun, OSError) as error:
        print(f"scan table: cannot run: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
