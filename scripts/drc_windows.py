#!/usr/bin/env python3
"""Which of the die's windows each sign-off drc run took, and the map of the die's windows by draw."""

import argparse
import glob
import json
import math
import multiprocessing
import os
import re
import sys

import klayout.db as db
import numpy

WINDOW_UM = 10.0

# the deck takes each window with a margin, so a shape centre may lie this far outside it
MARGIN_UM = 1.5

# shapes that the deck takes whole, such as rows and straps, reach far outside the window: only small ones count
SMALL_UM = 2.0

# a few cells that the deck takes whole stand further out: the window must hold this share of the centres (nine in ten)
HOLDS = 0.9

# every drawn layer but the die outline: over a register file only the upper metals have shapes
OUTLINE_LAYER = (235, 0)


def read_window(path):
    """The window's die box and the centres of its small shapes, in um."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    xs = []
    ys = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == OUTLINE_LAYER:
            continue
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            box = iterator.shape().dbbox().transformed(iterator.dtrans())
            if box.width() <= SMALL_UM and box.height() <= SMALL_UM:
                centre = box.center()
                xs.append(centre.x)
                ys.append(centre.y)
            iterator.next()
    return die, numpy.array(xs), numpy.array(ys)


def locate(die, xs, ys):
    """Column and row of the one window that, with its margin, holds nearly every small shape's centre, and
    more of them than any other."""
    columns = math.ceil(round(die.width(), 3) / WINDOW_UM)
    rows = math.ceil(round(die.height(), 3) / WINDOW_UM)
    width = die.width() / columns
    height = die.height() / rows
    if len(xs) == 0:
        return None, columns, rows
    middle_column = int((numpy.median(xs) - die.left) / width)
    middle_row = int((numpy.median(ys) - die.bottom) / height)
    found = []
    for column in range(max(0, middle_column - 1), min(columns, middle_column + 2)):
        for row in range(max(0, middle_row - 1), min(rows, middle_row + 2)):
            left = die.left + column * width - MARGIN_UM
            right = die.left + (column + 1) * width + MARGIN_UM
            bottom = die.bottom + row * height - MARGIN_UM
            top = die.bottom + (row + 1) * height + MARGIN_UM
            inside = int(numpy.count_nonzero((xs >= left) & (xs <= right) & (ys >= bottom) & (ys <= top)))
            if inside >= HOLDS * len(xs):
                found.append((inside, (column, row)))
    if not found:
        return None, columns, rows
    # A sliver of cells on a window edge fits both windows: the one that holds the median centre takes it.
    found.sort(key=lambda entry: (entry[0], entry[1] == (middle_column, middle_row)), reverse=True)
    if len(found) > 1 and found[1][0] == found[0][0] and found[0][1] != (middle_column, middle_row):
        return None, columns, rows
    return found[0][1], columns, rows


def locate_file(path):
    die, xs, ys = read_window(path)
    return locate(die, xs, ys)


def read_run(folder, jobs):
    """Windows of one run: {(column, row): file}, the grid size, and the drc check's figures."""
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        raise SystemExit(f"drc_windows: no report.json in {folder}")
    report = json.load(open(report_path))
    check = report["checks"].get("drc")
    if check is None:
        raise SystemExit(f"drc_windows: {report_path} has no drc check")
    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")),
                   key=lambda name: int(re.search(r"window(\d+)\.gds$", name).group(1)))
    if not files:
        raise SystemExit(f"drc_windows: no window GDS in {folder}/drc")
    windows = {}
    grid = None
    with multiprocessing.Pool(jobs) as pool:
        located = pool.map(locate_file, files)
    for path, (cell, columns, rows) in zip(files, located):
        if cell is None:
            raise SystemExit(f"drc_windows: the small shapes of {path} lie in no single window")
        if cell in windows:
            raise SystemExit(f"drc_windows: {path} and {windows[cell]} both lie in window {cell}")
        windows[cell] = os.path.basename(path)
        if grid not in (None, (columns, rows)):
            raise SystemExit(f"drc_windows: {path} gives another grid")
        grid = (columns, rows)
    notes = check.get("notes", [])
    drawn = [note for note in notes if "windows" in note]
    if not drawn:
        raise SystemExit(f"drc_windows: the drc check of {report_path} names no window count")
    count = int(re.search(r"ran on (\d+) of", drawn[0]).group(1))
    if count != len(windows):
        raise SystemExit(f"drc_windows: {report_path} says {count} windows, {folder}/drc holds {len(windows)}")
    figures = check.get("figures", {})
    result = {
        "status": check["status"],
        "judged": figures.get("drc_violations", {}).get("value"),
        "stock": figures.get("drc_stock_markers", {}).get("value"),
        "items": [item for item in check.get("items", []) if item["status"] != "pass"],
    }
    return windows, grid, result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER of a sign-off run with the drc check")
    parser.add_argument("--out", help="write the summary here as well")
    parser.add_argument("--jobs", type=int, default=4, help="windows read at once")
    args = parser.parse_args()

    lines = ["Written by scripts/drc_windows.py from the drc folders of these sign-off runs.", ""]
    grid = None
    seen = {}
    for entry in args.runs:
        label, folder = entry.split("=", 1)
        windows, run_grid, result = read_run(folder, args.jobs)
        if grid not in (None, run_grid):
            raise SystemExit(f"drc_windows: {folder} has another grid")
        grid = run_grid
        new = [cell for cell in windows if cell not in seen]
        for cell in windows:
            seen.setdefault(cell, label)
        lines.append(f"draw {label}: drc {result['status']}, {len(windows)} windows, {len(new)} not judged before, "
                     f"judged markers {result['judged']}, stock markers {result['stock']}, "
                     f"covered {len(seen)} of {grid[0] * grid[1]}")
        for item in result["items"]:
            lines.append(f"  {item['status']}: {item['name']}: {item.get('text', '')}")

    columns, rows = grid
    lines.append("")
    lines.append(f"windows of the die ({columns} columns west to east, {rows} rows, north row first): "
                 "the draw that first judged each, '.' for none")
    width = max(len(label) for label in set(seen.values()) | {"."})
    for row in reversed(range(rows)):
        cells = [seen.get((column, row), ".").rjust(width) for column in range(columns)]
        lines.append(f"row {row:2d}  " + " ".join(cells))
    missing = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in seen]
    lines.append("")
    lines.append(f"covered {len(seen)} of {columns * rows} windows; not judged: {len(missing)}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 0 if not missing else 1


if __name__ == "__main__":
    sys.exit(main())
