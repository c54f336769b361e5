#!/usr/bin/env python3
"""Write faulty copies of a final DEF, a pin moved or two pins swapped, for the drop-in check's failing runs."""

import argparse
import re
import sys

PLACE = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")


class CopyError(Exception):
    pass


def pin_statement(text, pins, name):
    """Start and end of the named pin's statement in the PINS section."""
    match = re.search(rf"^\s*- {re.escape(name)} \+ NET [^;]*;", text[pins[0]:pins[1]], re.M)
    if not match:
        raise CopyError(f"no pin {name}")
    return pins[0] + match.start(), pins[0] + match.end()


def places(text, span, name):
    found = list(PLACE.finditer(text, *span))
    if not found:
        raise CopyError(f"pin {name} has no place")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--out", required=True, help="the copy, outside the repository")
    parser.add_argument("--pin", required=True, help="pin to move")
    change = parser.add_mutually_exclusive_group(required=True)
    change.add_argument("--offset", type=float, nargs=2, metavar=("DX", "DY"),
                        help="move every port of the pin by this much, in um")
    change.add_argument("--swap", metavar="PIN", help="exchange the places of the two pins instead")
    args = parser.parse_args()

    try:
        text = open(args.def_path).read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        start = re.search(r"^PINS \d+ ;", text, re.M)
        end = text.find("\nEND PINS", start.end() if start else 0)
        if not units or not start or end < 0:
            raise CopyError(f"{args.def_path} has no units or no PINS section")
        pins = (start.end(), end)

        edits = []
        span = pin_statement(text, pins, args.pin)
        if args.offset:
            dx, dy = (value * int(units.group(1)) for value in args.offset)
            if dx != round(dx) or dy != round(dy):
                raise CopyError(f"the offset {args.offset} is no whole number of database units")
            for match in places(text, span, args.pin):
                x, y = int(match.group(2)) + round(dx), int(match.group(3)) + round(dy)
                edits.append((match, f"+ {match.group(1)} ( {x} {y} ) {match.group(4)}"))
                print(f"{args.pin}: ({match.group(2)} {match.group(3)}) to ({x} {y})")
        else:
            first = places(text, span, args.pin)
            second = places(text, pin_statement(text, pins, args.swap), args.swap)
            if len(first) != 1 or len(second) != 1:
                raise CopyError("a swap takes two pins of one port each")
            edits = [(first[0], second[0].group(0)), (second[0], first[0].group(0))]
            print(f"{args.pin} takes {second[0].group(0)} of {args.swap}, {args.swap} takes {first[0].group(0)}")

        for match, replacement in sorted(edits, key=lambda edit: edit[0].start(), reverse=True):
            text = text[:match.start()] + replacement + text[match.end():]
        with open(args.out, "w") as stream:
            stream.write(text)
    except (CopyError, OSError) as error:
        print(f"dropin_move_pin: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
