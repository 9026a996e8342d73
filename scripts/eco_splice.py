#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_splice.py  Routed patch nets spliced into the released DEF
# ------------------------------------------------------------------------------
"""Writes the released DEF with the changed nets taken from the DEF of the
patch route, in which every other net was held as special wiring. All other
lines stay byte for byte as released."""

import argparse
import re
import sys


def plain(name):
    return name.replace("\\", "")


def nets_section(text, path):
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not match:
        sys.exit(f"FAIL {path}: no NETS section")
    return match


def statements(body, path):
    found = {}
    order = []
    for statement in re.findall(r"^\s*- .*?;\n", body, re.M | re.S):
        name = plain(statement.split()[1])
        if name in found:
            sys.exit(f"FAIL {path}: net {name} twice")
        found[name] = statement
        order.append(name)
    return found, order


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--released", required=True)
    parser.add_argument("--routed", required=True, help="DEF of the patch route")
    parser.add_argument("--changed", required=True, help="names of the changed nets, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    released = open(arguments.released).read()
    routed = open(arguments.routed).read()
    changed = [plain(line.strip()) for line in open(arguments.changed) if line.strip()]
    if not changed:
        sys.exit(f"FAIL {arguments.changed}: no changed net")

    match = nets_section(released, arguments.released)
    old, order = statements(match.group(2), arguments.released)
    if len(old) != int(match.group(1)):
        sys.exit(f"FAIL {arguments.released}: NETS gives {match.group(1)} nets, the section holds {len(old)}")
    new, _ = statements(nets_section(routed, arguments.routed).group(2), arguments.routed)

    missing = [name for name in changed if name not in new]
    if missing:
        sys.exit(f"FAIL {arguments.routed}: {len(missing)} changed nets are not regular nets there, "
                 f"such as {missing[0]}")
    # A tie net whose every load moved to the patch keeps its tie cell alone
    unrouted = [name for name in changed if "+ ROUTED" not in new[name]
                and len(re.findall(r"\( \S+ \S+ \)", new[name].split("+")[0])) > 1]
    if unrouted:
        sys.exit(f"FAIL {arguments.routed}: {len(unrouted)} changed nets have no wires, such as {unrouted[0]}")
    # Held nets are written there with their connections and no wiring of
    # their own
    extra = sorted(name for name in set(new) - set(changed) if "+ ROUTED" in new[name])
    if extra:
        sys.exit(f"FAIL {arguments.routed}: {len(extra)} routed nets are not in the changed list, "
                 f"such as {extra[0]}")
    new = {name: new[name] for name in changed}

    body = []
    for name in order:
        body.append(new[name] if name in new else old[name])
    added = [name for name in changed if name not in old]
    body += [new[name] for name in added]
    section = f"NETS {len(order) + len(added)} ;\n" + "".join(body) + "END NETS\n"
    with open(arguments.out, "w") as out:
        out.write(released[:match.start()] + section + released[match.end():])
    print(f"splice: {len(changed) - len(added)} nets replaced, {len(added)} added, "
          f"{len(order) + len(added)} nets in all")


if __name__ == "__main__":
    main()
