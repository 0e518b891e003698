#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the library cells' own layout merged in."""

import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that may stay without layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF with the platform's layer map. The LEFs are given by full path, since the technology file's
    # own paths count from the DEF's folder and a miss there loses the vias with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # The cells as read hold only their LEF abstracts: empty them, keep the vias, and read the layouts.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds: {len(missing)} cells have no layout, such as {' '.join(sorted(missing)[:5])}")

    # Pin shapes of the top cell on the drawn datatype too, so that every deck reads them as metal
    pins = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == 251:
            shapes = top.shapes(index)
            drawn = layout.layer(info.layer, 0)
            for shape in shapes.each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
                top.shapes(drawn).insert(shape)
                pins += 1

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    empty = sorted({layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()})
    print(f"gds: {args.out}, {len(list(top.called_cells()))} cells under {args.top}, {pins} pin shapes, "
          f"without layout: {' '.join(empty) if empty else 'none'}")


if __name__ == "__main__":
    main()
