#!/usr/bin/env python3
"""Hold the spare cells of a final DEF to the spare plan given on the command line."""

import argparse
import collections
import fnmatch
import glob
import math
import re
import sys

SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"spare_g(\d{3})_([a-z0-9]+)_(\d+)")
CELL = re.compile(r"([A-Z0-9]+?)(x[0-9p]+f?|xp[0-9]+)(DC)?_ASAP7_75t_(L|R|SL)")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
REGISTERS = ("SDF", "DFF")
SLVT_SUFFIX = "_ASAP7_75t_SL"
ROTATED = ("E", "W", "FE", "FW")

Cell = collections.namedtuple("Cell", "name master x y width height")


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def kind_of(master):
    match = CELL.fullmatch(master)
    return match.group(1).lower() if match else None


def quantity(number, noun, plural=None):
    return f"{number} {noun if number == 1 else plural or noun + 's'}"


def centre(cell):
    return cell.x + cell.width / 2, cell.y + cell.height / 2


def unit_of(name):
    return name.split(".")[0]


def name_count(text):
    name, _, count = text.partition("=")
    if not name or not count.isdigit():
        raise argparse.ArgumentTypeError(f"{text} is not NAME=COUNT")
    return name, int(count)


def add_plan_arguments(parser):
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF (repeat; globs allowed)")
    plan = parser.add_argument_group("spare plan")
    plan.add_argument("--mix", action="append", type=name_count, required=True, metavar="MASTER=COUNT",
                      help="cells of every group, the tie-low cell included (repeat)")
    plan.add_argument("--tie", required=True, metavar="MASTER",
                      help="tie-low cell of the mix, whose net spare_gNNN_lo holds every input of its group")
    plan.add_argument("--grid", type=float, required=True, metavar="UM", help="grid pitch over the rows")
    plan.add_argument("--band", type=float, nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                      help="box on the die, in um, that takes the finer grid")
    plan.add_argument("--band-grid", type=float, required=True, metavar="UM", help="grid pitch inside the band")
    plan.add_argument("--band-extra", action="append", type=name_count, required=True, metavar="MASTER=COUNT",
                      help="cells that a band group holds beyond the mix (repeat)")
    plan.add_argument("--max-displacement", type=float, required=True, metavar="UM",
                      help="largest x plus y distance of a spare's centre from its group's grid point")
    plan.add_argument("--gate", required=True, metavar="MASTER", help="spare clock gate, the only SLVT spare")
    plan.add_argument("--gate-every", type=int, required=True, metavar="N",
                      help="a gate in the 1st, (N+1)th ... group whose grid point's nearest register is gated")
    plan.add_argument("--gated-unit", action="append", required=True, metavar="UNIT",
                      help="unit with bank gates (repeat)")
    plan.add_argument("--groups", type=int, required=True, help="number of groups")
    plan.add_argument("--need", action="append", type=name_count, required=True, metavar="KIND=COUNT",
                      help="spares of a kind needed near each --near-unit (repeat)")
    plan.add_argument("--near-unit", action="append", required=True, metavar="UNIT",
                      help="unit whose register centroid must have --need spares within --radius (repeat)")
    plan.add_argument("--radius", type=float, required=True, metavar="UM")
    plan.add_argument("--gate-clearance", type=float, required=True, metavar="UM",
                      help="smallest gap between a spare and a register file clock gate")
    plan.add_argument("--macro-gates", default="*.g_macro.u_icg", metavar="PATTERN",
                      help="instance names of the register file clock gates")


