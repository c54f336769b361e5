#!/usr/bin/env python3
"""Figures for the spare cell plan, read from the synthesized netlist.

Prints, by cell kind (function without drive strength) and threshold flavour:
- the gates of the control logic, that is of the next-state cones of every register of the given units;
- the gates of the cones of the registers that release 1.1's change touched or added;
- those cones mapped onto the spare kinds by the specification's rules (MAPPING below).

A cone runs back from a register's data input through gates to registers, macros, clock gates and ports.
"""

import argparse
import collections
import glob
import math
import re
import sys

CELL = re.compile(r"^(\w+?)(x\d+p?\d*f?|xp\d+)(DC)?_ASAP7_75t_(L|SL|R)$")
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC")

# Release 1.1's change: registers whose next state changed, and the six that it added (runs/014)
RELEASE_1_1_REGISTERS = [
    "u_regs.pix_error_sticky", "u_ring_node.answer_status[0]", "u_ring_node.answer_status[2]",
    "u_regs.clear_request", "u_regs.clear_seen", "u_regs.u_sync_clear.meta", "u_regs.u_sync_clear.q",
    "u_regs.u_sync_clear_acknowledge.meta", "u_regs.u_sync_clear_acknowledge.q",
]

# A cone's gate kind as spare kinds. A kind that the spares lack is built from the spares' inverting gates and an
# inverter, as a metal-only change would build it.
MAPPING = {
    "INV": {"INV": 1},
    "BUF": {"BUF": 1},
    "HB1": {"HB1": 1},
    "NAND2": {"NAND2": 1},
    "NOR2": {"NOR2": 1},
    "AND2": {"NAND2": 1, "INV": 1},
    "OR2": {"NOR2": 1, "INV": 1},
    "NAND3": {"NAND3": 1},
    "NOR3": {"NOR3": 1},
    "AND3": {"NAND3": 1, "INV": 1},
    "OR3": {"NOR3": 1, "INV": 1},
    "AND4": {"NAND2": 2, "NOR2": 1},
    "OR4": {"NOR2": 2, "NAND2": 1},
    "AND5": {"NAND3": 1, "NAND2": 1, "NOR2": 1},
    "OR5": {"NOR3": 1, "NOR2": 1, "NAND2": 1},
    "NAND4": {"NAND2": 2, "NOR2": 1, "INV": 1},
    "NOR4": {"NOR2": 2, "NAND2": 1, "INV": 1},
    "AOI21": {"AOI21": 1},
    "OAI21": {"OAI21": 1},
    "AO21": {"AOI21": 1, "INV": 1},
    "OA21": {"OAI21": 1, "INV": 1},
    "AOI22": {"AOI22": 1},
    "AO22": {"AOI22": 1, "INV": 1},
    "OAI22": {"NOR2": 3, "INV": 1},
    "OA22": {"NOR2": 3},
    "AO32": {"AO32": 1},
    "OA211": {"OA211": 1},
    "AOI211": {"AOI21": 1, "NOR2": 1, "INV": 1},
    "AO211": {"AOI21": 1, "NAND2": 1, "INV": 1},
    "AO221": {"AOI22": 1, "NAND2": 1, "INV": 1},
    "AO33": {"NAND3": 2, "NAND2": 1},
    "AO331": {"NAND3": 3, "INV": 1},
    "OAI211": {"OA211": 1, "INV": 1},
    "XOR2": {"XOR2": 1},
    "XNOR2": {"XOR2": 1, "INV": 1},
    "MUX": {"AOI22": 1, "INV": 2},
    "DFF": {"SDFH": 1},
}


def kind_of(master):
    match = CELL.match(master)
    if not match:
        return master, ""
    return match.group(1), {"L": "LVT", "R": "RVT", "SL": "SLVT"}[match.group(4)]


def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        text = open(path).read()
        for block in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            pins = set()
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", block.group(2), re.S | re.M):
                if re.search(r"DIRECTION\s+OUTPUT", pin.group(2)):
                    pins.add(pin.group(1))
            outputs[block.group(1)] = pins
    return outputs


def read_netlist(path):
    """Instances as name -> (master, {pin: net})."""
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name.lstrip("\\")] = (master, pins)
    return instances


def register_base(name):
    return re.sub(r"\$_\w+_$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs (globs allowed)")
    parser.add_argument("--unit", action="append", default=[], help="instance prefix of a control unit (repeat)")
    args = parser.parse_args()

    lefs = sorted({path for pattern in args.lef for path in glob.glob(pattern)})
    if not lefs:
        print("spare plan: FAIL, no LEF")
        return 1
    outputs = read_lef_outputs(lefs)
    instances = read_netlist(args.netlist)
    driver = {}
    for name, (master, pins) in instances.items():
        if master not in outputs:
            print(f"spare plan: FAIL, no LEF for {master}")
            return 1
        for pin, net in pins.items():
            if pin in outputs[master] and net:
                driver[net] = name

    def is_gate(name):
        master = instances[name][0]
        return not master.startswith(SEQUENTIAL) and master.endswith(("_L", "_R", "_SL")) and "TIE" not in master

    def cone(register):
        master, pins = instances[register]
        start = [net for pin, net in pins.items() if pin not in outputs[master] and pin not in ("CLK", "SE", "SI")]
        seen, todo = set(), list(start)
        while todo:
            net = todo.pop()
            source = driver.get(net)
            if source is None or source in seen or not is_gate(source):
                continue
            seen.add(source)
            source_master, source_pins = instances[source]
            todo.extend(n for p, n in source_pins.items() if p not in outputs[source_master])
        return seen

    registers = {name for name, (master, _) in instances.items() if master.startswith(("DFF", "SDF"))}

    def table(title, gates):
        counts = collections.Counter(kind_of(instances[g][0]) for g in gates)
        kinds = collections.Counter()
        flavours = collections.Counter()
        for (kind, flavour), count in counts.items():
            kinds[kind] += count
            flavours[flavour] += count
        print(f"{title}: {len(gates)} gates")
        for kind, count in kinds.most_common():
            print(f"  {kind:8s} {count:5d}  {100 * count / len(gates):5.1f}%")
        print("  flavours: " + ", ".join(f"{f} {c} ({100 * c / len(gates):.1f}%)" for f, c in flavours.most_common()))
        return kinds

    status = 0
    if args.unit:
        gates = set()
        for register in registers:
            if register.startswith(tuple(args.unit)):
                gates |= cone(register)
        table("control logic (" + ", ".join(args.unit) + ")", gates)

    by_base = {register_base(r): r for r in registers}
    missing = [r for r in RELEASE_1_1_REGISTERS if r not in by_base]
    if missing:
        print(f"spare plan: FAIL, no register {missing[0]} in the netlist")
        return 1
    gates = set()
    for register in RELEASE_1_1_REGISTERS:
        gates |= cone(by_base[register])
    kinds = table("release 1.1 cones", gates)
    mapped = collections.Counter({"SDFH": 6})
    for kind, count in kinds.items():
        if kind not in MAPPING:
            print(f"spare plan: FAIL, no mapping for {kind}")
            status = 1
            continue
        for spare, each in MAPPING[kind].items():
            if each:
                mapped[spare] += each * count
    print(f"release 1.1 cones on the spare kinds, with its 6 registers: {sum(mapped.values())} spares")
    for spare, count in mapped.most_common():
        print(f"  {spare:8s} {count:5d}")
    return status


if __name__ == "__main__":
    sys.exit(main())
