#!/usr/bin/env python3
"""Hold a final DEF to the reference release's outline, pins, pin order, register file places and power grid."""

import argparse
import collections
import fnmatch
import sys
import time

NEEDED = ("COMPONENTS", "PINS", "SPECIALNETS")
GRID_NETS = ("VDD", "VSS")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
PLACE_KEYWORDS = ("PLACED", "FIXED", "COVER")
ROUTE_KEYWORDS = ("ROUTED", "FIXED", "COVER", "SHIELD")
EDGES = ("south", "east", "north", "west")
SHOWN = 3


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


# ---- reading

class Design:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.vias = {}
        self.macros = {}
        self.pins = {}
        self.grid = {}
        self.counts = {}


def statements(lines, path, section, first):
    """The '- ... ;' statements of a section, each with its first line number, up to END."""
    text, start = [], None
    for number, line in lines:
        stripped = line.strip()
        if not stripped:
            continue
        if not text and stripped.startswith(f"END {section}"):
            return
        if not text:
            if not stripped.startswith("-"):
                raise CheckError(f"{path} line {number}: cannot parse '{stripped[:80]}' in {section}")
            start = number
        text.append(stripped)
        if stripped.endswith(";"):
            yield start, " ".join(text)
            text = []
    raise CheckError(f"{path}: {section} from line {first} has no END {section}")


def read_vias(design, body):
    name = body.split()[1]
    # definition without the name
    design.vias[name] = " ".join(tokens_of(body)[2:])


def read_component(design, body, number, masters):
    words = body.split()
    if len(words) < 4 or not body.endswith(";"):
        raise CheckError(f"{design.path} line {number}: cannot parse component '{body[:80]}'")
    name, master = plain(words[1]), words[2]
    if not fnmatch.fnmatchcase(master, masters):
        return
    words = tokens_of(body)
    for index, word in enumerate(words):
        if word in PLACE_KEYWORDS and index + 5 < len(words) and words[index + 1] == "(" \
                and words[index + 4] == ")":
            try:
                x, y = int(words[index + 2]), int(words[index + 3])
            except ValueError:
                break
            orientation = words[index + 5]
            if orientation not in ORIENTATIONS:
                break
            design.macros[name] = (master, x, y, orientation, word)
            return
    raise CheckError(f"{design.path} line {number}: component {name} ({master}) has no place")


def items_of(words):
    """Split tokens at '+' into lists of tokens."""
    items, current = [], []
    for word in words:
        if word == "+":
            if current:
                items.append(current)
            current = []
        else:
            current.append(word)
    if current:
        items.append(current)
    return items


def point(words, index, where):
    """An ( x y ) at index, as (x, y) and the index after it."""
    if words[index:index + 1] != ["("] or words[index + 3:index + 4] != [")"]:
        raise CheckError(f"{where}: expected a point at '{' '.join(words[index:index + 4])}'")
    try:
        return (int(words[index + 1]), int(words[index + 2])), index + 4
    except ValueError:
        raise CheckError(f"{where}: '{' '.join(words[index:index + 4])}' is no point")


def closing(words, index):
    try:
        return words.index(")", index)
    except ValueError:
        return -1


def read_pin(design, body, number):
    where = f"{design.path} line {number}"
    words = tokens_of(body[1:].rstrip(";"))
    if not words:
        raise CheckError(f"{where}: cannot parse pin '{body[:80]}'")
    name = plain(words[0])
    attributes = {}
    ports = []
    port = None
    for item in items_of(words[1:]):
        keyword = item[0]
        if keyword == "PORT":
            port = {"shapes": [], "place": None}
            ports.append(port)
            continue
        if keyword in ("LAYER", "POLYGON", "VIA") or keyword in PLACE_KEYWORDS:
            if port is None:
                port = {"shapes": [], "place": None}
                ports.append(port)
        if keyword == "LAYER":
            index = 2
            while index < len(item) and item[index] != "(":
                index += 2
            if index + 8 != len(item):
                raise CheckError(f"{where}: cannot parse the shape '{' '.join(item)}' of pin {name}")
            low, index = point(item, index, where)
            high, _ = point(item, index, where)
            box = (min(low[0], high[0]), min(low[1], high[1]), max(low[0], high[0]), max(low[1], high[1]))
            port["shapes"].append((item[1], box))
        elif keyword in ("POLYGON", "VIA"):
            port["shapes"].append((keyword, " ".join(item[1:])))
        elif keyword in PLACE_KEYWORDS:
            if len(item) != 6 or item[5] not in ORIENTATIONS:
                raise CheckError(f"{where}: cannot parse the place '{' '.join(item)}' of pin {name}")
            place, _ = point(item, 1, where)
            port["place"] = (place, item[5])
        elif keyword in ("NET", "DIRECTION", "USE"):
            if len(item) != 2:
                raise CheckError(f"{where}: cannot parse '{' '.join(item)}' of pin {name}")
            attributes[keyword] = item[1]
        elif keyword == "SPECIAL":
            attributes[keyword] = "yes"
    if name in design.pins:
        raise CheckError(f"{where}: pin {name} is defined twice")
    for entry in ports:
        if entry["place"] is None:
            raise CheckError(f"{where}: pin {name} has a port without a place")
        entry["shapes"].sort(key=repr)
    design.pins[name] = (attributes, sorted(((tuple(entry["shapes"]), entry["place"]) for entry in ports), key=repr))


