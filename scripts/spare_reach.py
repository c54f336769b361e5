#!/usr/bin/env python3
"""Reach of the spare cells of a final DEF, and the hand-off list of the spares."""

import argparse
import collections
import math
import sys

from check_spares import (PHYSICAL_ONLY, SPARE_NAME, SPARE_PREFIX, CheckError, Plan, add_plan_arguments, centre,
                          is_standard, kind_of, kinds_near, lef_paths, placed_cells, quantity, read_def, read_lef,
                          read_taken, unit_places)

TILE = 5.0
PERCENTILE = 95


def nearest_distances(points, sites, tile):
    """Distance from each point to its nearest site, exact, with the sites sifted once for each tile of points."""
    tiles = collections.defaultdict(list)
    for index, (x, y) in enumerate(points):
        tiles[(math.floor(x / tile), math.floor(y / tile))].append(index)
    result = [0.0] * len(points)
    for (i, j), members in tiles.items():
        x0, y0, x1, y1 = i * tile, j * tile, (i + 1) * tile, (j + 1) * tile
        # Every point of the tile has a site within the bound, so a site farther than the bound from the whole
        # tile is nobody's nearest.
        bound = min(math.hypot(max(x - x0, x1 - x), max(y - y0, y1 - y)) for x, y in sites)
        candidates = [(x, y) for x, y in sites
                      if math.hypot(max(x0 - x, 0.0, x - x1), max(y0 - y, 0.0, y - y1)) <= bound]
        for index in members:
            x, y = points[index]
            result[index] = math.sqrt(min((x - sx) ** 2 + (y - sy) ** 2 for sx, sy in candidates))
    return result


def percentile(values, share):
    """Nearest-rank percentile."""
    ordered = sorted(values)
    return ordered[max(math.ceil(share / 100 * len(ordered)) - 1, 0)]