class Plan:
    def __init__(self, args):
        self.mix = self.unique(args.mix, "--mix")
        self.band_extra = self.unique(args.band_extra, "--band-extra")
        self.need = self.unique(args.need, "--need")
        self.tie = args.tie
        self.gate = args.gate
        self.grid = args.grid
        self.band = args.band
        self.band_grid = args.band_grid
        self.max_displacement = args.max_displacement
        self.gate_every = args.gate_every
        self.gated_units = set(args.gated_unit)
        self.groups = args.groups
        self.near_units = args.near_unit
        self.radius = args.radius
        self.gate_clearance = args.gate_clearance
        self.macro_gates = args.macro_gates

        # kinds in the order of the mix, the band's extra cells and the gate
        self.kinds = {}
        for master in [*self.mix, *self.band_extra, self.gate]:
            kind = kind_of(master)
            if kind is None:
                raise CheckError(f"{master} is not a cell name of the library")
            if self.kinds.setdefault(kind, master) != master:
                raise CheckError(f"{self.kinds[kind]} and {master} are both of kind {kind}")
        self.masters = set(self.kinds.values())
        if self.mix.get(self.tie) != 1:
            raise CheckError(f"the mix holds no single tie cell {self.tie}")
        unknown = [kind for kind in self.need if kind not in self.kinds]
        if unknown:
            raise CheckError(f"needed kind {unknown[0]} is no spare kind")
        if self.gate_every < 1 or self.groups < 1 or min(self.grid, self.band_grid) <= 0:
            raise CheckError("the gate rule, the group count and the grid pitches must be positive")

    @staticmethod
    def unique(pairs, option):
        result = {}
        for name, count in pairs:
            if name in result:
                raise CheckError(f"{option} names {name} twice")
            result[name] = count
        return result

    def expected(self, band, gate):
        counts = collections.Counter(self.mix)
        if band:
            counts.update(self.band_extra)
        if gate:
            counts[self.gate] += 1
        return counts


# ---- LEF and DEF

def lef_paths(patterns):
    missing = [pattern for pattern in patterns if not glob.glob(pattern)]
    if missing:
        raise CheckError(f"no LEF {missing[0]}")
    return sorted({path for pattern in patterns for path in glob.glob(pattern)})


def read_lef(paths):
    """Cell size and pin directions by master, and site sizes, in um."""
    masters, sites = {}, {}
    for path in paths:
        text = open(path).read()
        for block in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(2))
            if size:
                sites[block.group(1)] = (float(size.group(1)), float(size.group(2)))
        for block in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(2))
            if not size:
                raise CheckError(f"{path}: macro {block.group(1)} has no size")
            inputs, outputs = set(), set()
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", block.group(2), re.S | re.M):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                if direction and direction.group(1) == "INPUT":
                    inputs.add(pin.group(1))
                elif direction and direction.group(1) == "OUTPUT":
                    outputs.add(pin.group(1))
            masters[block.group(1)] = (float(size.group(1)), float(size.group(2)), inputs, outputs)
    return masters, sites


def section(text, name, path):
    start = re.search(rf"^{name} (\d+) ;", text, re.M)
    end = text.find(f"\nEND {name}")
    if not start or end < 0:
        raise CheckError(f"{path} has no {name} section")
    return int(start.group(1)), text[start.end():end]