def read_special_net(design, body, number):
    where = f"{design.path} line {number}"
    words = tokens_of(body[1:].rstrip(";"))
    if not words:
        raise CheckError(f"{where}: cannot parse special net '{body[:80]}'")
    name = plain(words[0])
    found = collections.Counter()
    wire = None

    def close():
        if wire is None:
            return
        path = wire.pop("path")
        head = tuple(sorted(wire.items()))
        if len(path) == 2 and path[0][0] == path[1][0] == "point":
            found[("wire", head, tuple(sorted(path, key=lambda step: (step[1], repr(step[2])))))] += 1
        elif len(path) == 2 and path[0][0] == "point" and path[1][0] == "via":
            found[("via", head, path[1][1:], path[0][1])] += 1
        elif not path:
            raise CheckError(f"{where}: a {wire['layer']} wire of {name} has no points")
        else:
            found[("path", head, tuple(path))] += 1

    index = 1
    while index < len(words) and words[index] == "(":
        end = closing(words, index)
        if end < 0:
            raise CheckError(f"{where}: cannot parse the connections of {name}")
        found[("connection", " ".join(words[index + 1:end]))] += 1
        index = end + 1
    previous = None
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            keyword = words[index + 1]
            index += 2
            if keyword in ROUTE_KEYWORDS or keyword in ("SHAPE", "STYLE", "MASK") and wire is not None:
                if keyword in ("SHAPE", "STYLE", "MASK"):
                    wire[keyword] = words[index]
                    index += 1
                    continue
                close()
                shield = None
                if keyword == "SHIELD":
                    shield, index = words[index], index + 1
                if index + 1 >= len(words):
                    raise CheckError(f"{where}: cannot parse '{keyword}' of {name}")
                wire = {"type": keyword, "shield": shield, "layer": words[index], "width": words[index + 1], "path": []}
                index += 2
                previous = None
                continue
            close()
            wire = None
            end = index
            while end < len(words) and words[end] != "+":
                end += 1
            found[(keyword, " ".join(words[index:end]))] += 1
            index = end
        elif word == "NEW" and wire is not None:
            close()
            wire = {"type": wire["type"], "shield": wire["shield"], "layer": words[index + 1],
                    "width": words[index + 2], "path": []}
            index += 3
            previous = None
        elif word == "(" and wire is not None:
            end = closing(words, index)
            values = words[index + 1:end]
            if end < 0 or len(values) not in (2, 3):
                raise CheckError(f"{where}: cannot parse a point of {name} at '{' '.join(words[index:index + 5])}'")
            try:
                if "*" in values[:2] and previous is None:
                    raise ValueError
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) == 3 else None
            except ValueError:
                raise CheckError(f"{where}: cannot parse the point '{' '.join(words[index:end + 1])}' of {name}")
            previous = (x, y)
            wire["path"].append(("point", (x, y), extension))
            index = end + 1
        elif wire is not None and wire["path"] and word not in ("+", "(", ")"):
            orientation = None
            if index + 1 < len(words) and words[index + 1] in ORIENTATIONS:
                orientation = words[index + 1]
            wire["path"].append(("via", word, orientation))
            index += 2 if orientation else 1
        else:
            raise CheckError(f"{where}: cannot parse '{' '.join(words[index:index + 6])}' in special net {name}")
    close()
    if name in design.grid:
        raise CheckError(f"{where}: special net {name} is defined twice")
    design.grid[name] = found


