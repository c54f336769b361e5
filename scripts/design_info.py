#!/usr/bin/env python3
"""Print one field of a design description (design.json, or FBC_DESIGN_FILE) for make: top, files, macros, bench_top, bench_files, bench_inc, period_ns, period_ps, plusargs."""

import json
import os
import sys


def main():
    field = sys.argv[1]
    path = sys.argv[2] if len(sys.argv) > 2 else os.environ.get("FBC_DESIGN_FILE", "design.json")
    with open(path) as stream:
        design = json.load(stream)
    bench = design.get("bench") or {}
    values = {
        "top": [design["top"]],
        "files": design["files"],
        "inc": design.get("inc") or [],
        "macros": design.get("macros") or [],
        "bench_top": [bench.get("top", "")],
        "bench_files": bench.get("files") or [],
        "bench_inc": bench.get("inc") or [],
        "period_ns": [str(design["clocks"][0]["period_ns"])],
        "period_ps": [str(round(design["clocks"][0]["period_ns"] * 1000))],
    }
    if field == "plusargs":
        # one run a line, as the bench runs are named
        print("\n".join(bench.get("plusargs") or [""]))
        return
    print(" ".join(values[field]))


if __name__ == "__main__":
    main()
