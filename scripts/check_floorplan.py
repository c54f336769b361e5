#!/usr/bin/env python3
"""Hold a placed DEF, the layout settings and the scan chain list to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
EDGE_RULES = [
    # pattern, edge, layers
    (r"pix_.*", "west", {"M4", "M6"}),
    (r"cmp_.*", "east", {"M4", "M6"}),
    (r"ring_.*|scan_.*|core_rst_n|core_clk", "south", {"M5", "M7"}),
]


def plain(name):
    return name.replace("\\", "")


def read_settings(path):
    """The simple 'set NAME VALUE' lines of the Tcl settings."""
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef(paths):
    """Size of every macro and the direction of its pins."""
    sizes, outputs = {}, {}
    for path in paths:
        text = open(path).read()
        for block in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = block.group(1), block.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            outputs[name] = {pin.group(1) for pin in re.finditer(r"PIN\s+(\S+)\s+DIRECTION\s+OUTPUT", body)}
    return sizes, outputs


def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    numbers = [int(n) for n in re.findall(r"-?\d+", re.search(r"DIEAREA([^;]*);", text).group(1))]
    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
    design["rows"] = [(int(m.group(1)), int(m.group(2)), int(m.group(3)), int(m.group(4)))
                      for m in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    design["components"] = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", section, re.M):
        place = re.search(r"(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        design["components"][plain(match.group(1))] = (
            match.group(2), (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None)
    section = text[text.index("\nPINS"):text.index("END PINS")]
    design["pins"] = {}
    for match in re.finditer(r"^\s*-\s+(\S+)([^;]*);", section, re.M):
        layer = re.search(r"LAYER\s+(\S+)", match.group(2))
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(2))
        if "USE POWER" in match.group(2) or "USE GROUND" in match.group(2):
            continue
        design["pins"][plain(match.group(1))] = (
            layer.group(1) if layer else None, (int(place.group(2)), int(place.group(3))) if place else None)
    section = text[text.index("\nNETS"):text.index("END NETS")]
    design["nets"] = {}
    design["wire_layers"] = set()
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section, re.M | re.S):
        design["nets"][plain(match.group(1))] = [
            (plain(m.group(1)), m.group(2)) for m in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", match.group(2)))
    return design


class Checker:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def check(self, ok, what):
        print(("pass  " if ok else "FAIL  ") + what)
        if ok:
            self.passes += 1
        else:
            self.failures += 1


def boxes(design, sizes):
    """Placed box of every component, in database units."""
    units = design["units"]
    result = {}
    for name, (master, place) in design["components"].items():
        if place is None or master not in sizes:
            continue
        x, y, orientation = place
        width, height = (round(value * units) for value in sizes[master])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        result[name] = (x, y, x + width, y + height)
    return result


def macro_roles(design, macros):
    roles = {}
    for name, (master, _) in design["components"].items():
        if master not in macros:
            continue
        for part in re.split(r"[./]", name):
            match = re.fullmatch(r"([LA])([0-7])|C([0-7])([ab])|O([01])", part)
            if match:
                roles[match.group(0)] = name
    return roles


def check_floorplan(checker, design, settings, sizes, macros):
    units = design["units"]
    die = design["die"]
    margin = round(float(settings["core_margin"]) * units)
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    placed = boxes(design, sizes)

    # Outline and utilization
    die_width, die_height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    checker.check(abs(die_width / die_height - 1.6) <= 0.005, f"die {die_width:.3f} x {die_height:.3f} um is "
                  f"{die_width / die_height:.4f}:1 (target 1.6:1 within 0.5%)")
    core_size = [float(value) for value in settings["core_size"].split()]
    checker.check(all(abs((core[2 + axis] - core[axis]) / units - core_size[axis]) < 1e-6 for axis in (0, 1)),
                  f"core {(core[2] - core[0]) / units:.3f} x {(core[3] - core[1]) / units:.3f} um "
                  f"(settings {core_size[0]} x {core_size[1]} um)")
    target = 0.63
    used = sum((box[2] - box[0]) * (box[3] - box[1]) for name, box in placed.items()
               if not design["components"][name][0].startswith(("FILLER", "DECAP")))
    utilization = used / core_area
    checker.check(target - 0.01 <= utilization <= target + 0.08,
                  f"utilization {100 * utilization:.1f}% of the core (cells, taps and macros; "
                  f"{100 * target:.0f}% at the floorplan, repair may add up to 8 points)")
    unplaced = [name for name, (_, place) in design["components"].items() if place is None]
    checker.check(not unplaced, f"every instance is placed ({len(unplaced)} are not)")

    # Macros: orientation, rows and order
    roles = macro_roles(design, macros)
    checker.check(len(roles) == 34, f"34 macros found by role ({len(roles)})")
    orientation = {name: design["components"][name][1][2] for name in roles.values()}
    wrong = [name for name, value in orientation.items() if value not in ("N", "FN")]
    checker.check(not wrong, f"every macro is R0 or MY ({len(wrong)} are not)")
    if len(roles) == 34:
        facing = all(orientation[roles[f"L{bank}"]] == "FN" and orientation[roles[f"A{bank}"]] == "N"
                     and orientation[roles[f"C{bank}a"]] == "FN" and orientation[roles[f"C{bank}b"]] == "N"
                     for bank in range(8))
        checker.check(facing, "luma and chroma a macros are MY, alpha and chroma b are R0, pins face the channel")
        channel = [(placed[roles[f"A{bank}"]][0] - placed[roles[f"L{bank}"]][2]) / units for bank in range(8)]
        checker.check(all(5.0 <= width <= 7.0 for width in channel),
                      f"luma-alpha channels {min(channel):.2f} to {max(channel):.2f} um (about 6 um)")
        site = round(0.054 * units)
        under = all(abs(placed[roles[f"C{bank}a"]][2] - placed[roles[f"L{bank}"]][2]) <= site
                    and placed[roles[f"C{bank}b"]][0] == placed[roles[f"A{bank}"]][0] for bank in range(8))
        checker.check(under, "each bank's chroma macros face each other under its luma-alpha channel")
        west_to_east = all(placed[roles[f"L{bank}"]][0] < placed[roles[f"L{bank + 1}"]][0] for bank in range(7))
        top_row = min(placed[roles[f"L{bank}"]][1] for bank in range(8))
        chroma_top = max(placed[roles[f"C{bank}a"]][3] for bank in range(8))
        north = core[3] - max(placed[roles[f"A{bank}"]][3] for bank in range(8)) < 2 * units
        checker.check(west_to_east and north and chroma_top <= top_row,
                      "banks 0 to 7 run west to east along the north edge, chroma row below")
        output0, output1 = placed[roles["O0"]], placed[roles["O1"]]
        chroma_bottom = min(placed[roles[f"C{bank}a"]][1] for bank in range(8))
        east = core[2] - output0[2] <= 15 * units and output0[0] == output1[0]
        checker.check(east and output0[3] <= output1[1] and output1[3] <= chroma_bottom
                      and orientation[roles["O0"]] == orientation[roles["O1"]] == "N",
                      "O1 above O0 at the east edge under the tile buffer, pins facing west")

    # Keep-outs: no cell and no row inside a macro's halo
    halo = round(float(settings["macro_halo"]) * units) - 1
    macro_boxes = [placed[name] for name in roles.values()]
    keep_outs = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in macro_boxes]

    def overlaps(box, other):
        return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]

    intruders = [name for name, box in placed.items() if design["components"][name][0] not in macros
                 and any(overlaps(box, keep_out) for keep_out in keep_outs)]
    checker.check(not intruders, f"no cell within {settings['macro_halo']} um of a macro ({len(intruders)} are)")
    row_height = round(0.27 * units)
    rows_in = [row for row in design["rows"] if any(
        overlaps((row[0], row[1], row[0] + row[2] * row[3], row[1] + row_height), keep_out)
        for keep_out in keep_outs)]
    checker.check(not rows_in, f"no placement row within a macro's halo ({len(rows_in)} are)")

    # Taps in every row within reach of every cell
    reach = float(settings["tap_reach"]) * units
    taps = {}
    for name, box in placed.items():
        if design["components"][name][0].startswith("TAPCELL"):
            taps.setdefault(box[1], []).append((box[0] + box[2]) / 2)
    far = [name for name, box in placed.items()
           if design["components"][name][0] not in macros
           and not any(abs((box[0] + box[2]) / 2 - x) <= reach for x in taps.get(box[1], []))]
    checker.check(not far, f"every cell within {settings['tap_reach']} um of a tap in its row ({len(far)} are not)")

    # Pins by edge and layer
    for pattern, edge, layers in EDGE_RULES:
        names = [name for name in design["pins"] if re.fullmatch(pattern, name)]
        wrong = []
        for name in names:
            layer, place = design["pins"][name]
            if place is None or layer not in layers:
                wrong.append(name)
                continue
            x, y = place
            side = {"west": x - die[0], "east": die[2] - x, "south": y - die[1]}[edge]
            if side > units:
                wrong.append(name)
        checker.check(names and not wrong, f"{len(names)} pins {pattern} on the {edge} edge on "
                      f"{'/'.join(sorted(layers))} ({len(wrong)} are not{': ' + wrong[0] if wrong else ''})")
    clock = design["pins"].get("core_clk", (None, None))[1]
    checker.check(clock is not None and clock[0] - core[0] <= 10 * units,
                  "core_clk at the west end of the south edge")

    # Routing layers
    top = settings.get("top_signal_layer")
    low, high = settings.get("signal_layers", "-").split("-")
    checker.check(top == "M7" and high == "M7" and low in SIGNAL_LAYERS,
                  f"signals routed on {settings.get('signal_layers')} (M1 to M7 only)")
    above = sorted(layer for layer in design["wire_layers"] if layer not in SIGNAL_LAYERS)
    pins_above = [name for name, (layer, _) in design["pins"].items() if layer not in SIGNAL_LAYERS]
    checker.check(not above and not pins_above, f"no signal wire or pin above M7 ({above or ''}{pins_above[:3] or ''})")


def check_chains(checker, design, chain_file, outputs):
    if not os.path.exists(chain_file):
        checker.check(False, f"scan chain list {chain_file} exists")
        return
    chains = []
    for line in open(chain_file):
        if line.startswith("chain"):
            words = line.split()
            chains.append({"index": int(words[1]), "clock": words[3], "in": words[5], "out": words[7],
                           "length": int(words[9]), "flops": []})
        elif line.strip():
            chains[-1]["flops"].append(plain(line.strip()))
    core = [chain for chain in chains if chain["clock"] == "core_clk"]
    ring = [chain for chain in chains if chain["clock"] == "ring_clk"]
    checker.check(len(chains) == 9 and [c["index"] for c in core] == list(range(8))
                  and [c["index"] for c in ring] == [8], "nine chains: 0 to 7 on core_clk, 8 on ring_clk")
    lengths = [len(chain["flops"]) for chain in core]
    checker.check(lengths and max(lengths) - min(lengths) <= max(2, 0.01 * max(lengths)),
                  f"core chains of about equal length ({min(lengths, default=0)} to {max(lengths, default=0)})")
    listed = [flop for chain in chains for flop in chain["flops"]]
    scan_flops = {name for name, (master, _) in design["components"].items() if master.startswith("SDF")}
    plain_flops = [name for name, (master, _) in design["components"].items()
                   if re.match(r"DFF[HL]Q", master)]
    checker.check(len(listed) == len(set(listed)) and set(listed) == scan_flops,
                  f"every scan flop in exactly one chain ({len(scan_flops)} flops, {len(listed)} listed)")
    checker.check(not plain_flops, f"every flop but the reset synchronizers' is a scan flop "
                  f"({len(plain_flops)} are not)")

    # Stitching, through buffers only
    pin_net = {}
    for net, terms in design["nets"].items():
        for term in terms:
            pin_net[term] = net
    drivers = {}
    for net, terms in design["nets"].items():
        for component, pin in terms:
            master = design["components"].get(component, (None, None))[0]
            if component == "PIN" or (master and pin in outputs.get(master, ())):
                drivers.setdefault(net, []).append((component, pin))

    def source(net):
        """Driver of a net, looking back through buffers and pairs of inverters."""
        inverted = False
        for _ in range(20):
            driver = [term for term in drivers.get(net, []) if term[0] != "PIN"]
            if not driver:
                return ("PIN", net) if not inverted else (None, None)
            component, pin = driver[0]
            master = design["components"][component][0]
            if not re.match(r"(BUF|HB|INV|CKINV)", master):
                return (component, pin) if not inverted else (None, None)
            inverted ^= "INV" in master
            net = pin_net.get((component, "A"))
        return (None, None)

    broken, domain = [], {}
    for chain in chains:
        for flop in chain["flops"]:
            domain[flop] = chain["clock"]
    for chain in chains:
        previous = ("PIN", chain["in"])
        for flop in chain["flops"]:
            got = source(pin_net.get((flop, "SI")))
            want = previous if previous[0] != "PIN" else ("PIN", pin_net.get(("PIN", chain["in"])))
            if got != want:
                broken.append(f"{flop}/SI")
            previous = (flop, "QN")
        out_net = pin_net.get(("PIN", chain["out"]))
        if source(out_net) != previous:
            broken.append(chain["out"])
    checker.check(not broken, f"chains stitched QN to SI from scan_in to scan_out ({len(broken)} breaks"
                  f"{': ' + broken[0] if broken else ''})")

    # No chain ends on a flop that samples the other clock
    ends = []
    for chain in chains:
        if not chain["flops"]:
            continue
        last = chain["flops"][-1]
        nets = [pin_net.get((last, "D"))]
        for _ in range(4):
            found = []
            for net in nets:
                for component, pin in drivers.get(net, []):
                    if component in domain:
                        if domain[component] != chain["clock"]:
                            ends.append(last)
                    elif component != "PIN":
                        found += [pin_net.get((component, name)) for name in ("A", "A1", "A2", "B", "B1", "B2", "C")]
            nets = [net for net in found if net]
    checker.check(not ends, f"no chain ends on a synchronizer's first stage ({', '.join(ends) or 'none'})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default=os.path.join(ROOT, "build/fbc/3_place.def"))
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow/settings.tcl"))
    parser.add_argument("--chains", default=None, help="scan chain list; default beside the DEF")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                             "platforms/asap7"))
    args = parser.parse_args()
    chain_file = args.chains or os.path.join(os.path.dirname(args.def_file), "scan_chains.txt")

    for path in (args.def_file, args.settings):
        if not os.path.exists(path):
            print(f"FAIL  {path} is missing")
            print("0 passed, 1 failed")
            return 1
    settings = read_settings(args.settings)
    macros = settings["macro_masters"].split()
    lefs = glob.glob(os.path.join(args.platform, "lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [os.path.join(args.platform, f"lef/{macro}.lef") for macro in macros]
    sizes, outputs = read_lef(lefs)
    design = read_def(args.def_file)

    checker = Checker()
    check_floorplan(checker, design, settings, sizes, set(macros))
    check_chains(checker, design, chain_file, outputs)
    print(f"{checker.passes} passed, {checker.failures} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
