#!/usr/bin/env python3
"""Utilization, core outline, hold buffer area and SLVT share of a laid-out DEF."""

import argparse
import glob
import os
import re
import sys

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
SLVT_SUFFIX = "_ASAP7_75t_SL"


class CheckError(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for block in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(2))
            if size:
                sizes[block.group(1)] = float(size.group(1)) * float(size.group(2))
    return sizes


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"no DEF {path}")
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA([^;]*);", text)
    if not units or not die or "\nCOMPONENTS" not in text or "END COMPONENTS" not in text:
        raise CheckError(f"{path} lacks its units, die area or components")
    units = int(units.group(1))
    numbers = [int(n) for n in re.findall(r"-?\d+", die.group(1))]
    die = [min(numbers[0::2]) / units, min(numbers[1::2]) / units,
           max(numbers[0::2]) / units, max(numbers[1::2]) / units]

    # The core is the box around the rows, which are cut around the macros.
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M):
        rows.append((int(match.group(1)), int(match.group(2)), int(match.group(3)), int(match.group(4))))
    if not rows:
        raise CheckError(f"{path} has no rows")
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = [(m.group(1).replace("\\", ""), m.group(2))
                  for m in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M)]
    if not components:
        raise CheckError(f"{path} has no components")
    return units, die, rows, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--lef", action="append", default=[], help="cell or macro LEF (repeat; globs allowed)")
    parser.add_argument("--site-height", type=float, default=0.27, help="row height in um")
    parser.add_argument("--hold-pattern", default=r"^hold\d+$",
                        help="names that the hold repair gives its buffers (regular expression)")
    parser.add_argument("--hold-list", help="file naming the hold buffers, one a line, in place of --hold-pattern")
    parser.add_argument("--utilization-target", type=float, default=63.0)
    parser.add_argument("--aspect-ratio", type=float, default=1.6)
    parser.add_argument("--aspect-tolerance-pct", type=float, default=1.0)
    parser.add_argument("--hold-area-max-pct", type=float, default=7.0)
    parser.add_argument("--slvt-max-pct", type=float, default=28.0)
    args = parser.parse_args()

    try:
        lefs = sorted({path for pattern in args.lef for path in glob.glob(pattern)})
        missing = [pattern for pattern in args.lef if not glob.glob(pattern)]
        if not lefs or missing:
            raise CheckError(f"no LEF for {', '.join(missing) or 'the cells'}")
        sizes = read_lef_sizes(lefs)
        units, die, rows, components = read_def(args.def_path)
        unknown = sorted({master for _, master in components if master not in sizes})
        if unknown:
            raise CheckError(f"{len(unknown)} masters have no LEF size, the first {unknown[0]}")
        if args.hold_list:
            if not os.path.isfile(args.hold_list):
                raise CheckError(f"no hold buffer list {args.hold_list}")
            hold_names = {line.strip().replace("\\", "") for line in open(args.hold_list) if line.strip()}
        else:
            hold_names = None
    except (CheckError, OSError) as error:
        print(f"design figures: FAIL, {error}")
        return 1

    # core box from the rows
    xs = [x / units for x, _, _, _ in rows] + [(x + count * step) / units for x, _, count, step in rows]
    ys = [y / units for _, y, _, _ in rows]
    core = [min(xs), min(ys), max(xs), max(ys) + args.site_height]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    die_width, die_height = die[2] - die[0], die[3] - die[1]

    macro_area = cell_area = physical_area = hold_area = 0.0
    cells = slvt = hold_count = 0
    names = set()
    for name, master in components:
        area = sizes[master]
        names.add(name)
        if not master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")):
            macro_area += area
        elif master.startswith(PHYSICAL_ONLY):
            if master.startswith("TAPCELL"):
                physical_area += area
        else:
            cell_area += area
            cells += 1
            slvt += master.endswith(SLVT_SUFFIX)
            hold = name in hold_names if hold_names is not None else re.search(args.hold_pattern, name)
            if hold:
                hold_area += area
                hold_count += 1
    if hold_names is not None and not hold_names <= names:
        print(f"design figures: FAIL, {len(hold_names - names)} listed hold buffers are not in the DEF")
        return 1
    if cells == 0:
        print("design figures: FAIL, no standard cells in the DEF")
        return 1

    utilization = 100 * (cell_area + physical_area + macro_area) / (core_width * core_height)
    ratio = die_width / die_height
    ratio_off = 100 * abs(ratio / args.aspect_ratio - 1)
    hold_pct = 100 * hold_area / cell_area
    slvt_pct = 100 * slvt / cells
    checks = [
        ("utilization", f"{utilization:.1f}%",
         f"cells, taps and macros over the core; {args.utilization_target:.0f}% at the floorplan", True),
        ("die outline", f"{die_width:.3f} x {die_height:.3f} um, {ratio:.4f}:1",
         f"{args.aspect_ratio}:1 within {args.aspect_tolerance_pct:g}%, {ratio_off:.2f}% off",
         ratio_off <= args.aspect_tolerance_pct),
        ("core", f"{core_width:.3f} x {core_height:.3f} um, {core_width / core_height:.3f}:1", "reported", True),
        ("hold buffers", f"{hold_count} cells, {hold_area:.1f} um2, {hold_pct:.2f}% of cell area",
         f"below {args.hold_area_max_pct:g}%", hold_pct < args.hold_area_max_pct),
        ("SLVT share", f"{slvt} of {cells} cells, {slvt_pct:.2f}%", f"at most {args.slvt_max_pct:g}%",
         slvt_pct <= args.slvt_max_pct),
    ]
    print(f"{args.def_path}: {cells} standard cells of {cell_area:.1f} um2 without taps, fill and decaps, "
          f"macros {macro_area:.1f} um2")
    failures = 0
    for name, figure, limit, ok in checks:
        failures += not ok
        print(f"{'pass' if ok else 'FAIL':4}  {name:13} {figure:40} ({limit})")
    if failures:
        print(f"design figures: FAIL, {failures} past their limit")
        return 1
    print("design figures: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