def read_def(path, masters):
    design = Design(path)
    try:
        stream = open(path, errors="replace")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    with stream:
        lines = enumerate(stream, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) < 4 or not words[3].isdigit():
                    raise CheckError(f"{path} line {number}: cannot parse '{line.strip()}'")
                design.units = int(words[3])
            elif keyword == "DIEAREA":
                text = line
                while not text.rstrip().endswith(";"):
                    text += next(lines, (0, ";"))[1]
                values = [word for word in tokens_of(text)[1:-1] if word not in "()"]
                try:
                    numbers = [int(value) for value in values]
                except ValueError:
                    raise CheckError(f"{path} line {number}: cannot parse '{text.strip()[:80]}'")
                if len(numbers) < 4 or len(numbers) % 2:
                    raise CheckError(f"{path} line {number}: cannot parse '{text.strip()[:80]}'")
                design.die = tuple(zip(numbers[0::2], numbers[1::2]))
            elif keyword in ("VIAS",) + NEEDED and len(words) == 3 and words[2] == ";":
                if not words[1].isdigit():
                    raise CheckError(f"{path} line {number}: cannot parse '{line.strip()}'")
                count = 0
                for start, body in statements(lines, path, keyword, number):
                    count += 1
                    if keyword == "VIAS":
                        read_vias(design, body)
                    elif keyword == "COMPONENTS":
                        read_component(design, body, start, masters)
                    elif keyword == "PINS":
                        read_pin(design, body, start)
                    elif keyword == "SPECIALNETS":
                        read_special_net(design, body, start)
                if count != int(words[1]):
                    raise CheckError(f"{path}: {count} statements in {keyword}, {words[1]} declared")
                design.counts[keyword] = count
                # the signal nets come last and are not needed
                if all(name in design.counts for name in NEEDED):
                    break
    if design.units is None:
        raise CheckError(f"{path} has no UNITS DISTANCE MICRONS")
    if design.die is None:
        raise CheckError(f"{path} has no DIEAREA")
    missing = [name for name in NEEDED if name not in design.counts]
    if missing:
        raise CheckError(f"{path} has no {missing[0]} section")
    return design


# ---- describing

class Units:
    def __init__(self, units):
        self.units = units

    def um(self, value):
        return f"{value / self.units:.3f}"

    def at(self, place):
        return f"({self.um(place[0])}, {self.um(place[1])})"


def quantity(number, noun, plural=None):
    return f"{number} {noun if number == 1 else plural or noun + 's'}"


def shown(texts):
    listed = "; ".join(texts[:SHOWN])
    return listed + (f"; and {len(texts) - SHOWN} more" if len(texts) > SHOWN else "")


def layers_of(ports):
    return "/".join(sorted({shape[0] for shapes, _ in ports for shape in shapes}))


def pin_difference(name, pin, reference, units):
    attributes, ports = pin
    reference_attributes, reference_ports = reference
    if attributes != reference_attributes:
        have = " ".join(f"{key} {value}" for key, value in sorted(attributes.items()))
        want = " ".join(f"{key} {value}" for key, value in sorted(reference_attributes.items()))
        return f"{name} {have}, reference {want}"
    if len(ports) != len(reference_ports):
        return f"{name} has {quantity(len(ports), 'port')}, reference {len(reference_ports)}"
    for (shapes, (place, orientation)), (reference_shapes, (reference_place, reference_orientation)) in \
            zip(ports, reference_ports):
        layers = layers_of([(shapes, None)])
        reference_layers = layers_of([(reference_shapes, None)])
        if layers != reference_layers:
            return (f"{name} at {units.at(place)} on {layers}, reference {units.at(reference_place)} "
                    f"on {reference_layers}")
        if shapes != reference_shapes:
            boxes = ", ".join(" ".join(units.um(value) for value in box) for _, box in shapes)
            reference_boxes = ", ".join(" ".join(units.um(value) for value in box) for _, box in reference_shapes)
            return f"{name} on {layers} has the shape {boxes}, reference {reference_boxes}"
        if orientation != reference_orientation:
            return f"{name} at {units.at(place)} {orientation}, reference {reference_orientation}"
        if place != reference_place:
            return f"{name} at {units.at(place)} on {layers}, reference {units.at(reference_place)}"
    return f"{name} differs"


def grid_text(statement, units):
    kind = statement[0]
    if kind == "connection":
        return f"connection ( {statement[1]} )"
    if kind not in ("wire", "via", "path"):
        return f"+ {kind} {statement[1]}".strip()
    head = dict(statement[1])
    extras = " ".join(f"{key} {head[key]}" for key in ("SHAPE", "STYLE", "MASK") if key in head)
    if kind == "wire":
        ends = " to ".join(units.at(item[1]) for item in statement[2])
        return f"{head['layer']} wire {head['width']} wide {extras} {ends}".replace("  ", " ")
    if kind == "via":
        via, orientation = statement[2]
        return f"{via}{' ' + orientation if orientation else ''} on {head['layer']} {extras} at " \
               f"{units.at(statement[3])}".replace("  ", " ")
    steps = " ".join(units.at(item[1]) if item[0] == "point" else item[1] for item in statement[2])
    return f"{head['layer']} path {head['width']} wide {extras} {steps}".replace("  ", " ")


