"""GDS merge of a routed level."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--tech", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the technology's layer mapping
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(os.path.dirname(args.tech), config.map_file)

    # Take every cell's drawing from its GDS, never from its LEF view
    # Absolute paths keep the LEF views where the DEF's folder would not find them.
    print(f"Reading {len(args.gds)} cell libraries")
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.macro_resolution_mode = 2
    config.macro_layouts = libraries
    config.read_lef_with_def = False

    # Read the routed level
    print(f"Reading {args.def_file}")
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    if top.name != args.top:
        top.name = args.top

    # Refuse a placed cell that no library draws
    # Only the level's own instances count, since a macro's drawing holds empty cells of its own.
    missing = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and cell.child_cells() == 0:
            missing.add(cell.name)
    if missing:
        print("cells without a drawing: " + " ".join(sorted(missing)))
        return 1

    # Write the merged layout
    layout.write(args.out)
    print(f"Wrote {args.out} with {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
