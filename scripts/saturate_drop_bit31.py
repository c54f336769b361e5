#!/usr/bin/env python3
"""Copy of a release 1.3.1 netlist whose all-ones detects ignore bit 31, a failing input for the saturation runs."""

import argparse
import re
import sys

FLOPS = {
    "pix_errors": r"\u_regs.pix_errors[31]$_DFF_P_",
    "locked_writes": r"\u_regs.locked_writes[31]$_DFFE_PP_",
}


class CopyError(Exception):
    pass


def instance_block(text, name):
    """Start, end and text of the instance with the given escaped name."""
    match = re.search(rf"^\s*\w+\s+{re.escape(name)}\s+\((.*?)\);", text, re.S | re.M)
    if not match:
        raise CopyError(f"no instance {name}")
    return match.start(), match.end(), match.group(0)


def drop_bit31(text, register):
    """Move the detect's input from bit 31's QN net onto the tie-low net of the spare's own group. The detect's
    first level is a NOR of QN nets, so a constant 0 there leaves bit 31 out of the all-ones term."""
    flop = FLOPS[register]
    _, _, block = instance_block(text, flop)
    match = re.search(r"\.QN\((\w+)\)", block)
    if not match:
        raise CopyError(f"{flop} has no QN net")
    net = match.group(1)

    readers = []
    for spare in re.finditer(rf"^\s*(\w+)\s+(spare_g(\d+)_\w+)\s+\(([^;]*?)\);", text, re.S | re.M):
        for pin in re.findall(rf"\.(\w+)\({re.escape(net)}\)", spare.group(4)):
            readers.append((spare.group(1), spare.group(2), spare.group(3), pin))
    if len(readers) != 1:
        raise CopyError(f"{len(readers)} spare inputs on {net} (QN of {flop}), not one")
    cell, spare, group, pin = readers[0]
    if not cell.startswith("NOR"):
        raise CopyError(f"{spare} is a {cell}, not a NOR")

    tie = re.search(rf"^\s*TIELO\w*\s+(spare_g{group}_tielo_\d+)\s+\(\.L\((\w+)\)\);", text, re.M)
    if not tie:
        raise CopyError(f"no tie-low cell in spare group {group}")
    start, end, block = instance_block(text, spare)
    changed = block.replace(f".{pin}({net})", f".{pin}({tie.group(2)})")
    print(f"{register}: {spare} ({cell}) pin {pin} from {net}, the QN of {flop.lstrip(chr(92))}, "
          f"to {tie.group(2)} of {tie.group(1)}")
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist of the change")
    parser.add_argument("--out", required=True, help="the copy, outside the repository")
    parser.add_argument("--register", action="append", choices=sorted(FLOPS),
                        help="detect to change (repeat), both by default")
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
        for register in args.register or sorted(FLOPS):
            text = drop_bit31(text, register)
        with open(args.out, "w") as stream:
            stream.write(text)
    except (CopyError, OSError) as error:
        print(f"saturate_drop_bit31: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
