"""Front-end XOR of two layouts."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def front_end_layers(properties_path, first_metal):
    """Layers that the kit's layer table lists ahead of the first metal, in its order."""
    layers = []
    seen = set()
    for entry in ElementTree.parse(properties_path).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        if name.split(".")[0] == first_metal:
            return layers
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source.strip())
        if not match:
            continue
        layer, datatype = int(match.group(1)), int(match.group(2))
        if (layer, datatype) not in seen:
            seen.add((layer, datatype))
            layers.append((name, layer, datatype))
    raise ValueError(f"{first_metal} is not in {properties_path}")


def read_top(path, top_name):
    layout = db.Layout()
    layout.read(path)
    if top_name:
        if not layout.has_cell(top_name):
            raise ValueError(f"{path} has no cell {top_name}")
        return layout, layout.cell(top_name)
    tops = list(layout.each_top_cell())
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells, name one with --top")
    return layout, layout.cell(tops[0])


def flat_xor(layouts, layer, datatype, threads, tile):
    """Shapes on the layer in each layout, and the merged XOR of both, flat and in tiles."""
    processor = db.TilingProcessor()
    shapes = []
    for name, (layout, top) in zip("ab", layouts):
        index = layout.find_layer(layer, datatype)
        if index is None:
            index = layout.layer(layer, datatype)
        shapes.append(db.Region(top.begin_shapes_rec(index)).count())
        processor.input(name, layout, top.cell_index(), index)
    difference = db.Region()
    processor.output("difference", difference)
    processor.dbu = layouts[0][0].dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    processor.queue("_output(difference, (a ^ b) & _tile, false)")
    processor.execute(f"XOR of {layer}/{datatype}")
    difference.merge()
    return shapes, difference.count()


def main():
    kit_table = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="GDS of the earlier stepping")
    parser.add_argument("candidate", help="GDS of the later stepping")
    parser.add_argument("--top", help="top cell, if a file has several")
    parser.add_argument("--layers", default=kit_table, help="the kit's layer table")
    parser.add_argument("--first-metal", default="Metal1", help="first layer left out, with all above it")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--tile", type=float, default=200.0, help="tile size in um")
    args = parser.parse_args()

    # Take the layer list from the kit
    try:
        layers = front_end_layers(args.layers, args.first_metal)
    except (OSError, ElementTree.ParseError, ValueError) as error:
        print(f"XOR FRONT ERROR: layer table: {error}")
        return 2
    numbers = {layer for _, layer, _ in layers}
    print(f"{len(layers)} layer and datatype pairs below {args.first_metal} in {args.layers}")

    # Read both layouts
    layouts = []
    for path in (args.reference, args.candidate):
        start = time.time()
        try:
            layout, top = read_top(path, args.top)
        except (RuntimeError, ValueError) as error:
            print(f"XOR FRONT ERROR: {path}: {error}")
            return 2
        print(f"Read {path}: top {top.name}, {layout.cells()} cells, {time.time() - start:.0f} s")
        layouts.append((layout, top))
    units = {round(layout.dbu, 9) for layout, _ in layouts}
    if len(units) != 1:
        print(f"XOR FRONT ERROR: database units differ: {sorted(units)}")
        return 2

    # Add front-end datatypes that the files hold and the table does not name
    names = {(layer, datatype): name for name, layer, datatype in layers}
    for layout, _ in layouts:
        for info in layout.layer_infos():
            if info.layer in numbers and (info.layer, info.datatype) not in names:
                name = next(name for name, layer, _ in layers if layer == info.layer).split(".")[0]
                names[(info.layer, info.datatype)] = f"{name}.{info.datatype}"
                layers.append((names[(info.layer, info.datatype)], info.layer, info.datatype))

    # Compare each layer flat
    print(f"{'layer':<22} {'gds':>7} {'shapes ref':>11} {'shapes new':>11} {'xor':>8}")
    differing = []
    compared = 0
    for name, layer, datatype in layers:
        (reference_shapes, candidate_shapes), count = flat_xor(layouts, layer, datatype, args.threads, args.tile)
        if reference_shapes == 0 and candidate_shapes == 0:
            continue
        compared += 1
        print(f"{name:<22} {layer:>3}/{datatype:<3} {reference_shapes:>11} {candidate_shapes:>11} {count:>8}")
        if count:
            differing.append(name)

    # Name what was left out
    others = set()
    for layout, _ in layouts:
        for info in layout.layer_infos():
            if info.layer not in numbers:
                others.add((info.layer, info.datatype))
    print(f"Compared {compared} layers that hold shapes; not compared: " +
          " ".join(f"{layer}/{datatype}" for layer, datatype in sorted(others)))

    if differing:
        print(f"XOR FRONT FAIL: {len(differing)} layers differ: {' '.join(differing)}")
        return 1
    if compared == 0:
        print("XOR FRONT FAIL: no front-end shapes in either file")
        return 1
    print("XOR FRONT PASS: no difference below " + args.first_metal)
    return 0


if __name__ == "__main__":
    sys.exit(main())
