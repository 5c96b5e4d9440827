"""Copy of a routed layout with one spare cell moved."""

import argparse
import re
import sys

import klayout.db as db


def placement(def_path, instance):
    """Master, origin in microns and orientation of one placed component."""
    units = None
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as file:
        for line in file:
            if units is None:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            match = pattern.match(line)
            if match and match.group(1) == instance:
                return match.group(2), int(match.group(3)) / units, int(match.group(4)) / units, match.group(5)
    raise ValueError(f"{instance} is not placed in {def_path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="routed layout to copy")
    parser.add_argument("--def", dest="def_file", required=True, help="the same layout's DEF, for the spare's place")
    parser.add_argument("--instance", default="spare_0_nand2_0")
    parser.add_argument("--dx", type=float, default=4.8, help="move east in um")
    parser.add_argument("--dy", type=float, default=0.0, help="move north in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Find the spare in the DEF
    master, x, y, orientation = placement(args.def_file, args.instance)
    print(f"{args.instance} is {master} at {x:.2f}, {y:.2f} um, {orientation}")

    # Find its reference in the layout by master and outline corner
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    boundary = layout.find_layer(189, 4)
    corner = db.DPoint(x, y)
    matches = []
    for instance in top.each_inst():
        if instance.cell.name != master:
            continue
        box = instance.dbbox_per_layer(boundary) if boundary is not None else instance.dbbox()
        if box.p1.distance(corner) < 0.001:
            matches.append(instance)
    if len(matches) != 1:
        print(f"found {len(matches)} references of {master} at that corner")
        return 1

    # Move it and write the copy
    matches[0].transform(db.DTrans(args.dx, args.dy))
    layout.write(args.out)
    print(f"Moved {args.instance} by {args.dx}, {args.dy} um and wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
