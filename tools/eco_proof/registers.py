#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# registers.py  Paired and unpaired registers of one ECO proof
# ------------------------------------------------------------------------------
"""Prints, for the proofs of the patched and the released text in a proof
folder, the registers paired with the netlist, those of the text left
without a partner and the outputs compared. With --alone, fails unless the
unpaired counts of the two texts are exactly those given. Exit 0 when they
match, 1 when they differ, 2 when a report cannot be read."""

import argparse
import json
import sys
from pathlib import Path

LEGS = ("patched", "released")


def figures(folder, leg):
    report = json.loads((folder / f"{leg}.json").read_text())
    registers = report["registers"]
    return registers["paired"], registers["unpaired"][0], registers["unpaired"][1], \
        report["counted"]["outputs_compared"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder")
    parser.add_argument("--alone", type=int, nargs=2, metavar=("PATCHED", "RELEASED"))
    arguments = parser.parse_args()

    folder = Path(arguments.folder)
    try:
        counts = {leg: figures(folder, leg) for leg in LEGS}
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        print(f"FAIL {folder}: no register counts in the proof reports ({error!r})")
        return 2

    status = 0
    for index, leg in enumerate(LEGS):
        paired, alone, netlist_alone, outputs = counts[leg]
        print(f"eco proof registers: {leg:8} text {paired:5} paired, {alone:3} unpaired, "
              f"netlist {netlist_alone} unpaired, {outputs} outputs compared")
        if netlist_alone != 0:
            print(f"FAIL {leg}: the netlist has {netlist_alone} registers that the text lacks")
            status = 1
        if arguments.alone is not None and alone != arguments.alone[index]:
            print(f"FAIL {leg}: {alone} registers of the text unpaired, not {arguments.alone[index]}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