def read_def(path, with_nets=True):
    """Units, rows, components and the nets that touch a spare."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise CheckError(f"{path} has no units")
    rows = [(match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4)), int(match.group(5)),
             int(match.group(6)), int(match.group(7)))
            for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                                     text, re.M)]
    if not rows:
        raise CheckError(f"{path} has no rows")

    declared, body = section(text, "COMPONENTS", path)
    components = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", body, re.M):
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
        if not place:
            raise CheckError(f"{path}: component {plain(match.group(1))} has no place")
        components.append((plain(match.group(1)), match.group(2), int(place.group(1)), int(place.group(2)),
                           place.group(3)))
    if len(components) != declared:
        raise CheckError(f"{path}: {len(components)} components read, {declared} declared")

    nets = {}
    if with_nets:
        declared, body = section(text, "NETS", path)
        read = 0
        for match in re.finditer(r"^\s*-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)", body, re.M):
            read += 1
            name = plain(match.group(1))
            if name.startswith(SPARE_PREFIX) or SPARE_PREFIX in match.group(2):
                nets[name] = [(plain(inst), pin) for inst, pin in
                              re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
        if read != declared:
            raise CheckError(f"{path}: {read} nets read, {declared} declared")
    return int(units.group(1)), rows, components, nets


def placed_cells(components, units, masters):
    cells = []
    for name, master, x, y, orientation in components:
        if master not in masters:
            raise CheckError(f"no LEF for {master} of {name}")
        width, height = masters[master][:2]
        if orientation in ROTATED:
            width, height = height, width
        cells.append(Cell(name, master, x / units, y / units, width, height))
    return cells


def core_box(rows, units, sites):
    """The box around the rows, in database units."""
    x0 = y0 = x1 = y1 = None
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise CheckError(f"no LEF for site {site}")
        height = round(sites[site][1] * units)
        right = x + (count_x - 1) * step_x + round(sites[site][0] * units)
        top = y + (count_y - 1) * step_y + height
        x0 = x if x0 is None else min(x0, x)
        y0 = y if y0 is None else min(y0, y)
        x1 = right if x1 is None else max(x1, right)
        y1 = top if y1 is None else max(y1, top)
    return x0, y0, x1, y1


def is_standard(master):
    return CELL.fullmatch(master) is not None


def registers(cells):
    return [cell for cell in cells if cell.master.startswith(REGISTERS) and not cell.name.startswith(SPARE_PREFIX)]


def unit_places(cells, units):
    """Mean register centre of each unit."""
    places = {}
    flops = registers(cells)
    for unit in units:
        centres = [centre(cell) for cell in flops if unit_of(cell.name) == unit]
        if not centres:
            raise CheckError(f"no registers of {unit}")
        places[unit] = (sum(x for x, _ in centres) / len(centres), sum(y for _, y in centres) / len(centres))
    return places


def kinds_near(spares, place, radius):
    counts = collections.Counter()
    for cell in spares:
        x, y = centre(cell)
        if math.hypot(x - place[0], y - place[1]) <= radius:
            counts[kind_of(cell.master)] += 1
    return counts


def read_taken(path, spare_masters, tie):
    """Taken spares as instance -> net driven, and the lines that fail, from the change's list."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    taken, problems = {}, []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        where = f"{path} line {number}"
        fields = text.split()
        if len(fields) != 3:
            problems.append(f"{where}: '{text}' does not parse as INSTANCE MASTER NET")
            continue
        name, master, net = (plain(field) for field in fields)
        if name in taken:
            problems.append(f"{where}: {name} is listed twice")
        elif name not in spare_masters:
            problems.append(f"{where}: {name} is no spare of the DEF")
        elif spare_masters[name] == tie:
            problems.append(f"{where}: {name} is a tie cell, which keeps driving its group's tie net")
        else:
            if master != spare_masters[name]:
                problems.append(f"{where}: {name} is listed as {master}, the DEF has {spare_masters[name]}")
            taken[name] = net
    return taken, problems


# ---- the grid

