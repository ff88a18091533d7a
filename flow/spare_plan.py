#!/usr/bin/env python3
"""Spare group plan"""

import argparse
import json
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_picture import SKIP, UNITS, label_cells, read_def, read_lef_sizes  # noqa: E402

# Cells of one group, by kind
KINDS = [
    ("inv_a", "INVx1_ASAP7_75t_R", ["A"], "Y"),
    ("inv_b", "INVx1_ASAP7_75t_R", ["A"], "Y"),
    ("inv_c", "INVx1_ASAP7_75t_R", ["A"], "Y"),
    ("buf", "BUFx4_ASAP7_75t_R", ["A"], "Y"),
    ("nand2", "NAND2x1_ASAP7_75t_R", ["A", "B"], "Y"),
    ("nor2", "NOR2x1_ASAP7_75t_R", ["A", "B"], "Y"),
    ("and2", "AND2x2_ASAP7_75t_R", ["A", "B"], "Y"),
    ("ao21", "AO21x1_ASAP7_75t_R", ["A1", "A2", "B"], "Y"),
    ("ao22", "AO22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"], "Y"),
    ("xor2", "XOR2x2_ASAP7_75t_R", ["A", "B"], "Y"),
    ("nor3", "NOR3x1_ASAP7_75t_R", ["A", "B", "C"], "Y"),
    ("and4", "AND4x1_ASAP7_75t_R", ["A", "B", "C", "D"], "Y"),
    ("and5", "AND5x1_ASAP7_75t_R", ["A", "B", "C", "D", "E"], "Y"),
    ("hold", "HB1xp67_ASAP7_75t_R", ["A"], "Y"),
    ("flop_a", "SDFHx1_ASAP7_75t_R", ["D", "SI", "SE", "CLK"], "QN"),
    ("flop_b", "SDFHx1_ASAP7_75t_R", ["D", "SI", "SE", "CLK"], "QN"),
]

# Tie cells of one group
# Two low ties share the inputs, 20 each; the high tie stays open for a fix that needs a 1.
TIES = [
    ("tie_low_a", "TIELOx1_ASAP7_75t_R", "L"),
    ("tie_low_b", "TIELOx1_ASAP7_75t_R", "L"),
    ("tie_high", "TIEHIx1_ASAP7_75t_R", "H"),
]

# A fix must leave this much of a unit's low-percentile setup slack at SS, for a route that is
# about 4 um longer than the distance
FIX_MARGIN_PS = 10.0
SLACK_PERCENTILE = 5.0
DISTANCE_CAP = 40.0

# Kinds that go on a setup path in a fix; the hold cell goes only where there is slack to spend
SETUP_KINDS_EXCLUDED = {"hold", "flop_a", "flop_b"}


def read_costs(path):
    """Cost of a fix at each distance, the slowest kind's"""
    costs = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        kind, distance, cost = line.split()
        if kind in SETUP_KINDS_EXCLUDED:
            continue
        costs[float(distance)] = max(costs.get(float(distance), 0.0), float(cost))
    if not costs:
        sys.exit(f"spare plan: FAIL, no fix cost in {path}")
    return costs


def unit_distances(slack_path, label, costs):
    """Largest distance for each unit whose fix still meets its low-percentile setup slack"""
    slacks = {unit: [] for unit, _pattern in UNITS}
    for line in open(slack_path):
        if line.startswith("#"):
            continue
        pin, _x, _y, slack = line.split()
        instance, name = pin.rsplit("/", 1)
        if name in ("SI", "SE") or slack.lower() in ("inf", "-inf") or abs(float(slack)) > 1e5:
            continue
        unit = label.get(instance.replace("\\", ""))
        if unit is not None:
            slacks[unit].append(float(slack))
    steps = sorted(distance for distance in costs if 0 < distance <= DISTANCE_CAP)
    table = []
    for unit, values in slacks.items():
        if not values:
            table.append({"unit": unit, "endpoints": 0, "distance_um": DISTANCE_CAP})
            continue
        low = float(numpy.percentile(values, SLACK_PERCENTILE))
        fitting = [distance for distance in steps if costs[distance] <= low - FIX_MARGIN_PS]
        if not fitting:
            sys.exit(f"spare plan: FAIL, no fix fits in {unit}, whose {SLACK_PERCENTILE:g}% slack is {low:.1f} ps")
        distance = max(fitting)
        table.append({"unit": unit, "endpoints": len(values), "worst_ps": round(min(values), 1),
                      "low_ps": round(low, 1), "cost_ps": costs[distance], "distance_um": distance})
    return table


# Group outline after legalisation, allowed for around each centre (um)
GROUP_REACH = 5.0

# Centres go where a window of 5 x 5 bins of 1.08 um is at most 55% filled, off the macros
SEARCH_STEP = 1.08
ROOM_WINDOW = 5
ROOM_FILL = 0.55
MACRO_KEEPOUT = 1.08


