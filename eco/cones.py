#!/usr/bin/env python3
"""Fan-in cones of the changed registers in the patched synthesis, cut at registers, macros and ports.

Writes the cones as Tcl for the ECO script, and prints the cells that they hold. Gate and net names of the new
netlist do not match the routed database, so only registers, macros and ports are taken by name there.
"""

import argparse
import fnmatch
import glob
import re
import sys


CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
DECLARATION = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.replace(" ", "")


def read_directions(lef_patterns):
    """Output pins of every cell, from the LEF files."""
    outputs = {}
    for pattern in lef_patterns:
        for path in glob.glob(pattern):
            macro = None
            pin = None
            with open(path) as stream:
                for line in stream:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "MACRO":
                        macro = words[1]
                        outputs.setdefault(macro, set())
                    elif words[0] == "PIN" and macro:
                        pin = words[1]
                    elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                        outputs[macro].add(pin)
    return outputs


def read_netlist(path):
    """Instances as name -> (master, {pin: net}), and the ports as name -> direction."""
    instances = {}
    ports = {}
    with open(path) as stream:
        text = stream.read()
    for line in text.splitlines():
        declared = DECLARATION.match(line)
        if declared:
            direction, _, high, low, name = declared.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(int(low), int(high) + 1):
                    ports[f"{name}[{bit}]"] = direction
    body = re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S)
    for match in body:
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net.strip():
                connections[pin] = net_name(net)
        instances[net_name(name)] = (master, connections)
    return instances, ports


def is_register(master):
    return re.match(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)", master) is not None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell or macro LEF, glob allowed")
    parser.add_argument("--macro", action="append", default=[], help="macro master name")
    parser.add_argument("--changed", action="append", default=[], help="register whose D cone changed, glob")
    parser.add_argument("--added", action="append", default=[], help="register new in the patched RTL, glob")
    parser.add_argument("--tcl", required=True, help="cones for the ECO script")
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    instances, ports = read_netlist(args.netlist)

    drivers = {}
    for name, (master, connections) in instances.items():
        if master not in outputs:
            sys.exit(f"cones: no LEF for {master} ({name})")
        for pin, net in connections.items():
            if pin in outputs[master]:
                drivers[net] = (name, pin)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = (None, port)

    def matching(patterns, kind):
        found = []
        for pattern in patterns:
            names = [name for name, (master, _) in instances.items()
                     if is_register(master) and fnmatch.fnmatchcase(name, pattern)]
            if not names:
                sys.exit(f"cones: {kind} register pattern {pattern} matches nothing")
            found.extend(names)
        return sorted(set(found))

    changed = matching(args.changed, "changed")
    added = matching(args.added, "added")
    overlap = set(changed) & set(added)
    if overlap:
        sys.exit(f"cones: registers both changed and added: {sorted(overlap)}")

    # walk back from each data input to registers, macros and ports
    cells = {}
    boundary = {}
    unresolved = []
    per_register = {}
    for register in changed + added:
        master, connections = instances[register]
        starts = [net for pin, net in connections.items() if pin not in outputs[master] and pin != "CLK"]
        seen = set()
        stack = list(starts)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in drivers:
                unresolved.append((register, net))
                continue
            driver, pin = drivers[net]
            if driver is None:
                boundary[net] = ("port", pin, "")
                continue
            driver_master, driver_connections = instances[driver]
            if is_register(driver_master) or driver_master in args.macro:
                boundary[net] = ("register" if is_register(driver_master) else "macro", driver, pin)
                continue
            per_register.setdefault(register, set()).add(driver)
            cells[driver] = (driver_master, driver_connections)
            for input_pin, input_net in driver_connections.items():
                if input_pin not in outputs[driver_master]:
                    stack.append(input_net)
    if unresolved:
        for register, net in unresolved:
            print(f"cones: {register} reads {net}, which nothing drives", file=sys.stderr)
        sys.exit(1)

    # a cut at an added register is wired to that new register, not looked up in the database
    for net, (kind, driver, pin) in list(boundary.items()):
        if kind == "register" and driver in added:
            boundary[net] = ("added", driver, pin)

    with open(args.tcl, "w") as stream:
        stream.write(f"# Generated by eco/cones.py from {args.netlist}; do not edit.\n")
        stream.write("set eco_changed {\n")
        for register in changed:
            master, connections = instances[register]
            stream.write(f"  {{{{{register}}} {master} {{{tcl_pins(connections)}}}}}\n")
        stream.write("}\nset eco_added {\n")
        for register in added:
            master, connections = instances[register]
            stream.write(f"  {{{{{register}}} {master} {{{tcl_pins(connections)}}}}}\n")
        stream.write("}\nset eco_cells {\n")
        for name in sorted(cells):
            master, connections = cells[name]
            stream.write(f"  {{{{{name}}} {master} {{{tcl_pins(connections)}}}}}\n")
        stream.write("}\nset eco_boundary {\n")
        for net in sorted(boundary):
            kind, driver, pin = boundary[net]
            stream.write(f"  {{{{{net}}} {kind} {{{driver}}} {{{pin}}}}}\n")
        stream.write("}\n")

    print(f"cones: {len(changed)} changed and {len(added)} added registers, {len(cells)} cone cells, "
          f"{len(boundary)} cut nets")
    for register in changed + added:
        kind = "changed" if register in changed else "added"
        print(f"cones:   {kind:7} {register}: {len(per_register.get(register, ()))} cells")
    print(f"cones: cells added before repair: {len(cells) + len(added)} "
          f"({len(cells)} cone cells and {len(added)} registers)")


def tcl_pins(connections):
    return " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()))


if __name__ == "__main__":
    main()
