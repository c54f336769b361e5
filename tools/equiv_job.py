#!/usr/bin/env python3
"""Write an eqcheck job that proves a netlist equal to the gatesyn reference of the RTL.

Paths are taken relative to the folder that eqcheck runs in, which must be the real build folder (no link),
with the reference and the netlist one folder below it.
"""

import argparse


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, help="gatesyn ref output, relative to the run folder")
    parser.add_argument("--netlist", required=True, help="netlist, relative to the run folder")
    parser.add_argument("--lib", action="append", default=[], help="a Liberty file; repeat")
    parser.add_argument("--clock", action="append", default=[], help="a clock input; repeat")
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE, an input held constant; repeat")
    parser.add_argument("--hints", action="append", default=[], help="a stages folder of the synthesis; repeat")
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("output")
    arguments = parser.parse_args()

    boxes = arguments.reference + ".boxes"
    lines = [
        "input_paths:",
        f"  - {quoted([arguments.reference, boxes])}",
        f"  - {quoted([arguments.netlist, boxes])}",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(arguments.lib)}",
        # The reference names only some of its registers (arrays and struct fields are words there), so
        # registers are matched by behaviour: every power-up state of the netlist must act as one of the RTL.
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(arguments.clock)}",
    ]
    # Two asynchronous clocks: the checker's pulse and race guards would refuse the crossings, which the
    # sign-off crossing check covers instead.
    if len(arguments.clock) > 1:
        lines.append("control_rule: off")
    if arguments.hold:
        pairs = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in arguments.hold))
        lines.append(f"constants: {{{pairs}}}")
    if arguments.hints:
        lines.append(f"hints: {quoted(arguments.hints)}")
    lines += [
        f"report_json: '{arguments.report}'",
        f"log_file: '{arguments.log}'",
        f"budget_wall_s: {arguments.wall}",
        f"threads: {arguments.threads}",
    ]
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