def tie_assignment():
    """Input pins of a group, split between the two low ties

    A flop's D and SI pins are bars on one M2 track, so D goes to the first tie and the scan and
    clock pins to the second, which keeps both nets off M4 there. The other inputs fill the
    first tie up to half, in kind order, and the rest go to the second."""
    pins = [(kind, pin) for kind, _master, inputs, _output in KINDS for pin in inputs]
    flop_data = [(kind, pin) for kind, pin in pins if kind.startswith("flop_") and pin == "D"]
    flop_other = [(kind, pin) for kind, pin in pins if kind.startswith("flop_") and pin != "D"]
    logic = [(kind, pin) for kind, pin in pins if not kind.startswith("flop_")]
    first = len(pins) // 2 - len(flop_data)
    return {"tie_low_a": logic[:first] + flop_data, "tie_low_b": logic[first:] + flop_other}


def kinds_tcl():
    """The kinds that a fix puts on a path, as a Tcl list for the cost script"""
    return " ".join(f"{{{kind} {master} {{{' '.join(inputs)}}} {output}}}"
                    for kind, master, inputs, output in KINDS if kind not in SETUP_KINDS_EXCLUDED)


def function_cells(cells, label, sizes):
    names, points, units = [], [], []
    for name, (master, x, y, _orient) in cells.items():
        if SKIP.search(name) or master not in sizes or name.startswith("spare_"):
            continue
        width, height = sizes[master]
        if width * height > 10.0:
            continue
        unit = label.get(name)
        if unit is None:
            sys.exit(f"spare plan: FAIL, cell {name} belongs to no unit")
        names.append(name)
        points.append((x + width / 2, y + height / 2))
        units.append(unit)
    return names, numpy.array(points), units


def weighted_centres(points, count):
    """Centres of a unit's cells by k-means, seeded by farthest points"""
    centres = [points[numpy.argmin(points[:, 0] + points[:, 1])]]
    while len(centres) < count:
        distance = numpy.min([numpy.abs(points - centre).sum(axis=1) for centre in centres], axis=0)
        centres.append(points[numpy.argmax(distance)])
    centres = numpy.array(centres, dtype=float)
    for _ in range(50):
        nearest = numpy.argmin([numpy.abs(points - centre).sum(axis=1) for centre in centres], axis=0)
        moved = numpy.array([numpy.median(points[nearest == index], axis=0) if numpy.any(nearest == index)
                             else centres[index] for index in range(count)])
        if numpy.allclose(moved, centres):
            break
        centres = moved
    return centres


def roomy_places(cells, sizes, die, fill=ROOM_FILL):
    """Bin centres whose surrounding window is at most fill occupied, macros counted full"""
    columns = int(die[2] / SEARCH_STEP) + 1
    rows = int(die[3] / SEARCH_STEP) + 1
    used = numpy.zeros((columns, rows))
    for name, (master, x, y, _orient) in cells.items():
        if SKIP.search(name) or master not in sizes or name.startswith("spare_"):
            continue
        width, height = sizes[master]
        if width * height > 10.0:
            width += 2 * MACRO_KEEPOUT
            height += 2 * MACRO_KEEPOUT
            x -= MACRO_KEEPOUT
            y -= MACRO_KEEPOUT
        for column in range(max(0, int(x / SEARCH_STEP)), min(columns, int((x + width) / SEARCH_STEP) + 1)):
            for row in range(max(0, int(y / SEARCH_STEP)), min(rows, int((y + height) / SEARCH_STEP) + 1)):
                left = max(x, column * SEARCH_STEP)
                right = min(x + width, (column + 1) * SEARCH_STEP)
                bottom = max(y, row * SEARCH_STEP)
                top = min(y + height, (row + 1) * SEARCH_STEP)
                if right > left and top > bottom:
                    used[column, row] += (right - left) * (top - bottom)
    half = ROOM_WINDOW // 2
    places = []
    for column in range(half, columns - half):
        for row in range(half, rows - half):
            window = used[column - half:column + half + 1, row - half:row + half + 1]
            if window.sum() <= fill * window.size * SEARCH_STEP ** 2 and window.max() < SEARCH_STEP ** 2:
                places.append(((column + 0.5) * SEARCH_STEP, (row + 0.5) * SEARCH_STEP))
    return numpy.array(places)


def uncovered(points, limits, centres):
    if not len(centres):
        return numpy.ones(len(points), bool)
    distance = numpy.min([numpy.abs(points - centre).sum(axis=1) for centre in centres], axis=0)
    return distance > limits


