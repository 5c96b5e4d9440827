#!/usr/bin/env python3
"""Netlist comparison of two steppings"""

import argparse
import collections
import fnmatch
import re
import sys

FLOP = re.compile(r"^sg13g2_s?df")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    header_end = text.index(");")
    ports = set(unescape(name) for name in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\S+)\s*;",
                                                       text, re.M))
    body = text[header_end + 2:]
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, pins = match.groups()
        if master in ("wire", "input", "output", "inout", "assign", "module", "endmodule"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
            connections[pin.group(1)] = unescape(pin.group(2)) if pin.group(2) else ""
        cells[unescape(name)] = (master, connections)
    return ports, cells


def register_name(name):
    return name.split("$", 1)[0]


def main():
    parser = argparse.ArgumentParser(description="Compare the netlists of two steppings")
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--spares", help="instance pattern of the spare cells; compares cell by cell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"Reading {args.base} and {args.changed}")
    base_ports, base = read_netlist(args.base)
    changed_ports, changed = read_netlist(args.changed)
    lines = [f"Base {args.base}: {len(base)} cells", f"Changed {args.changed}: {len(changed)} cells", ""]

    # Ports
    lines.append(f"Ports only in base: {sorted(base_ports - changed_ports)}")
    lines.append(f"Ports only in changed: {sorted(changed_ports - base_ports)}")

    # Registers by their RTL names
    base_registers = {register_name(n) for n, (m, c) in base.items() if FLOP.match(m) and not n.startswith("spare_")}
    changed_registers = {register_name(n) for n, (m, c) in changed.items()
                         if FLOP.match(m) and not n.startswith("spare_")}
    lines.append(f"Registers: {len(base_registers)} in base, {len(changed_registers)} in changed")
    lines.append(f"Registers only in base: {sorted(base_registers - changed_registers)}")
    lines.append(f"Registers only in changed: {sorted(changed_registers - base_registers)}")

    # Cell counts by master
    base_count = collections.Counter(m for m, c in base.values())
    changed_count = collections.Counter(m for m, c in changed.values())
    lines.append("Cell count changes by master:")
    for master in sorted(set(base_count) | set(changed_count)):
        if base_count[master] != changed_count[master]:
            lines.append(f"  {master:<24} {base_count[master]:>6} -> {changed_count[master]:>6}")

    unexplained = 0
    if args.spares:
        # Compare cell by cell
        added = sorted(set(changed) - set(base))
        removed = sorted(set(base) - set(changed))
        remastered = sorted(n for n in set(base) & set(changed) if base[n][0] != changed[n][0])
        spare_pins = []
        fed_pins = []
        other_pins = []
        drivers = {}
        for name, (master, connections) in changed.items():
            for pin, net in connections.items():
                if pin in OUTPUT_PINS and net:
                    drivers[net] = name
        for name in sorted(set(base) & set(changed)):
            old = base[name][1]
            new = changed[name][1]
            for pin in sorted(set(old) | set(new)):
                if old.get(pin, "") == new.get(pin, ""):
                    continue
                row = f"  {name}/{pin}: {old.get(pin, '') or 'open'} -> {new.get(pin, '') or 'open'}"
                if fnmatch.fnmatchcase(name, args.spares):
                    spare_pins.append(row)
                elif fnmatch.fnmatchcase(drivers.get(new.get(pin, ""), ""), args.spares):
                    fed_pins.append(row)
                else:
                    other_pins.append(row)
        unexplained = len(added) + len(removed) + len(remastered) + len(other_pins)
        lines.append("")
        lines.append(f"Cells added: {len(added)} {added[:20]}")
        lines.append(f"Cells removed: {len(removed)} {removed[:20]}")
        lines.append(f"Cells with another master: {len(remastered)} {remastered[:20]}")
        lines.append(f"Spare pins rewired: {len(spare_pins)}")
        lines.extend(spare_pins)
        lines.append(f"Other pins moved onto a net that a spare drives: {len(fed_pins)}")
        lines.extend(fed_pins)
        lines.append(f"Other differences: {len(other_pins)}")
        lines.extend(other_pins)
        lines.append("")
        lines.append("NETLIST COMPARE " + ("PASS" if unexplained == 0 else f"FAIL: {unexplained} differences beyond the spares"))

    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if unexplained else 0


if __name__ == "__main__":
    sys.exit(main())