def reach(args):
    plan = Plan(args)
    masters, _ = read_lef(lef_paths(args.lef))
    units, _, components, _ = read_def(args.def_path, with_nets=False)
    cells = placed_cells(components, units, masters)

    # spares and the cells they serve
    spares, targets = [], []
    for cell in cells:
        if cell.name.startswith(SPARE_PREFIX):
            spares.append(cell)
        elif is_standard(cell.master) and not cell.master.startswith(PHYSICAL_ONLY):
            targets.append(cell)
    if not targets:
        raise CheckError("no standard cells besides spares, fill, decaps and taps")
    taken = {}
    if args.taken:
        taken, problems = read_taken(args.taken, {cell.name: cell.master for cell in spares}, plan.tie)
        if problems:
            raise CheckError(f"{quantity(len(problems), 'fault')} in the taken list, the first: {problems[0]}")
    sites = collections.defaultdict(list)
    listing = []
    for cell in spares:
        match = SPARE_NAME.fullmatch(cell.name)
        if not match:
            raise CheckError(f"spare {cell.name} does not parse as spare_gNNN_KIND_I")
        if cell.master not in plan.masters:
            raise CheckError(f"spare {cell.name} is a {cell.master}, no spare master of the plan")
        kind = kind_of(cell.master)
        if cell.name not in taken:
            sites[kind].append(centre(cell))
        listing.append((int(match.group(1)), list(plan.kinds).index(kind), int(match.group(3)), cell, kind))
    missing = [kind for kind in plan.kinds if not sites[kind]]
    if missing and not args.taken:
        raise CheckError(f"no spare of kind {missing[0]}")
    groups = len({entry[0] for entry in listing})

    # hand-off list
    if args.list:
        with open(args.list, "w") as out:
            use_head = "  use (free, or taken and the net it drives)" if args.taken else ""
            out.write(f"{'instance':24} {'kind':6} {'group':5} {'master':22} {'x_um':>9} {'y_um':>9}{use_head}\n")
            for group, _, _, cell, kind in sorted(listing, key=lambda entry: entry[:3]):
                use = ""
                if args.taken:
                    use = f"  taken {taken[cell.name]}" if cell.name in taken else "  free"
                out.write(f"{cell.name:24} {kind:6} {group:03d}   {cell.master:22} {cell.x:9.3f} {cell.y:9.3f}{use}\n")

    # distance to the nearest spare of each kind
    points = [centre(cell) for cell in targets]
    print(f"spare reach of {args.def_path}, plain text for the run record and the design document")
    print(f"{len(targets)} standard cells measured (spares, fill, decaps and taps left out), {len(spares)} spares "
          f"in {groups} groups; distances in um between cell centres")
    if args.taken:
        print(f"{quantity(len(taken), 'spare')} taken by the change ({args.taken}) left out, so the distances "
              f"and counts below are to the {len(spares) - len(taken)} untaken spares")
    print(f"{'kind':6} {'master':22} {'spares':>6} {'largest':>8} {f'{PERCENTILE}th pct':>8}  farthest cell at")
    worst = None
    weaknesses = []
    for kind, master in plan.kinds.items():
        if not sites[kind]:
            print(f"{kind:6} {master:22} {0:6} {'-':>8} {'-':>8}  none left")
            weaknesses.append(f"{kind}, every spare of the kind taken")
            continue
        distances = nearest_distances(points, sites[kind], TILE)
        far = max(range(len(distances)), key=distances.__getitem__)
        x, y = points[far]
        print(f"{kind:6} {master:22} {len(sites[kind]):6} {distances[far]:8.2f} "
              f"{percentile(distances, PERCENTILE):8.2f}  ({x:.2f}, {y:.2f})")
        if worst is None or distances[far] > worst[0]:
            worst = (distances[far], kind)

    # kinds near the units against the mapping
    places = unit_places(cells, plan.near_units)
    untaken = [cell for cell in spares if cell.name not in taken]
    near = {unit: kinds_near(untaken, place, plan.radius) for unit, place in places.items()}
    print()
    print(f"{'untaken spares' if args.taken else 'spares'} within {plan.radius:g} um of each unit's register "
          f"centroid against the mapping's need: "
          + ", ".join(f"{unit} at ({x:.2f}, {y:.2f})" for unit, (x, y) in places.items()))
    print(f"{'kind':6} {'need':>5}" + "".join(f" {unit:>11}" for unit in plan.near_units) + "  held")
    short = []
    for kind, count in plan.need.items():
        lacking = [unit for unit in plan.near_units if near[unit][kind] < count]
        short += [(kind, unit) for unit in lacking]
        status = "short near " + ", ".join(lacking) if lacking else "yes"
        print(f"{kind:6} {count:5}" + "".join(f" {near[unit][kind]:11}" for unit in plan.near_units) + f"  {status}")
    if args.list:
        print(f"hand-off list: {args.list}, {len(listing)} spares"
              + (f", {len(taken)} of them marked taken with the net each drives" if args.taken else ""))

    # The spare check holds the whole set of spares to the mapping. After a change, a shortfall of the untaken
    # spares is printed as a weakness for the next change and fails nothing.
    if args.taken:
        weaknesses += [f"{kind} near {unit}, {near[unit][kind]} untaken within {plan.radius:g} um, "
                       f"{plan.need[kind]} needed" for kind, unit in short]
        for weakness in weaknesses:
            print(f"weakness: {weakness}")
        print(f"spare reach: pass, {quantity(len(taken), 'taken spare')} left out, "
              f"{quantity(len(weaknesses), 'weakness', 'weaknesses')} of the untaken ones "
              f"against the mapping; the farthest cell lies {worst[0]:.2f} um from an untaken spare {worst[1]}")
        return 0

    if short:
        print(f"spare reach: FAIL, {len(short)} kind and unit pairs short of the mapping, the first {short[0][0]} near "
              f"{short[0][1]} ({near[short[0][1]][short[0][0]]} of {plan.need[short[0][0]]})")
        return 1
    print(f"spare reach: pass, the mapping held within {plan.radius:g} um of {' and '.join(plan.near_units)}; "
          f"the farthest cell lies {worst[0]:.2f} um from a spare {worst[1]}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_plan_arguments(parser)
    parser.add_argument("--list", metavar="PATH", help="write the hand-off list of the spares here")
    parser.add_argument("--taken", metavar="PATH",
                        help="spares that a change took over, a line each: INSTANCE MASTER NET; the reach and the "
                             "counts near the units take the untaken spares only")
    args = parser.parse_args()
    try:
        return reach(args)
    except (CheckError, OSError) as error:
        print(f"spare reach: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
