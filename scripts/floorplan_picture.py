#!/usr/bin/env python3
"""Floorplan picture of a placed DEF: macros, their pin edges, standard cell density and the register file clock gates."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

# DEF orientation as a KLayout rotation or mirror
ORIENTATIONS = {
    "N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135,
}

# cells without logic, left out of the density
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")

MACRO_COLORS = {
    "fakeregfile_64x64": 0x3f6fb0,
    "fakeregfile_32x46": 0x3c9a74,
    "fakeregfile_128x64": 0x8a5aa8,
}
OTHER_MACRO_COLOR = 0xb07a30
DENSITY_COLORS = [0xf2f2ef, 0xdadad5, 0xbebeb8, 0x9e9e98, 0x7c7c76]
PIN_COLOR = 0xf05a1a
GATE_COLOR = 0xffd21f
MARK_COLOR = 0xd0202a
OUTLINE_COLOR = 0x303030


def read_lefs(paths, units):
    """Site and macro sizes, and the signal pin rectangles of block macros, in database units."""
    sites, sizes, pins = {}, {}, {}
    for path in paths:
        macro = site = pin = None
        in_obs = False
        pin_use = "SIGNAL"
        pin_rects = []
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif keyword == "MACRO":
                macro, in_obs = words[1], False
            elif keyword == "SIZE":
                size = (round(float(words[1]) * units), round(float(words[3]) * units))
                if macro is not None:
                    sizes[macro] = size
                elif site is not None:
                    sites[site] = size
            elif keyword == "CLASS" and macro is not None and words[1] == "BLOCK":
                pins[macro] = []
            elif keyword == "OBS":
                in_obs = True
            elif keyword == "PIN" and macro in pins:
                pin, pin_use, pin_rects = words[1], "SIGNAL", []
            elif keyword == "USE" and pin is not None:
                pin_use = words[1]
            elif keyword == "RECT" and pin is not None and not in_obs:
                x0, y0, x1, y1 = (round(float(value) * units) for value in words[1:5])
                pin_rects.append(db.Box(x0, y0, x1, y1))
            elif keyword == "END" and len(words) == 2:
                if pin is not None and words[1] == pin:
                    if pin_use not in ("POWER", "GROUND"):
                        pins[macro].extend(pin_rects)
                    pin = None
                elif words[1] == macro:
                    macro = None
                elif words[1] == site:
                    site = None
    return sites, sizes, pins


def read_def(path):
    """Units, die, rows and placed components of a DEF; reading stops after the components."""
    units, die, rows, components = 1000, None, [], []
    statement = []
    in_components = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = db.Box(min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] == "ROW":
            # ROW name site x y orientation DO columns BY rows STEP dx dy
            rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11]),
                         int(words[12])))
        elif words[0] == "COMPONENTS":
            in_components = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif in_components:
            statement.extend(words)
            if statement[-1] != ";":
                continue
            for keyword in ("PLACED", "FIXED", "FIRM"):
                if keyword in statement:
                    at = statement.index(keyword)
                    components.append((statement[1], statement[2], int(statement[at + 2]), int(statement[at + 3]),
                                       statement[at + 5]))
                    break
            statement = []
    return units, die, rows, components


def placement(size, x, y, orientation):
    """Transformation of a master into the DEF, whose location is the lower left of the placed outline."""
    turn = db.Trans(ORIENTATIONS[orientation])
    outline = turn * db.Box(0, 0, *size)
    return db.Trans(turn, db.Vector(x - outline.left, y - outline.bottom))


def add_overlap(grid, bin_size, box):
    """Add the area of box to the bins it covers."""
    for row in range(box.bottom // bin_size, (box.top - 1) // bin_size + 1):
        low, high = max(box.bottom, row * bin_size), min(box.top, (row + 1) * bin_size)
        for column in range(box.left // bin_size, (box.right - 1) // bin_size + 1):
            left, right = max(box.left, column * bin_size), min(box.right, (column + 1) * bin_size)
            grid[row][column] += (high - low) * (right - left)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEFs")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=640, help="picture width in pixels")
    parser.add_argument("--bin", type=float, default=4.32, help="density bin edge in um")
    parser.add_argument("--pin-band", type=float, default=1.0, help="drawn depth of a pin edge in um")
    parser.add_argument("--gate-master", default="ICG", help="master prefix of the clock gates to mark")
    parser.add_argument("--gate-name", default="g_macro", help="part of the instance name of the clock gates to mark")
    parser.add_argument("--gate-size", type=float, default=2.6, help="edge of a clock gate mark in um")
    parser.add_argument("--mark", help="file of instance names, one a line, to mark in red")
    parser.add_argument("--mark-size", type=float, default=1.6, help="edge of a marked instance's square in um")
    args = parser.parse_args()

    units, die, rows, components = read_def(args.def_file)
    sites, sizes, pins = read_lefs(args.lef, units)
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layers = []

    def layer(fill, frame, fill_on=True):
        index = layout.layer(len(layers) + 1, 0)
        layers.append((len(layers) + 1, fill, frame, fill_on))
        return top.shapes(index)

    # standard cell rows and their utilization
    bin_size = round(args.bin * units)
    columns = -(-die.right // bin_size)
    bin_rows = -(-die.top // bin_size)
    row_area = [[0.0] * columns for _ in range(bin_rows)]
    cell_area = [[0.0] * columns for _ in range(bin_rows)]
    row_region = db.Region()
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        width, height = sites[site]
        box = db.Box(x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height)
        row_region.insert(box)
        add_overlap(row_area, bin_size, box)
    row_region.merge()

    macros, gates, marks = [], [], []
    marked = set()
    if args.mark:
        marked = {line.strip() for line in open(args.mark) if line.strip()}
    cells = 0
    for name, master, x, y, orientation in components:
        size = sizes[master]
        outline = placement(size, x, y, orientation) * db.Box(0, 0, *size)
        if master in pins:
            macros.append((name, master, x, y, orientation))
        elif master.startswith(args.gate_master) and args.gate_name in name:
            gates.append(outline.center())
        if name in marked:
            marks.append(outline.center())
        if master in pins or master.startswith(PHYSICAL_PREFIXES):
            continue
        add_overlap(cell_area, bin_size, outline)
        cells += 1

    levels = len(DENSITY_COLORS)
    shading = [db.Region() for _ in range(levels)]
    for row in range(bin_rows):
        for column in range(columns):
            if row_area[row][column] > 0:
                share = min(cell_area[row][column] / row_area[row][column], 1.0)
                level = min(int(share * levels), levels - 1)
                shading[level].insert(db.Box(column * bin_size, row * bin_size,
                                             (column + 1) * bin_size, (row + 1) * bin_size))
    for level in range(levels):
        layer(DENSITY_COLORS[level], DENSITY_COLORS[level]).insert(shading[level] & row_region)

    # macros by master, then their pin edges
    macro_shapes = {}
    for _, master, _, _, _ in macros:
        if master not in macro_shapes:
            macro_shapes[master] = layer(MACRO_COLORS.get(master, OTHER_MACRO_COLOR), OUTLINE_COLOR)
    # A pin is far thinner than a pixel, so it is drawn as a band of the given depth inside its edge
    band = round(args.pin_band * units)
    pin_region = db.Region()
    sides = {}
    for name, master, x, y, orientation in macros:
        transform = placement(sizes[master], x, y, orientation)
        outline = transform * db.Box(0, 0, *sizes[master])
        macro_shapes[master].insert(outline)
        for rect in pins[master]:
            rect = transform * rect
            if rect.left == outline.left:
                side, edge = "west", db.Box(outline.left, rect.bottom, outline.left + band, rect.top)
            elif rect.right == outline.right:
                side, edge = "east", db.Box(outline.right - band, rect.bottom, outline.right, rect.top)
            elif rect.bottom == outline.bottom:
                side, edge = "south", db.Box(rect.left, outline.bottom, rect.right, outline.bottom + band)
            elif rect.top == outline.top:
                side, edge = "north", db.Box(rect.left, outline.top - band, rect.right, outline.top)
            else:
                continue
            pin_region.insert(edge)
            sides.setdefault(name, set()).add(side)
    layer(PIN_COLOR, PIN_COLOR).insert(pin_region.merged())

    # clock gates, then the die
    half = round(args.gate_size * units / 2)
    gate_shapes = layer(GATE_COLOR, 0x000000)
    for center in gates:
        gate_shapes.insert(db.Box(center.x - half, center.y - half, center.x + half, center.y + half))
    half = round(args.mark_size * units / 2)
    mark_shapes = layer(MARK_COLOR, 0x000000)
    for center in marks:
        mark_shapes.insert(db.Box(center.x - half, center.y - half, center.x + half, center.y + half))
    if args.mark and len(marks) != len(marked):
        raise SystemExit(f"picture: {len(marked) - len(marks)} of the {len(marked)} marked instances are not in the DEF")
    layer(0, OUTLINE_COLOR, fill_on=False).insert(die)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, fill, frame, fill_on in layers:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0 if fill_on else 1
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    margin = 1.0
    target = db.DBox(die.left / units - margin, die.bottom / units - margin,
                     die.right / units + margin, die.top / units + margin)
    height = round(args.width * target.height() / target.width())
    view.save_image_with_options(args.png, args.width, height, 0, 3, 0, target, False)

    counts = {}
    for name, found in sides.items():
        key = "+".join(sorted(found))
        counts[key] = counts.get(key, 0) + 1
    edges = ", ".join(f"{count} {side}" for side, count in sorted(counts.items()))
    total = sum(sum(line) for line in cell_area) / sum(sum(line) for line in row_area)
    print(f"picture: {args.png}, {args.width} x {height} pixels")
    print(f"picture: {len(macros)} macros with pin edges {edges}")
    print(f"picture: {len(gates)} clock gates, {len(marks)} marked cells, {cells} standard cells on {total:.1%} of the rows")


if __name__ == "__main__":
    main()