def main():
    if sys.argv[1:] == ["--kinds-tcl"]:
        print(kinds_tcl())
        return
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--slack", required=True, help="setup slack at each register input, SS")
    parser.add_argument("--cost", required=True, help="cost of a fix by kind and distance, SS")
    parser.add_argument("--groups", type=int, required=True, help="groups shared out by cell count")
    parser.add_argument("--run", required=True)
    parser.add_argument("--layout", default="release 1.1", help="the layout planned, as the header names it")
    parser.add_argument("--reach-room-fill", type=float, default=ROOM_FILL,
                        help="largest fill of a place with room for a group added for reach")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    die, cells, nets = read_def(args.def_path)
    # Units by name, then by their nets' neighbours
    label = label_cells(cells, nets)
    names, points, units = function_cells(cells, label, sizes)
    units = numpy.array(units)
    print(f"spare plan: {len(names)} cells of the function in {args.def_path}")

    # Derive each unit's distance from its setup slack
    derivation = unit_distances(args.slack, label, read_costs(args.cost))
    distances = {row["unit"]: row["distance_um"] for row in derivation}
    for row in derivation:
        print(f"spare plan: {row['unit']}: {row['endpoints']} register inputs, "
              f"{SLACK_PERCENTILE:g}% below {row.get('low_ps', '-')} ps, {row['distance_um']:g} um "
              f"(fix {row.get('cost_ps', '-')} ps)")
    limits = numpy.array([distances[unit] for unit in units]) - GROUP_REACH

    # Places with room for a group beside the cells
    places = roomy_places(cells, sizes, die)
    print(f"spare plan: {len(places)} places with room for a group")
    candidates = places
    if args.reach_room_fill != ROOM_FILL:
        candidates = roomy_places(cells, sizes, die, args.reach_room_fill)
        print(f"spare plan: {len(candidates)} places with room for a group added for reach, "
              f"at most {args.reach_room_fill:.0%} filled")

    # Share the groups out by each unit's cell count
    counts = {unit: int(numpy.sum(units == unit)) for unit in distances}
    shared = [unit for unit in distances if unit != "clock trees"]
    total = sum(counts[unit] for unit in shared)
    groups = []
    for unit in shared:
        share = max(1, round(args.groups * counts[unit] / total))
        for centre in weighted_centres(points[units == unit], share):
            centre = places[numpy.argmin(numpy.abs(places - centre).sum(axis=1))]
            groups.append({"unit": unit, "x": float(centre[0]), "y": float(centre[1]), "reason": "share"})
        print(f"spare plan: {unit}: {counts[unit]} cells, {share} groups by share")

    # Add groups until every cell reaches one within its unit's distance
    centres = [numpy.array([group["x"], group["y"]]) for group in groups]
    left = uncovered(points, limits, centres)
    while left.any():
        far = points[left]
        reach = limits[left]
        gained = [int(numpy.sum(numpy.abs(far - candidate).sum(axis=1) <= reach)) for candidate in candidates]
        if max(gained) == 0:
            sys.exit(f"spare plan: FAIL, {len(far)} cells have no place with room within their distance")
        best = candidates[int(numpy.argmax(gained))]
        nearest = numpy.argmin(numpy.abs(points - best).sum(axis=1))
        groups.append({"unit": str(units[nearest]), "x": float(best[0]), "y": float(best[1]), "reason": "reach"})
        centres.append(best)
        left = uncovered(points, limits, centres)
    print(f"spare plan: {sum(group['reason'] == 'reach' for group in groups)} groups added for reach")

    # Name the groups from south-west to north-east
    groups.sort(key=lambda group: (round(group["y"] / 10.0), group["x"]))
    for index, group in enumerate(groups):
        group["name"] = f"spare_g{index:02d}"
        group["x"] = round(group["x"], 3)
        group["y"] = round(group["y"], 3)

    ties = tie_assignment()
    cells_per_group = len(KINDS) + len(TIES)
    plan = {
        "generated_by": f"flow/spare_plan.py --groups {args.groups} from the {args.layout} layout of run {args.run}; do not edit",
        "kinds": [{"kind": kind, "master": master, "inputs": inputs, "output": output}
                  for kind, master, inputs, output in KINDS],
        "ties": [{"kind": kind, "master": master, "output": output,
                  "drives": [f"{name}/{pin}" for name, pin in ties.get(kind, [])]}
                 for kind, master, output in TIES],
        "distances_um": distances,
        "derivation": derivation,
        "unit_patterns": {unit: pattern for unit, pattern in UNITS},
        "cells_per_group": cells_per_group,
        "pool_cells": cells_per_group * len(groups),
        "tie_nets": 2 * len(groups),
        "groups": [{key: group[key] for key in ("name", "unit", "x", "y", "reason")} for group in groups],
    }
    with open(args.json, "w") as file:
        json.dump(plan, file, indent=1)
        file.write("\n")

    with open(args.tcl, "w") as file:
        file.write(f"# Spare groups, generated by {plan['generated_by']}\n\n")
        file.write("set spare_kinds {\n")
        for kind, master, inputs, output in KINDS:
            file.write(f"    {{{kind} {master} {{{' '.join(inputs)}}} {output}}}\n")
        file.write("}\n\nset spare_ties {\n")
        for kind, master, output in TIES:
            drives = " ".join(f"{name}/{pin}" for name, pin in ties.get(kind, []))
            file.write(f"    {{{kind} {master} {output} {{{drives}}}}}\n")
        file.write("}\n\nset spare_groups {\n")
        for group in groups:
            file.write(f"    {{{group['name']} {group['x']} {group['y']}}}\n")
        file.write("}\n")
    print(f"spare plan: {len(groups)} groups of {cells_per_group} cells, {plan['pool_cells']} cells, "
          f"{plan['tie_nets']} tie nets; {args.json}, {args.tcl}")


if __name__ == "__main__":
    main()
