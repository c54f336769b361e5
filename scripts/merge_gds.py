#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the standard cells' own layouts (KLayout).

Macros named with --empty have no layout and stay as empty cells, which sign-off takes as black boxes drawn
from their LEF pins. Their pins are not drawn here, because a cell with metal counts as a layout, and the
abstract's own shapes then break the M4 rules: pin squares 24 nm wide, and in the 128x64 register file supply
straps 24 nm from the pins.
"""

import argparse
import os
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--out", required=True, help="GDS to write")
    parser.add_argument("--lyt", required=True, help="KLayout technology with the LEF/DEF layer map")
    parser.add_argument("--gds", action="append", default=[], help="cell library GDS, once a file")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--empty", action="append", default=[], help="macro that has no layout")
    return parser.parse_args()


def read_def(arguments):
    technology = db.Technology()
    technology.load(arguments.lyt)
    options = technology.load_layout_options
    # The technology's own LEF paths count from the DEF's folder, so every LEF is named here in full
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    options.lefdef_config.read_lef_with_def = False
    # LEF geometry for every macro, also those whose LEF names a foreign cell; it is cleared below
    options.lefdef_config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    return layout


def library_cell_names(paths):
    names = set()
    for path in paths:
        library = db.Layout()
        library.read(path)
        names.update(cell.name for cell in library.each_cell())
    return names


def main():
    arguments = parse_arguments()
    layout = read_def(arguments)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"merge_gds: expected one top cell in {arguments.def_file}, found {len(tops)}")
    top = tops[0]

    # LEF views give way to the library cells' layouts, and to nothing for the macros
    cleared = library_cell_names(arguments.gds) | set(arguments.empty)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in cleared:
            cell.clear()
    for path in arguments.gds:
        layout.read(path)

    # Only the design's own tree is written
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(top.name)
    result_top.copy_tree(top)

    missing = sorted(
        cell.name
        for cell in result.each_cell()
        if cell.is_empty() and cell.name not in arguments.empty and cell.cell_index() != result_top.cell_index()
    )
    if missing:
        sys.exit("merge_gds: cells without layout: " + " ".join(missing))
    result.write(arguments.out)
    print(f"merge_gds: {arguments.out}, {sum(1 for _ in result.each_cell())} cells")


if __name__ == "__main__":
    main()
