#!/usr/bin/env python3
"""Count the cells of a flat ASAP7 netlist: total, logic without buffers and ties, flops, clock gates, macros, by Vt."""

import collections
import re
import sys

VT_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def kind(cell):
    base = cell.split("_ASAP7")[0]
    if cell.startswith("fakeregfile_"):
        return "macro"
    if base.startswith(("DFF", "SDF")):
        return "flop"
    if base.startswith("ICG"):
        return "clock gate"
    if base.startswith(("TIEHI", "TIELO")):
        return "tie"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "physical"
    return "logic"


def main():
    text = open(sys.argv[1]).read()
    cells = collections.Counter(cell for cell, _ in INSTANCE.findall(text) if cell not in KEYWORDS)
    kinds, flavours = collections.Counter(), collections.Counter()
    for cell, count in cells.items():
        kinds[kind(cell)] += count
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
        if match:
            flavours[VT_SUFFIX[match.group(1)]] += count
    standard = sum(flavours.values())
    rows = [
        ("cells", sum(cells.values())),
        ("standard cells", standard),
        ("logic cells (no buffers or ties)", standard - kinds["buffer"] - kinds["tie"] - kinds["physical"]),
        ("flops", kinds["flop"]),
        ("clock gates", kinds["clock gate"]),
        ("buffers", kinds["buffer"]),
        ("ties", kinds["tie"]),
        ("macros", kinds["macro"]),
    ]
    rows += [(f"{vt} cells", f"{flavours[vt]} ({100.0 * flavours[vt] / max(standard, 1):.1f}%)") for vt in ("LVT", "RVT", "SLVT")]
    width = max(len(name) for name, _ in rows)
    for name, value in rows:
        print(f"{name:<{width}}  {value}")
    print()
    for cell, count in sorted(cells.items(), key=lambda item: (-item[1], item[0])):
        print(f"{count:8d}  {cell}")


if __name__ == "__main__":
    main()
