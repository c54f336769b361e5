#!/usr/bin/env python3
"""Compare clock tables line for line with a reference run's, every number within a tolerance."""

import argparse
import re
import sys

NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


def table_rows(path):
    """Rows of a clock table, header lines left out: the first field names the row."""
    rows = []
    for line in open(path):
        line = line.rstrip("\n")
        if not line.strip() or line.startswith("#"):
            continue
        rows.append(line.split())
    return rows


def compare(reference_path, table_path, tolerance):
    reference = table_rows(reference_path)
    table = table_rows(table_path)
    faults = []
    worst = 0.0
    numbers = 0
    if len(reference) != len(table):
        faults.append(f"{len(table)} lines, {len(reference)} in the reference")
    for number, (old, new) in enumerate(zip(reference, table), 1):
        if len(old) != len(new):
            faults.append(f"line {number} ({new[0]}): {len(new)} fields, {len(old)} in the reference")
            continue
        for old_field, new_field in zip(old, new):
            if NUMBER.match(old_field) and NUMBER.match(new_field):
                numbers += 1
                difference = abs(float(new_field) - float(old_field))
                worst = max(worst, difference)
                if difference > tolerance:
                    faults.append(f"line {number} ({new[0]}): {new_field} against {old_field}")
            elif old_field != new_field:
                faults.append(f"line {number} ({new[0]}): '{new_field}' against '{old_field}'")
    return faults, worst, numbers, len(table)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("REFERENCE", "TABLE"),
                        help="a reference table and the table to compare with it (repeat)")
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    args = parser.parse_args()

    failures = 0
    for reference_path, table_path in args.pair:
        try:
            faults, worst, numbers, lines = compare(reference_path, table_path, args.tolerance_ps)
        except OSError as error:
            print(f"clock tables: FAIL, {error}")
            return 1
        if not lines or not numbers:
            faults.append("no table rows")
        verdict = "pass" if not faults else "FAIL"
        print(f"{verdict}  {table_path} against {reference_path}: {lines} lines, {numbers} numbers, "
              f"largest difference {worst:.1f} ps")
        for fault in faults[:10]:
            print(f"      {fault}")
        if len(faults) > 10:
            print(f"      and {len(faults) - 10} more")
        failures += bool(faults)
    if failures:
        print(f"clock tables: FAIL, {failures} of {len(args.pair)} tables differ by more than {args.tolerance_ps:g} ps")
        return 1
    print(f"clock tables: pass, {len(args.pair)} tables within {args.tolerance_ps:g} ps of the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
