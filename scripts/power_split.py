#!/usr/bin/env python3
"""Split sign-off's workload power by part and by unit, and list the register banks."""

import argparse
import collections
import re
import sys
import tomllib

PARTS = ("register files", "registers", "clock network", "logic")

# Register banks: unit, bank, flop name pattern and load condition. A flop takes the first bank that
# matches; the rest of a unit is its "other" bank.
BANKS = [
    ("u_trial", "luma and alpha quantizer stage 1", r"g_step\[\d\]\.u_la_quant\.(low|high)_part", "la_valid"),
    ("u_trial", "luma and alpha quantizer stage 2", r"g_step\[\d\]\.u_la_quant\.y\[", "la_valid, 1 clock later"),
    ("u_trial", "luma and alpha quantizer stage 3", r"g_step\[\d\]\.u_la_quant\.(floor_y|delta|take1)", "la_valid, 2 clocks later"),
    ("u_trial", "luma and alpha quantizer stage 4", r"g_step\[\d\]\.(u_la_quant\.(point|coset)|la_k)", "la_valid, 3 clocks later"),
    ("u_trial", "luma and alpha length stage 1", r"g_step\[\d\]\.u_la_len\.coord_len", "la_valid, 4 clocks later"),
    ("u_trial", "luma and alpha length stage 2", r"g_step\[\d\]\.u_la_len\.length", "la_valid, 5 clocks later"),
    ("u_trial", "luma and alpha lane counts", r"la_total\[", "la_count"),
    ("u_trial", "chroma quantizer stage 1", r"g_step\[\d\]\.u_ch_quant\.(low|high)_part", "ch_valid"),
    ("u_trial", "chroma quantizer stage 2", r"g_step\[\d\]\.u_ch_quant\.y\[", "ch_valid, 1 clock later"),
    ("u_trial", "chroma quantizer stage 3", r"g_step\[\d\]\.u_ch_quant\.(floor_y|delta|take1)", "ch_valid, 2 clocks later"),
    ("u_trial", "chroma quantizer stage 4", r"g_step\[\d\]\.u_ch_quant\.(point|coset)", "ch_valid, 3 clocks later"),
    ("u_trial", "chroma length stage 1", r"g_step\[\d\]\.u_ch_len\.coord_len", "ch_valid, 4 clocks later"),
    ("u_trial", "chroma length stage 2", r"g_step\[\d\]\.u_ch_len\.length", "ch_valid, 5 clocks later"),
    ("u_trial", "chroma lane counts", r"ch_total\[", "ch_count"),
    ("u_trial", "step table copies", r"g_step\[\d\]\.(la|ch)_entry", "every trial clock (configuration copy)"),
    ("u_grouper", "left quad", r"left_(luma|alpha)", "even quad"),
    ("u_grouper", "pair hold", r"(alpha_hold|luma_hold|la_write_(slot|block|pair))", "odd quad"),
    ("u_grouper", "chroma store", r"(co|cg)_store", "quad q of a block, one field each"),
    ("u_grouper", "chroma sums", r"(co|cg)_sum", "every quad"),
    ("u_grouper", "block hold", r"cg_hold", "last quad of a block"),
    ("u_grouper", "luma and alpha lane registers", r"la_(res|mean|alpha|first|last)\[?", "every clock, read with la_valid"),
    ("u_grouper", "chroma lane registers", r"ch_(res|first|last)\[?", "every clock, read with ch_valid"),
    ("u_slot_ctrl", "slot tags", r"tag\[", "tile_open, one slot each"),
    ("u_slot_ctrl", "start registers", r"start_(slot|tag|decided|step|length)", "can_start"),
    ("u_out_buffer", "output queue", r"fifo_(data|entry|last)", "queue push or pop"),
    ("u_out_buffer", "tile tags", r"tags\[", "out_reserve, one entry each"),
    ("u_out_buffer", "port registers", r"(cmp_data|cmp_tag|port_last)", "port load"),
]


