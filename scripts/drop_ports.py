#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some ports of its top module turned into plain wires."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="a port to drop; repeat for more")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    start = re.search(rf"\bmodule\s+\\?{re.escape(arguments.top)}\b", text)
    if not start:
        raise SystemExit(f"module {arguments.top} not found")
    end = text.index("endmodule", start.end())
    module = text[start.start():end]

    header_end = module.index(";")
    header, body = module[:header_end], module[header_end:]
    for port in arguments.port:
        name = re.escape(port)
        header, count = re.subn(rf"\s*,\s*\\?{name}(?=\s*[,)])|\\?{name}\s*,\s*", "", header, count=1)
        if not count:
            raise SystemExit(f"port {port} not in the port list of {arguments.top}")
        body, count = re.subn(rf"\b(input|output|inout)(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)\\?{name}(?=\s*;)", rf"wire\2{port}", body, count=1)
        if not count:
            raise SystemExit(f"no declaration of port {port}")

    with open(arguments.output, "w") as stream:
        stream.write(text[:start.start()] + header + body + text[end:])


if __name__ == "__main__":
    main()