def grid_points(plan, core, units):
    """Every grid point (x, y, band) in database units, south to north and west to east."""
    band = [round(value * units) for value in plan.band]

    def points(x0, y0, x1, y1, pitch):
        step = round(pitch * units)
        return [(x, y) for y in range(y0 + step // 2, y1, step) for x in range(x0 + step // 2, x1, step)]

    def in_band(x, y):
        return band[0] <= x < band[2] and band[1] <= y < band[3]

    result = [(x, y, False) for x, y in points(*core, plan.grid) if not in_band(x, y)]
    result += [(x, y, True) for x, y in points(max(core[0], band[0]), max(core[1], band[1]),
                                                 min(core[2], band[2]), min(core[3], band[3]), plan.band_grid)]
    return sorted(result, key=lambda point: (point[1], point[0]))


def nearest_unit(point, flops):
    # Manhattan distance, as the spare stage measures it: for a few points the Euclidean nearest register
    # belongs to another unit, which would move the gates.
    x, y = point
    best = min(flops, key=lambda item: abs(item[1] - x) + abs(item[2] - y))
    return best[0]


def box_gap(cell, other):
    dx = max(other.x - (cell.x + cell.width), cell.x - (other.x + other.width), 0.0)
    dy = max(other.y - (cell.y + cell.height), cell.y - (other.y + other.height), 0.0)
    return math.hypot(dx, dy)


def ordinal(number):
    suffix = "th" if 10 <= number % 100 <= 20 else {1: "st", 2: "nd", 3: "rd"}.get(number % 10, "th")
    return f"{number}{suffix}"


# ---- the check

def check(args):
    plan = Plan(args)
    masters, sites = read_lef(lef_paths(args.lef))
    units, rows, components, nets = read_def(args.def_path)
    cells = placed_cells(components, units, masters)
    failures = []

    # names
    groups = collections.defaultdict(list)
    spares = [cell for cell in cells if cell.name.startswith(SPARE_PREFIX)]
    if not spares:
        failures.append("no spare cells in the DEF")
    for cell in spares:
        match = SPARE_NAME.fullmatch(cell.name)
        if not match:
            failures.append(f"{cell.name}: the name does not parse as spare_gNNN_KIND_I")
            continue
        if cell.master.endswith(SLVT_SUFFIX) and cell.master != plan.gate:
            failures.append(f"{cell.name}: {cell.master} is SLVT, and only the clock gate {plan.gate} may be")
        if cell.master not in plan.masters:
            failures.append(f"{cell.name}: {cell.master} is not a spare master of the plan")
        elif match.group(2) != kind_of(cell.master):
            failures.append(f"{cell.name}: named {match.group(2)}, but its master is {cell.master}")
        groups[int(match.group(1))].append((cell, match.group(2), int(match.group(3))))

    # numbering
    if len(groups) != plan.groups:
        failures.append(f"{len(groups)} groups, {plan.groups} planned")
    gaps = [index for index in range(max(groups, default=-1) + 1) if index not in groups]
    if gaps:
        listed = ", ".join(f"{index:03d}" for index in gaps[:8]) + (" ..." if len(gaps) > 8 else "")
        failures.append(f"the group numbering has {'a gap' if len(gaps) == 1 else f'{len(gaps)} gaps'}: "
                        f"no group {listed} below {max(groups):03d}")
    for index, members in sorted(groups.items()):
        numbers = collections.defaultdict(list)
        for _, kind, number in members:
            numbers[kind].append(number)
        for kind, found in sorted(numbers.items()):
            if sorted(found) != list(range(len(found))):
                failures.append(f"group {index:03d}: its {kind} cells are numbered "
                                + " ".join(str(number) for number in sorted(found)))

    # grid points
    core = core_box(rows, units, sites)
    points = grid_points(plan, core, units)
    # One database unit of slack: the spare stage halves cell widths in whole units.
    reach = plan.max_displacement + 1.0 / units
    place_of = {}
    for index, members in sorted(groups.items()):
        centres = [centre(cell) for cell, _, _ in members]
        middle = (sum(x for x, _ in centres) / len(centres), sum(y for _, y in centres) / len(centres))
        x, y, band = min(points, key=lambda point: math.hypot(point[0] / units - middle[0],
                                                              point[1] / units - middle[1]))
        place_of[index] = (x, y, band)
        for cell, _, _ in members:
            cx, cy = centre(cell)
            distance = abs(cx - x / units) + abs(cy - y / units)
            if distance > reach:
                failures.append(f"group {index:03d}: {cell.name} lies {distance:.2f} um (x plus y) from the grid "
                                f"point ({x / units:.2f}, {y / units:.2f}), over {plan.max_displacement:g}")
    sharing = collections.defaultdict(list)
    for index, (x, y, _) in place_of.items():
        sharing[(x, y)].append(index)
    for (x, y), indices in sorted(sharing.items()):
        if len(indices) > 1:
            failures.append(f"groups {', '.join(f'{index:03d}' for index in indices)} share the grid point "
                            f"({x / units:.2f}, {y / units:.2f})")

    # mix and gates
    flops = [(unit_of(cell.name), *centre(cell)) for cell in registers(cells)]
    if not flops:
        raise CheckError("no registers in the DEF")
    gated_seen = 0
    expected_total, found_total = collections.Counter(), collections.Counter()
    band_groups = gated_groups = 0
    for index, members in sorted(groups.items()):
        x, y, band = place_of[index]
        unit = nearest_unit((x / units, y / units), flops)
        gated = unit in plan.gated_units
        gate_due = gated and gated_seen % plan.gate_every == 0
        if gated:
            gated_seen += 1
        band_groups += band
        gated_groups += gated
        expected = plan.expected(band, gate_due)
        found = collections.Counter(cell.master for cell, _, _ in members)
        expected_total.update(expected)
        found_total.update(found)
        where = f"{'band' if band else 'coarse'} point ({x / units:.2f}, {y / units:.2f})"
        for master in sorted(set(expected) | set(found)):
            if found[master] == expected[master]:
                continue
            if master != plan.gate:
                failures.append(f"group {index:03d} at {where}: {found[master]} {master}, {expected[master]} planned")
            elif gate_due:
                failures.append(f"group {index:03d} at {where}: {found[master]} clock gates {master}, 1 planned as "
                                f"the {ordinal(gated_seen)} group whose nearest register is in a gated unit ({unit})")
            else:
                why = (f"the {ordinal(gated_seen)} gated group" if gated else f"its nearest register is in {unit}")
                failures.append(f"group {index:03d} at {where}: {found[master]} clock gates {master}, "
                                f"none planned ({why})")

    # places against the release
    if args.release_def:
        release_units, _, release_components, _ = read_def(args.release_def, with_nets=False)
        before = {name: (master, x / release_units, y / release_units, orientation)
                  for name, master, x, y, orientation in release_components if name.startswith(SPARE_PREFIX)}
        now = {name: (master, x / units, y / units, orientation)
               for name, master, x, y, orientation in components if name.startswith(SPARE_PREFIX)}
        for name in sorted(before.keys() | now.keys()):
            if name not in now:
                failures.append(f"{name}: in {args.release_def}, missing here")
            elif name not in before:
                failures.append(f"{name}: not in {args.release_def}")
            elif now[name] != before[name]:
                failures.append(f"{name}: {now[name][0]} at ({now[name][1]:.3f}, {now[name][2]:.3f}) {now[name][3]}, "
                                f"in {args.release_def} {before[name][0]} at ({before[name][1]:.3f}, "
                                f"{before[name][2]:.3f}) {before[name][3]}")

    # taken spares
    spare_masters = {cell.name: cell.master for cell in spares}
    taken = {}
    if args.taken:
        taken, problems = read_taken(args.taken, spare_masters, plan.tie)
        failures += problems
    taken_inputs = {(name, pin) for name in taken for pin in masters[spare_masters[name]][2]}

    # tie nets and open outputs
    idle_ties = 0
    for index, members in sorted(groups.items()):
        net_name = f"spare_g{index:03d}_lo"
        if net_name not in nets:
            failures.append(f"group {index:03d}: no tie net {net_name}")
            continue
        wanted = set()
        for cell, _, _ in members:
            if cell.name in taken:
                continue
            _, _, inputs, outputs = masters[cell.master]
            pins = outputs if cell.master == plan.tie else inputs
            wanted.update((cell.name, pin) for pin in pins)
        held = set(nets[net_name])
        loose = sorted(wanted - held)
        if loose and not args.taken:
            failures.append(f"group {index:03d}: {len(loose)} pins off {net_name}, the first {' '.join(loose[0])}")
        elif loose:
            by_cell = collections.defaultdict(list)
            for name, pin in loose:
                by_cell[name].append(pin)
            for name, pins in sorted(by_cell.items()):
                if spare_masters[name] == plan.tie:
                    failures.append(f"{name}: output {' '.join(pins)} off {net_name}, and a tie cell keeps driving "
                                    f"its group's tie net")
                else:
                    noun = "input" if len(pins) == 1 else "inputs"
                    failures.append(f"{name}: {noun} {' '.join(pins)} off {net_name}, and the taken list lacks it")
        foreign = sorted(held - wanted - taken_inputs)
        if foreign and not args.taken:
            failures.append(f"group {index:03d}: {net_name} holds {len(foreign)} pins outside the group's inputs, "
                            f"the first {' '.join(foreign[0])}")
        elif foreign:
            failures.append(f"group {index:03d}: {net_name} holds {len(foreign)} pins outside the inputs of the "
                            f"group's untaken spares and of taken spares, the first {' '.join(foreign[0])}")
        # A tie net without load passes only here, because any untaken spare of the group would have its
        # inputs counted loose above.
        if args.taken and held <= wanted and all(cell.name in taken or cell.master == plan.tie
                                                 for cell, _, _ in members):
            idle_ties += 1

    pins_of = collections.defaultdict(set)
    driven = collections.defaultdict(set)
    for net_name, pins in sorted(nets.items()):
        for inst, pin in pins:
            pins_of[inst].add(pin)
            master = spare_masters.get(inst)
            if master is None or pin not in masters[master][3] or master == plan.tie:
                continue
            if inst in taken:
                driven[inst].add(net_name)
            elif args.taken:
                failures.append(f"{inst}: output {pin} drives net {net_name}, and the taken list lacks it")
            else:
                failures.append(f"{inst}: output {pin} is on net {net_name}, and a spare's outputs stay open")

    master_of = {cell.name: cell.master for cell in cells}
    for name, net_name in sorted(taken.items()):
        if driven[name] != {net_name}:
            found = ", ".join(sorted(driven[name])) if driven[name] else "no net"
            failures.append(f"{name}: drives {found}, the taken list gives {net_name}")
        else:
            drivers = [f"{inst} {pin}" for inst, pin in nets[net_name]
                       if inst in master_of and pin in masters[master_of[inst]][3]]
            if len(drivers) > 1:
                failures.append(f"{name}: net {net_name} has {len(drivers)} drivers, {', '.join(drivers[:3])}")
        floating = sorted(masters[spare_masters[name]][2] - pins_of[name])
        if floating:
            failures.append(f"{name}: {'input' if len(floating) == 1 else 'inputs'} {' '.join(floating)} on no net")

    # register file clock gates
    macro_gates = [cell for cell in cells if fnmatch.fnmatchcase(cell.name, plan.macro_gates)]
    if not macro_gates:
        failures.append(f"no register file clock gate matches {plan.macro_gates}")
    closest = None
    for cell in spares:
        for gate in macro_gates:
            gap = box_gap(cell, gate)
            if closest is None or gap < closest[0]:
                closest = (gap, cell.name, gate.name)
            if gap < plan.gate_clearance:
                failures.append(f"{cell.name}: {gap:.2f} um from register file clock gate {gate.name}, "
                                f"under {plan.gate_clearance:g}")

    # reach of the mapping
    places = unit_places(cells, plan.near_units)
    near = {unit: kinds_near(spares, place, plan.radius) for unit, place in places.items()}
    for unit, place in places.items():
        for kind, count in plan.need.items():
            if near[unit][kind] < count:
                failures.append(f"near {unit} ({place[0]:.2f}, {place[1]:.2f}): {near[unit][kind]} {kind} within "
                                f"{plan.radius:g} um, {count} needed")

    # what the untaken spares hold of the mapping
    weaknesses = []
    if args.taken:
        free = [cell for cell in spares if cell.name not in taken]
        near_free = {unit: kinds_near(free, place, plan.radius) for unit, place in places.items()}
        for kind, count in plan.need.items():
            for unit in plan.near_units:
                if near_free[unit][kind] < count:
                    weaknesses.append(f"{kind} near {unit}, {near_free[unit][kind]} untaken within {plan.radius:g} um "
                                      f"({near[unit][kind]} before the change), {count} needed")
    taken_total = collections.Counter(spare_masters[name] for name in taken)

    # table
    print(f"spare check of {args.def_path}")
    near_heads = "".join(f"  {unit:>11}" for unit in plan.near_units)
    taken_head = f" {'taken':>6}" if args.taken else ""
    print(f"{'kind':6} {'master':22} {'group':>5} {'band':>5} {'expected':>8} {'found':>6}{taken_head}  "
          f"{'need':>4}{near_heads}")
    for kind, master in plan.kinds.items():
        if master == plan.gate:
            per_group, per_band = f"1/{plan.gate_every}", "-"
        else:
            extra = plan.band_extra.get(master, 0)
            per_group, per_band = str(plan.mix.get(master, 0)), f"+{extra}" if extra else "-"
        need = str(plan.need[kind]) if kind in plan.need else "-"
        counts = "".join(f"  {near[unit][kind]:>11}" for unit in plan.near_units)
        taken_count = f" {taken_total[master]:6}" if args.taken else ""
        print(f"{kind:6} {master:22} {per_group:>5} {per_band:>5} {expected_total[master]:8} "
              f"{found_total[master]:6}{taken_count}  {need:>4}{counts}")
    strays = sorted(set(found_total) - plan.masters)
    for master in strays:
        print(f"{'?':6} {master:22} {'-':>5} {'-':>5} {0:8} {found_total[master]:6}")
    taken_sum = f" {len(taken):6}" if args.taken else ""
    print(f"{'total':6} {'':22} {sum(plan.mix.values()):5} {'+' + str(sum(plan.band_extra.values())):>5} "
          f"{sum(expected_total.values()):8} {sum(found_total.values()):6}{taken_sum}")
    unit_heads = ", ".join(f"{unit} at ({x:.2f}, {y:.2f})" for unit, (x, y) in places.items())
    print(f"need against the spares within {plan.radius:g} um of each unit's register centroid: {unit_heads}")
    if args.taken:
        print(f"untaken spares within {plan.radius:g} um against the same need, "
              f"{quantity(len(taken), 'taken spare')} left out:")
        print(f"{'kind':6} {'need':>4}{near_heads}")
        for kind, count in plan.need.items():
            print(f"{kind:6} {count:4}" + "".join(f"  {near_free[unit][kind]:>11}" for unit in plan.near_units))
        for weakness in weaknesses:
            print(f"weakness: {weakness}")
    print(f"groups: {len(groups)} of {plan.groups} planned, {band_groups} band and {len(groups) - band_groups} coarse, "
          f"{gated_groups} nearest a gated unit; clock gates {found_total[plan.gate]} of "
          f"{expected_total[plan.gate]} planned, one in every {plan.gate_every} of those")
    if closest:
        print(f"clearance: {len(macro_gates)} register file clock gates, the nearest spare {closest[1]} "
              f"{closest[0]:.2f} um from {closest[2]} (at least {plan.gate_clearance:g})")
    if args.taken:
        print(f"taken: {quantity(len(taken), 'spare')} listed in {args.taken}, "
              f"{quantity(idle_ties, 'tie net')} without load (every spare of the group taken)")
    if args.release_def:
        print(f"places: every spare's master, place and orientation compared with {args.release_def}")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        counted = "1 difference" if len(failures) == 1 else f"{len(failures)} differences"
        print(f"spares: FAIL, {counted} from the plan, the first: {failures[0]}")
        return 1
    if not args.taken:
        print(f"spares: pass, {len(groups)} groups of {len(spares)} cells, {band_groups} in the band, "
              f"{found_total[plan.gate]} clock gates, the mapping held within {plan.radius:g} um of "
              f"{' and '.join(plan.near_units)}")
        return 0
    print(f"spares: pass, {len(groups)} groups of {len(spares)} cells, {band_groups} in the band, "
          f"{found_total[plan.gate]} clock gates, {len(taken)} taken each driving its listed net and "
          f"{len(spares) - len(taken)} on their tie nets, the mapping held by all spares within {plan.radius:g} um "
          f"of {' and '.join(plan.near_units)}, {quantity(len(weaknesses), 'weakness', 'weaknesses')} of the "
          f"untaken ones")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_plan_arguments(parser)
    parser.add_argument("--taken", metavar="PATH",
                        help="spares that a change took over, a line each: INSTANCE MASTER NET, NET being the net "
                             "that the spare's output drives ('#' lines are comments)")
    parser.add_argument("--release-def", metavar="PATH",
                        help="the DEF before the change, whose spares must keep their master, place and orientation")
    args = parser.parse_args()
    try:
        return check(args)
    except (CheckError, OSError) as error:
        print(f"spares: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