def read_power(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            rows[fields["instance"]] = (fields["cell"], float(fields["total_w"]))
    return rows


def read_netlist(path):
    """Instances with their cell and pin-to-net map, from a flat structural netlist."""
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\")
        connections = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)", pins):
            if pin.group(2):
                connections[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        instances[name] = (cell, connections)
    return instances


def is_register(cell):
    return re.match(r"(DFF|SDF|DHL|DLL)", cell) is not None


def is_macro(cell):
    return cell.startswith("fakeregfile")


def output_pins(cell):
    if cell.startswith("ICG"):
        return {"GCLK"}
    if is_register(cell):
        return {"QN", "Q"}
    return {"Y", "CON", "SN", "GCLK"}


def unit_of(name):
    return name.split(".")[0] if "." in name else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--netlist", required=True, help="the final netlist")
    parser.add_argument("--limits", required=True, help="limits file with power.macro_mw")
    parser.add_argument("--shares", help="measured load shares: lines 'BANK<TAB>PERCENT'")
    arguments = parser.parse_args()

    power = read_power(arguments.power)
    instances = read_netlist(arguments.netlist)
    missing = [name for name in power if name not in instances and power[name][1] > 0]
    if missing:
        sys.exit(f"power_split: {len(missing)} powered instances are not in the netlist, e.g. {missing[0]}")
    macro_mw = tomllib.load(open(arguments.limits, "rb"))["power"]["macro_mw"]

    # loads of each net
    loads = collections.defaultdict(list)
    for name, (cell, connections) in instances.items():
        outputs = output_pins(cell)
        for pin, net in connections.items():
            if pin not in outputs:
                loads[net].append((name, pin))

    # Clock network: buffers and gates that reach a clock pin through buffers and gates alone
    clock_nets = set()
    queue = [net for net in ("core_clk", "ring_clk")]
    while queue:
        net = queue.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for name, pin in loads[net]:
            cell, connections = instances[name]
            if cell.startswith("ICG") and pin == "CLK":
                queue.append(connections.get("GCLK"))
            elif re.match(r"(BUF|INV|CKINV|HB)", cell):
                queue.append(connections.get("Y"))
    clock_cells = set()
    for name, (cell, connections) in instances.items():
        driven = [net for pin, net in connections.items() if pin in output_pins(cell)]
        if driven and all(net in clock_nets for net in driven) and not is_register(cell) and not is_macro(cell):
            clock_cells.add(name)

    # Unit of a gate: the unit of the registers or macros that its output reaches first
    unit_cache = {}

    def reached_unit(name):
        if name in unit_cache:
            return unit_cache[name]
        unit_cache[name] = None
        seen = {name}
        frontier = [name]
        votes = collections.Counter()
        while frontier and not votes:
            following = []
            for current in frontier:
                cell, connections = instances[current]
                for pin, net in connections.items():
                    if pin not in output_pins(cell):
                        continue
                    for load, _ in loads[net]:
                        load_cell = instances[load][0]
                        if is_register(load_cell) or is_macro(load_cell) or load_cell.startswith("ICG"):
                            votes[unit_of(load) or "top"] += 1
                        elif load not in seen:
                            seen.add(load)
                            following.append(load)
            frontier = following[:4096]
        unit = votes.most_common(1)[0][0] if votes else "top"
        unit_cache[name] = unit
        return unit

    by_part = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    register_power = {}
    for name, (cell, total) in power.items():
        if total == 0.0:
            continue
        milliwatts = 1000.0 * total
        if is_macro(cell):
            part = "register files"
            unit = unit_of(name)
        elif is_register(cell):
            part = "registers"
            unit = unit_of(name) or "top"
            register_power[name] = milliwatts
        elif name in clock_cells:
            part = "clock network"
            unit = unit_of(name) if cell.startswith("ICG") and unit_of(name) else "clock tree"
        else:
            part = "logic"
            unit = unit_of(name) or reached_unit(name)
        by_part[part] += milliwatts
        by_unit[unit][part] += milliwatts
    estimates = 0.0
    for name, (cell, connections) in instances.items():
        if is_macro(cell):
            estimates += macro_mw[cell]
            by_unit[unit_of(name)]["register files"] += macro_mw[cell]
    by_part["register files"] += estimates

    total = sum(by_part.values())
    print(f"total {total:.2f} mW, of which the register files' fixed estimates {estimates:.2f} mW")
    print()
    print(f"{'part':30s} {'mW':>8s}")
    for part in PARTS:
        print(f"{part:30s} {by_part[part]:8.2f}")
    print()
    print(f"{'unit':18s}" + "".join(f"{part:>16s}" for part in PARTS) + f"{'all':>10s}")
    for unit in sorted(by_unit, key=lambda key: -sum(by_unit[key].values())):
        row = by_unit[unit]
        print(f"{unit:18s}" + "".join(f"{row[part]:16.2f}" for part in PARTS) + f"{sum(row.values()):10.2f}")

    # banks
    shares = {}
    if arguments.shares:
        for line in open(arguments.shares):
            if line.strip() and not line.startswith("#"):
                bank, share = line.rstrip("\n").split("\t")
                shares[bank] = share
    print()
    print(f"{'unit':14s} {'bank':36s} {'flops':>6s} {'reg mW':>7s}  {'share':>6s}  load condition")
    counted = collections.Counter()
    flops_of = collections.defaultdict(list)
    for name in sorted(register_power):
        unit = unit_of(name) or "top"
        rest = name[len(unit) + 1:]
        for bank_unit, bank, pattern, _ in BANKS:
            if bank_unit == unit and re.match(pattern, rest):
                flops_of[(unit, bank)].append(name)
                break
        else:
            flops_of[(unit, "other")].append(name)
    conditions = {(unit, bank): condition for unit, bank, _, condition in BANKS}
    for key in sorted(flops_of, key=lambda key: (key[0], key[1] == "other", key[1])):
        names = flops_of[key]
        milliwatts = sum(register_power[name] for name in names)
        share = shares.get(key[1], "")
        print(f"{key[0]:14s} {key[1]:36s} {len(names):6d} {milliwatts:7.3f}  {share:>6s}  {conditions.get(key, '')}")
        counted[key[0]] += len(names)
    for bank_unit, bank, _, _ in BANKS:
        if (bank_unit, bank) not in flops_of:
            sys.exit(f"power_split: bank {bank_unit} {bank} matches no register")


if __name__ == "__main__":
    main()
