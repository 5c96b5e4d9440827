"""Pin shapes of a block's outline view."""

import argparse
import re
import sys

import klayout.db as db


def read_layer_map(path):
    layers = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 4 and not line.startswith("#") and "NET" in fields[1].split(","):
            layers[fields[0]] = (int(fields[2]), int(fields[3]))
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--spacing", type=float, required=True)
    args = parser.parse_args()

    layers = read_layer_map(args.map)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"no cell {args.top} in {args.gds}")
        return 1
    dbu = layout.dbu
    spacing = round(args.spacing / dbu)

    # Find the signal pins' shapes
    lines = open(args.lef).read().split("\n")
    pin = None
    use = ""
    layer = ""
    pin_rects = []
    for number, line in enumerate(lines):
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if match:
            pin = match.group(1)
            use = ""
            continue
        if pin is None:
            continue
        if re.match(rf"\s*END\s+{re.escape(pin)}\s*$", line):
            pin = None
            continue
        match = re.match(r"\s*USE\s+(\w+)", line)
        if match:
            use = match.group(1)
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
        match = re.match(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if match and use not in ("POWER", "GROUND"):
            box = [round(float(value) / dbu) for value in match.group(2, 3, 4, 5)]
            pin_rects.append((number, match.group(1), pin, layer, db.Box(*box)))

    # Add the metal that joins each pin near its shape
    # The outline's obstruction is opened over each pin and its spacing, so the router at the
    # level above can't see the block's own landing on the pin there. A via enclosure 5 nm wider
    # than the pin then made a 15 nm notch with a wire that the top ran along the pin's end.
    # As part of the pin, that metal is seen as the pin's net.
    added = {}
    total = 0
    for number, indent, name, layer_name, box in pin_rects:
        if layer_name not in layers:
            print(f"pin {name} on {layer_name}, which the layer map lacks")
            return 1
        layer_index = layout.layer(*layers[layer_name])
        window = box.enlarged(spacing, spacing)
        nearby = db.Region(top.begin_shapes_rec_touching(layer_index, window))
        nearby = (nearby & db.Region(window)).merged()
        joined = nearby.interacting(db.Region(box)) - db.Region(box)
        rects = []
        for polygon in joined.each_merged():
            for piece in polygon.decompose_trapezoids():
                rects.append(piece.bbox())
        if rects:
            added[number] = [
                f"{indent}RECT  {r.left * dbu:.3f} {r.bottom * dbu:.3f} {r.right * dbu:.3f} {r.top * dbu:.3f} ;"
                for r in rects
            ]
            total += len(rects)

    # Write the view with the added shapes after each pin rectangle
    out = []
    for number, line in enumerate(lines):
        out.append(line)
        out.extend(added.get(number, []))
    with open(args.lef, "w") as file:
        file.write("\n".join(out))
    print(f"Added {total} joining shapes to {len(added)} of {len(pin_rects)} pin rectangles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
