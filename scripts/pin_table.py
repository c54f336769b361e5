#!/usr/bin/env python3
"""Write the signal pins of a floorplan DEF as the pin table that the floorplan stage reads."""

import argparse
import hashlib
import re
import sys

PIN = re.compile(
    r"\n\s+- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) "
    r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="floorplan DEF whose pins are kept")
    parser.add_argument("--source", required=True, help="the release and commit that built the DEF, for the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.def_path, "rb") as stream:
        data = stream.read()
    text = data.decode()
    units = re.search(r"\nUNITS DISTANCE MICRONS (\d+) ;", text)
    section = re.search(r"\nPINS (\d+) ;(.*?)\nEND PINS", text, re.S)
    if not units or not section:
        sys.exit(f"pin_table: {args.def_path} has no UNITS or PINS section")
    declared = int(section.group(1))
    rows = []
    for name, layer, x0, y0, x1, y1, status, x, y, orientation in PIN.findall(section.group(2)):
        if orientation != "N":
            sys.exit(f"pin_table: pin {name} is turned {orientation}")
        rows.append((name, layer, int(x) + int(x0), int(y) + int(y0), int(x) + int(x1), int(y) + int(y1), status))
    signal_entries = section.group(2).count("+ USE SIGNAL")
    if len(rows) != signal_entries:
        sys.exit(f"pin_table: read {len(rows)} of {signal_entries} signal pins")

    with open(args.out, "w") as out:
        out.write(f"# Signal pins of fbc_top, one a line: name, layer, and the shape's corners in DEF units "
                  f"({units.group(1)} a micron),\n")
        out.write(f"# then FIXED or PLACED. Written by scripts/pin_table.py from {args.source}'s floorplan DEF "
                  f"(sha256 {hashlib.sha256(data).hexdigest()[:16]}).\n")
        for name, layer, xl, yl, xh, yh, status in rows:
            out.write(f"{name} {layer} {xl} {yl} {xh} {yh} {status}\n")
    print(f"pin_table: {len(rows)} signal pins of {declared} in the PINS section written to {args.out}")


if __name__ == "__main__":
    main()