# ---- the points

def check_die(design, reference):
    def box(points):
        xs, ys = [x for x, _ in points], [y for _, y in points]
        return f"({min(xs) / units:.3f}, {min(ys) / units:.3f}) ({max(xs) / units:.3f}, {max(ys) / units:.3f}) um"

    units = reference.units
    if design.units != reference.units:
        return False, f"{design.units} database units a micron, reference {reference.units}"
    if design.die != reference.die:
        return False, f"DIEAREA {box(design.die)}, reference {box(reference.die)}"
    corners = "" if len(reference.die) == 2 else f", {len(reference.die)} points"
    return True, f"DIEAREA {box(reference.die)}{corners}, {units} database units a micron"


def check_pins(design, reference, units):
    names = sorted(design.pins.keys() | reference.pins.keys())
    differences = []
    for name in names:
        if name not in design.pins:
            differences.append(f"{name} missing")
        elif name not in reference.pins:
            differences.append(f"{name} not in the reference")
        elif design.pins[name] != reference.pins[name]:
            differences.append(pin_difference(name, design.pins[name], reference.pins[name], units))
    ports = sum(len(ports) for _, ports in reference.pins.values())
    if differences:
        return False, f"{len(differences)} of {len(names)} differ: {shown(differences)}"
    layers = layers_of([port for _, ports in reference.pins.values() for port in ports])
    return True, (f"{len(names)} pins with {ports} ports on {layers}, every layer, shape, place and orientation "
                  f"as the reference")


def transformed(box, place, orientation):
    """A port shape moved to its place, in DEF's orientations."""
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
            "W": lambda x, y: (-y, x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x)}[orientation]
    moved = [turn(x, y) for x, y in corners]
    xs, ys = [x + place[0] for x, _ in moved], [y + place[1] for _, y in moved]
    return min(xs), min(ys), max(xs), max(ys)


def edge_orders(design):
    """Pin names along each die edge, south and north from west to east, east and west from south to north."""
    xs, ys = [x for x, _ in design.die], [y for _, y in design.die]
    left, bottom, right, top = min(xs), min(ys), max(xs), max(ys)
    found = {edge: {} for edge in EDGES}
    for name, (_, ports) in design.pins.items():
        for shapes, (place, orientation) in ports:
            for layer, box in shapes:
                if not isinstance(box, tuple):
                    continue
                x0, y0, x1, y1 = transformed(box, place, orientation)
                touches = {"south": (y0 <= bottom, x0), "north": (y1 >= top, x0),
                           "west": (x0 <= left, y0), "east": (x1 >= right, y0)}
                for edge, (on_edge, position) in touches.items():
                    if on_edge:
                        key = (position, layer, name)
                        found[edge][name] = min(found[edge].get(name, key), key)
    return {edge: [key[2] for key in sorted(found[edge].values())] for edge in EDGES}


def order_difference(edge, order, reference):
    if set(order) != set(reference):
        joined = sorted(set(order) - set(reference))
        left = sorted(set(reference) - set(order))
        parts = []
        if joined:
            parts.append(f"{', '.join(joined[:SHOWN])}{' ...' if len(joined) > SHOWN else ''} "
                         f"{'is' if len(joined) == 1 else 'are'} on it and not in the reference")
        if left:
            parts.append(f"{', '.join(left[:SHOWN])}{' ...' if len(left) > SHOWN else ''} "
                         f"{'is' if len(left) == 1 else 'are'} not, as in the reference")
        return f"{edge} edge: {' and '.join(parts)}"
    moved = [index for index, (name, want) in enumerate(zip(order, reference)) if name != want]
    if len(moved) == 2 and order[moved[0]] == reference[moved[1]] and order[moved[1]] == reference[moved[0]]:
        return (f"{edge} edge: {reference[moved[0]]} and {reference[moved[1]]} swapped "
                f"(positions {moved[0] + 1} and {moved[1] + 1} of {len(order)})")
    first = moved[0]
    return (f"{edge} edge: {len(moved)} of {len(order)} positions differ, position {first + 1} holds "
            f"{order[first]}, reference {reference[first]}")


