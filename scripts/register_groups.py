"""Starting cells by register group"""

import argparse
import re
import sys
from collections import defaultdict

from area_report import TEST_PINS, cell_class, read_def, read_lef

# Register names: synthesis suffixes, bit and array indices
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
INDEX = re.compile(r"\[\d+\]")


def group_name(instance, depth):
    """Return a register's group: its name without bit indices, cut to depth levels."""
    name = SUFFIX.sub("", instance).replace("\\", "")
    name = INDEX.sub("[*]", name)
    while name.endswith("[*]"):
        name = name[:-3]
    parts = name.split(".")
    if depth and len(parts) > depth:
        parts = parts[:depth]
    return ".".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="scan DEF of the level")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--unit", action="append", default=[], help="first-level instance to list")
    parser.add_argument("--depth", type=int, default=0, help="hierarchy levels kept in a group name")
    parser.add_argument("--top", type=int, default=40, help="groups listed per unit")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    print(f"reading {args.layout}", file=sys.stderr)
    _, components, nets = read_def(args.layout)

    # Cell areas and classes
    area = {}
    kind = {}
    for name, master in components.items():
        size = masters[master]
        area[name] = size["width"] * size["height"]
        kind[name] = "macro" if size["class"] == "BLOCK" else cell_class(name, master)

    # Drivers of each logic input
    driver_of_net = {}
    inputs_of_cell = defaultdict(list)
    for net, pins in nets:
        for cell, pin in pins:
            if cell == "PIN" or cell not in components:
                continue
            direction = masters[components[cell]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                driver_of_net[net] = cell
            elif pin not in TEST_PINS:
                inputs_of_cell[cell].append(net)

    # Backward cone of each register group, stopping at flops
    share = defaultdict(set)
    groups = defaultdict(list)
    for cell in components:
        if kind[cell] == "flops":
            groups[group_name(cell, args.depth)].append(cell)
    for group, flops in groups.items():
        seen = set()
        stack = [driver_of_net.get(net) for flop in flops for net in inputs_of_cell[flop]]
        while stack:
            cell = stack.pop()
            if cell is None or cell in seen or kind[cell] not in ("logic", "clock gates"):
                continue
            seen.add(cell)
            share[cell].add(group)
            stack.extend(driver_of_net.get(net) for net in inputs_of_cell[cell])

    # Split shared logic evenly among the groups that it feeds
    logic = defaultdict(float)
    unowned = 0.0
    for cell in components:
        if kind[cell] not in ("logic", "clock gates"):
            continue
        owners = share.get(cell)
        if not owners:
            unowned += area[cell]
            continue
        for group in owners:
            logic[group] += area[cell] / len(owners)

    # Report by unit
    units = args.unit or sorted({group.split(".")[0] for group in groups if "." in group})
    print("unit,group,flops,flop_um2,logic_um2,total_um2")
    for unit in units:
        rows = []
        for group, flops in groups.items():
            if not group.startswith(unit + "."):
                continue
            flop_area = sum(area[flop] for flop in flops)
            rows.append((group, len(flops), flop_area, logic[group]))
        rows.sort(key=lambda row: -(row[2] + row[3]))
        total = [0, 0.0, 0.0]
        for group, count, flop_area, logic_area in rows:
            total[0] += count
            total[1] += flop_area
            total[2] += logic_area
        for group, count, flop_area, logic_area in rows[: args.top]:
            print(f"{unit},{group},{count},{flop_area:.0f},{logic_area:.0f},{flop_area + logic_area:.0f}")
        print(f"{unit},(total),{total[0]},{total[1]:.0f},{total[2]:.0f},{total[1] + total[2]:.0f}")
    print(f"(level),(logic feeding no register),0,0,{unowned:.0f},{unowned:.0f}")

    # Starting cells of the whole level, spares and ties included
    flops = [cell for cell in components if kind[cell] == "flops"]
    flop_area = sum(area[cell] for cell in flops)
    other = sum(area[cell] for cell in components if kind[cell] not in ("flops", "macro", "fill"))
    print(f"(level),(all starting cells),{len(flops)},{flop_area:.0f},{other:.0f},{flop_area + other:.0f}")


if __name__ == "__main__":
    main()