def check_order(design, reference):
    orders, reference_orders = edge_orders(design), edge_orders(reference)
    differences = [order_difference(edge, orders[edge], reference_orders[edge])
                   for edge in EDGES if orders[edge] != reference_orders[edge]]
    counts = ", ".join(f"{edge} {len(reference_orders[edge])}" for edge in EDGES)
    on_edges = set().union(*reference_orders.values())
    inside = len(reference.pins.keys() - on_edges)
    if differences:
        return False, shown(differences)
    return True, (f"pins along the edges in the reference's order ({counts}), "
                  f"{quantity(inside, 'pin')} on no edge")


def check_macros(design, reference, units, masters):
    names = sorted(design.macros.keys() | reference.macros.keys())
    if not reference.macros:
        return False, f"no component of a master {masters} in the reference"
    differences = []
    for name in names:
        have, want = design.macros.get(name), reference.macros.get(name)
        if have is None:
            differences.append(f"{name} ({want[0]}) missing")
        elif want is None:
            differences.append(f"{name} ({have[0]}) not in the reference")
        elif have != want:
            differences.append(f"{name} {have[0]} {have[4]} at {units.at(have[1:3])} {have[3]}, reference "
                               f"{want[0]} {want[4]} at {units.at(want[1:3])} {want[3]}")
    if differences:
        return False, f"{len(differences)} of {len(names)} differ: {shown(differences)}"
    kinds = collections.Counter(master for master, *_ in reference.macros.values())
    listed = ", ".join(f"{count} {master}" for master, count in sorted(kinds.items()))
    return True, f"{len(names)} register files ({listed}) with the reference's masters, places and orientations"


def check_grid(design, reference, units):
    differences, totals = [], []
    for net in GRID_NETS:
        if net not in reference.grid:
            differences.append(f"no special net {net} in the reference")
            continue
        if net not in design.grid:
            differences.append(f"no special net {net}")
            continue
        have, want = design.grid[net], reference.grid[net]
        missing, added = want - have, have - want
        totals.append(f"{net} {sum(want.values())}")
        if missing or added:
            first = [f"missing {grid_text(statement, units)}" for statement in sorted(missing, key=repr)[:2]]
            first += [f"added {grid_text(statement, units)}" for statement in sorted(added, key=repr)[:2]]
            differences.append(f"{net} {sum(missing.values())} of {sum(want.values())} statements missing and "
                               f"{sum(added.values())} added, {', '.join(first)}")

    # A via of the grid that is defined in the DEF must keep its definition.
    used = {statement[2][0] for net in GRID_NETS for statement in reference.grid.get(net, ())
            if statement[0] == "via"}
    used |= {step[1] for net in GRID_NETS for statement in reference.grid.get(net, ()) if statement[0] == "path"
             for step in statement[2] if step[0] == "via"}
    changed = sorted(via for via in used if design.vias.get(via) != reference.vias.get(via))
    if changed:
        differences.append(f"{quantity(len(changed), 'via')} of the grid defined otherwise, the first {changed[0]}")
    if differences:
        return False, shown(differences)
    defined = len([via for via in used if via in reference.vias])
    return True, (f"{' and '.join(totals)} wire, via and shape statements as the reference, "
                  f"{quantity(len(used), 'via')} of the grid, {defined} defined in the DEF alike")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="final DEF of the reference release")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF to hold to it")
    parser.add_argument("--macros", default="fakeregfile_*", metavar="PATTERN",
                        help="masters of the register file macros")
    args = parser.parse_args()

    started = time.monotonic()
    try:
        reference = read_def(args.reference, args.macros)
        design = read_def(args.def_path, args.macros)
    except CheckError as error:
        print(f"dropin: FAIL, {error}")
        return 1

    units = Units(reference.units)
    results = [("die", *check_die(design, reference))]
    if design.units == reference.units:
        results += [("pins", *check_pins(design, reference, units)),
                    ("pin order", *check_order(design, reference)),
                    ("macros", *check_macros(design, reference, units, args.macros)),
                    ("power grid", *check_grid(design, reference, units))]
    else:
        results += [(point, False, "not compared, the units differ")
                    for point in ("pins", "pin order", "macros", "power grid")]
    for point, passed, text in results:
        print(f"dropin: {point} {'pass' if passed else 'FAIL'} {text}")

    failed = [point for point, passed, _ in results if not passed]
    seconds = time.monotonic() - started
    if failed:
        print(f"dropin: FAIL, {len(failed)} of {len(results)} points differ ({', '.join(failed)}) between "
              f"{args.def_path} and {args.reference} ({seconds:.0f} s)")
        return 1
    print(f"dropin: pass, {args.def_path} fits the slot of {args.reference} on all {len(results)} points "
          f"({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
