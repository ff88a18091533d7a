#!/usr/bin/env python3
"""Spare cell pool check"""

import argparse
import csv
import json
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow"))
from unit_picture import SKIP, UNITS, label_cells  # noqa: E402

TIE_LAYERS = {"V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4"}
TIE_LENGTH_UM = 25.0
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTE_KINDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SKIPPED_LEF_BLOCKS = {"VIARULE", "SITE", "NONDEFAULTRULE", "PROPERTYDEFINITIONS", "UNITS", "SPACING"}


class CannotRun(Exception):
    pass


def say(text):
    print(f"spare check: {text}", flush=True)


def read_lefs(paths):
    masters, layers, vias = {}, [], {}
    for path in paths:
        if not os.path.isfile(path):
            raise CannotRun(f"no LEF {path}")
        macro = layer = via = skipped = None
        for line in open(path):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            ending = key == "END" and len(words) > 1
            if skipped:
                if ending and words[1] == skipped:
                    skipped = None
            elif macro:
                if ending and words[1] == macro:
                    macro = None
                elif key == "CLASS" and masters[macro]["class"] is None:
                    masters[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif key == "SIZE" and len(words) >= 4:
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif via:
                if ending and words[1] == via:
                    via = None
                elif key == "LAYER" and len(words) > 1:
                    vias[via].add(words[1])
            elif layer:
                if ending and words[1] == layer:
                    layer = None
                elif key == "TYPE" and layers[-1][1] is None:
                    layers[-1] = (layer, words[1])
            elif key == "MACRO" and len(words) > 1:
                macro = words[1]
                masters[macro] = {"class": None, "size": None}
            elif key == "LAYER" and len(words) > 1:
                layer = words[1]
                layers.append((layer, None))
            elif key == "VIA" and len(words) > 1:
                via = words[1]
                vias[via] = set()
            elif key in SKIPPED_LEF_BLOCKS:
                skipped = words[1] if key in ("VIARULE", "SITE", "NONDEFAULTRULE") and len(words) > 1 else key
    for master in masters.values():
        master["class"] = master["class"] or "CORE"
    order = [name for name, kind in layers if kind in ("ROUTING", "CUT")]
    return masters, order, vias


def section(text, name):
    header = re.search(rf"^[ \t]*{name}[ \t]+(\d+)[ \t]*;", text, re.M)
    if not header:
        return None, []
    end = re.compile(rf"^[ \t]*END[ \t]+{name}\b", re.M).search(text, header.end())
    if not end:
        raise CannotRun(f"the {name} section has no end")
    statements = [part.strip() for part in text[header.end():end.start()].split(";")]
    statements = [part for part in statements if part.startswith("-")]
    if len(statements) != int(header.group(1)):
        raise CannotRun(f"the {name} section holds {len(statements)} entries where its header gives {header.group(1)}")
    return int(header.group(1)), statements


def read_def(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no DEF {path}")
    text = open(path).read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        raise CannotRun(f"{path} gives no distance units")
    scale = float(units.group(1))

    # Read the placed cells
    count, statements = section(text, "COMPONENTS")
    if count is None:
        raise CannotRun(f"{path} has no COMPONENTS section")
    components = {}
    for statement in statements:
        found = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if not found:
            raise CannotRun(f"unparsed component '{statement[:80]}'")
        name = found.group(1).replace("\\", "")
        if place:
            components[name] = (found.group(2), int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3))
        else:
            components[name] = (found.group(2), None, None, None)

    # Read the vias the DEF defines itself
    vias = {}
    _count, statements = section(text, "VIAS")
    for statement in statements:
        name = statement.split()[1]
        vias[name] = set(re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", statement))
        listed = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
        if listed:
            vias[name].update(listed.groups())

    # Read every net's pins, keeping the rest for the wiring
    count, statements = section(text, "NETS")
    if count is None:
        raise CannotRun(f"{path} has no NETS section")
    pin_pattern = re.compile(r"\s*\(\s*(\S+)\s+(\S+)\s*(?:\+\s*SYNTHESIZED\s*)?\)")
    nets = {}
    for statement in statements:
        found = re.match(r"-\s+(\S+)", statement)
        position = found.end()
        pins, ports = [], []
        while True:
            pin = pin_pattern.match(statement, position)
            if not pin:
                break
            position = pin.end()
            if pin.group(1) == "PIN":
                ports.append(pin.group(2).replace("\\", ""))
            else:
                pins.append((pin.group(1).replace("\\", ""), pin.group(2)))
        nets[found.group(1).replace("\\", "")] = {"pins": pins, "ports": ports, "rest": statement[position:]}
    return scale, components, vias, nets


def read_wiring(rest, scale, via_layers):
    """Length in um, layers and shape count of a net's routed wiring"""
    tokens = re.findall(r"[()]|[^\s()]+", rest)
    length, layers, shapes = 0.0, set(), 0
    index, routing, last = 0, False, None
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            routing = index + 2 < len(tokens) and tokens[index + 1] in ROUTE_KINDS
            if routing:
                layers.add(tokens[index + 2])
                last = None
                index += 2
            index += 1
        elif not routing:
            index += 1
        elif token == "NEW":
            layers.add(tokens[index + 1])
            last = None
            index += 2
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) < 2 or (values[0] == "*" or values[1] == "*") and not last:
                raise CannotRun(f"unparsed point in wiring '{' '.join(tokens[index:close + 1])}'")
            x = last[0] if values[0] == "*" else float(values[0]) / scale
            y = last[1] if values[1] == "*" else float(values[1]) / scale
            if last:
                length += abs(x - last[0]) + abs(y - last[1])
                shapes += 1
            last = (x, y)
            index = close + 1
        elif token == "RECT":
            shapes += 1
            index = tokens.index(")", index) + 1
        elif token == "VIRTUAL":
            close = tokens.index(")", index)
            last = (float(tokens[index + 2]) / scale, float(tokens[index + 3]) / scale)
            index = close + 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token == "TAPER" or token in ORIENTATIONS:
            index += 1
        elif token in via_layers:
            layers.update(via_layers[token])
            shapes += 1
            index += 1
        else:
            raise CannotRun(f"via or word {token} in the wiring is defined in no LEF given and not in the DEF")
    return length, layers, shapes


def cell_centre(masters, master, x, y, orient):
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def relative(path):
    path = os.path.abspath(path)
    shown = os.path.relpath(path)
    return os.path.basename(path) if shown.startswith("..") else shown


def table(header, rows):
    rows = [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(word.ljust(width) for word, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(word.ljust(width) for word, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def check(args, report):
    misses = []

    # Read the plan and the kit
    if not os.path.isfile(args.plan):
        raise CannotRun(f"no plan {args.plan}")
    plan = json.load(open(args.plan))
    if plan.get("unit_patterns") != {unit: pattern for unit, pattern in UNITS}:
        raise CannotRun("the plan's unit patterns differ from those the cells are labelled with")
    kinds = {kind["kind"]: kind for kind in plan["kinds"]}
    ties = {tie["kind"]: tie for tie in plan["ties"]}
    members = {**{kind: entry["master"] for kind, entry in kinds.items()},
               **{kind: entry["master"] for kind, entry in ties.items()}}
    groups = {group["name"]: group for group in plan["groups"]}
    tie_of = {}
    for tie, entry in ties.items():
        for load in entry["drives"]:
            kind, pin = load.split("/")
            tie_of[(kind, pin)] = tie
    masters, layer_order, via_layers = read_lefs(args.lef)
    say(f"plan {args.plan}: {len(groups)} groups, {plan['pool_cells']} cells, {plan['tie_nets']} tie nets")

    # Read the cells that a metal change has taken, and the groups spent with them
    used, spent = {}, set(args.spent.split(",")) if args.spent else set()
    if args.used:
        if not os.path.isfile(args.used):
            raise CannotRun(f"no change {args.used}")
        for number, line in enumerate(open(args.used), 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 3:
                raise CannotRun(f"{args.used}:{number}: expected cell, pin and net")
            used.setdefault(words[0], {})[words[1]] = words[2]
        for cell in used:
            found = re.match(r"(spare_g\d+)_", cell)
            if found:
                spent.add(found.group(1))
        say(f"change {args.used}: {len(used)} cells, groups {', '.join(sorted(spent))} spent")
    unknown_groups = sorted(spent - set(groups))
    if unknown_groups:
        raise CannotRun(f"group {unknown_groups[0]} is not in the plan")

    say(f"reading {args.def_path}")
    scale, components, def_vias, nets = read_def(args.def_path)
    via_layers.update(def_vias)
    unknown = sorted({master for master, *_rest in components.values() if masters.get(master, {}).get("size") is None})
    if unknown:
        raise CannotRun(f"no LEF gives the size of {', '.join(unknown[:5])}")
    pin_net = {}
    for net, entry in nets.items():
        for pin in entry["pins"]:
            pin_net[pin] = net
    say(f"{len(components)} components, {len(nets)} nets")

    # Sort the spare instances into groups
    spares = {name: entry for name, entry in components.items() if name.startswith("spare_")}
    if not spares:
        raise CannotRun(f"no spare cell in {args.def_path}")
    found_groups = {}
    for name in sorted(spares):
        found = re.match(r"(spare_g\d+)_(.+)$", name)
        if not found or found.group(1) not in groups or found.group(2) not in members:
            misses.append(f"MISS pool: {name} is no member of a planned group")
            continue
        found_groups.setdefault(found.group(1), {})[found.group(2)] = name

    # Hold every group to the plan's kinds and masters
    complete, placed_members = [], {}
    for group in groups:
        problems = []
        present = found_groups.get(group, {})
        for kind, master in members.items():
            name = f"{group}_{kind}"
            if kind not in present:
                problems.append(f"{kind} missing")
                continue
            actual, x, _y, _orient = components[name]
            if actual != master:
                misses.append(f"MISS master: {name} is {actual}, the plan's master is {master}")
                problems.append(f"{kind} is {actual}")
            elif x is None:
                problems.append(f"{kind} not placed")
        placed_members[group] = [name for name in present.values() if components[name][1] is not None]
        if not present:
            misses.append(f"MISS pool: {group} is missing")
        elif problems:
            misses.append(f"MISS pool: {group} is incomplete ({', '.join(problems)})")
        elif group not in spent:
            complete.append(group)

    # Count the pool
    low_tie_outputs = {(f"{group}_{tie}", entry["output"]) for group in found_groups
                       for tie, entry in ties.items() if entry["drives"]}
    tie_nets = {}
    for net, entry in nets.items():
        drivers = [pin for pin in entry["pins"] if pin in low_tie_outputs]
        if drivers:
            tie_nets[net] = drivers
    say(f"{len(found_groups)} groups, {len(complete)} complete, {len(spares)} spare cells, {len(tie_nets)} tie nets")
    if len(spares) != plan["pool_cells"]:
        misses.append(f"MISS pool: {len(spares)} spare cells, the plan has {plan['pool_cells']}")
    if len(tie_nets) != plan["tie_nets"]:
        misses.append(f"MISS pool: {len(tie_nets)} tie nets, the plan has {plan['tie_nets']}")

    # Measure each function cell's reach to the nearest complete group
    neighbours = [[name for name, _pin in entry["pins"]] for entry in nets.values()]
    label = label_cells(components, [names for names in neighbours if 1 < len(names) <= 64])
    names, points, units = [], [], []
    for name, (master, x, y, orient) in components.items():
        kind = masters[master]["class"]
        if SKIP.match(name) or name.startswith("spare_") or kind.startswith(PHYSICAL_CLASSES) or kind.startswith("BLOCK"):
            continue
        if x is None:
            raise CannotRun(f"the function cell {name} is not placed")
        names.append(name)
        points.append(cell_centre(masters, master, x, y, orient))
        units.append(label.get(name, "unlabelled"))
    if not names:
        raise CannotRun("no function cell found")
    points = numpy.array(points)
    smallest = min(plan["distances_um"].values())
    limits = numpy.array([plan["distances_um"].get(unit, smallest) for unit in units])
    reach = numpy.full(len(names), numpy.inf)
    nearest = numpy.full(len(names), -1)
    within = numpy.zeros(len(names), int)
    for index, group in enumerate(complete):
        centres = numpy.array([cell_centre(masters, *components[name]) for name in placed_members[group]])
        distance = numpy.abs(points[:, None, :] - centres[None, :, :]).sum(axis=2).max(axis=1)
        closer = distance < reach
        reach[closer] = distance[closer]
        nearest[closer] = index
        within += distance <= limits
    say(f"{len(names)} function cells, reach measured to {len(complete)} complete groups")

    # Once a change has spent groups, the reach of what is left is reported and bounds no cell
    if spent:
        report.append(f"Reach to the nearest complete group (um), groups {', '.join(sorted(spent))} spent")
    else:
        report.append("Reach to the nearest complete group (um)")
    rows = []
    unit_names = [unit for unit, _pattern in UNITS] + ["unlabelled"]
    units = numpy.array(units)
    for unit in unit_names:
        chosen = numpy.flatnonzero(units == unit)
        if not len(chosen):
            continue
        worst = chosen[numpy.argmax(reach[chosen])]
        over = int(numpy.sum(reach[chosen] > limits[chosen]))
        fewest = int(within[chosen].min())
        median = float(numpy.median(within[chosen]))
        rows.append([unit, len(chosen), f"{limits[worst]:.1f}", f"{reach[worst]:.2f}", names[worst], over,
                     fewest, f"{median:g}"])
        say(f"reach {unit}: {len(chosen)} cells, largest {reach[worst]:.2f} um at {names[worst]}, "
            f"limit {limits[worst]:.1f} um, {over} over; complete groups within the limit: "
            f"fewest {fewest}, median {median:g}")
    report += table(["unit", "cells", "limit", "largest", "at cell", "over", "fewest groups", "median groups"],
                    rows) + [""]
    for index in numpy.flatnonzero(reach > limits) if not spent else []:
        where = complete[nearest[index]] if nearest[index] >= 0 else "no complete group"
        misses.append(f"MISS reach {units[index]}: {names[index]} is {reach[index]:.2f} um from the nearest "
                      f"complete group ({where}), limit {limits[index]:.1f} um")

    # Check the tie of every spare input
    inputs = 0
    joined_inputs = 0
    for group, present in sorted(found_groups.items()):
        for kind, entry in kinds.items():
            if kind not in present:
                continue
            name = present[kind]
            for pin in entry["inputs"]:
                inputs += 1
                net = pin_net.get((name, pin))
                if pin in used.get(name, {}):
                    joined_inputs += 1
                    if net != used[name][pin]:
                        misses.append(f"MISS change {name}/{pin} is on {net}, the change joins it to {used[name][pin]}")
                    continue
                tie = f"{group}_{tie_of[(kind, pin)]}"
                if net is None:
                    misses.append(f"MISS tie {name}/{pin} is on no net")
                    continue
                drivers = [driver for driver, _pin in tie_nets.get(net, [])]
                if tie in drivers:
                    continue
                if any(driver.startswith(f"{group}_") for driver in drivers):
                    misses.append(f"MISS tie {name}/{pin} is on {net}, driven by {', '.join(drivers)}, "
                                  f"where the plan ties it to {tie}")
                else:
                    misses.append(f"MISS tie {name}/{pin} is on {net}, which no tie of {group} drives")

    # Look for other pins on the tie nets
    for net, drivers in sorted(tie_nets.items()):
        allowed = set()
        for driver, pin in drivers:
            group, tie = re.match(r"(spare_g\d+)_(.+)$", driver).groups()
            allowed.add((driver, pin))
            for load in ties[tie]["drives"]:
                kind, load_pin = load.split("/")
                allowed.add((f"{group}_{kind}", load_pin))
        for pin in nets[net]["pins"]:
            if pin not in allowed:
                misses.append(f"MISS tie net {net} holds {pin[0]}/{pin[1]}, which is no spare input of that tie")
        for port in nets[net]["ports"]:
            misses.append(f"MISS tie net {net} holds the port {port}")
    say(f"{inputs} spare inputs checked against {len(tie_nets)} tie nets")

    # Check that every spare output is open
    outputs = [(kind, entry["output"]) for kind, entry in kinds.items()]
    outputs += [(tie, entry["output"]) for tie, entry in ties.items() if not entry["drives"]]
    open_outputs = 0
    for group, present in sorted(found_groups.items()):
        for kind, pin in outputs:
            if kind not in present:
                continue
            net = pin_net.get((present[kind], pin))
            if pin in used.get(present[kind], {}):
                if net != used[present[kind]][pin]:
                    misses.append(f"MISS change {present[kind]}/{pin} drives {net}, the change gives it {used[present[kind]][pin]}")
                continue
            others = [] if net is None else [f"{name}/{other}" for name, other in nets[net]["pins"]
                                             if (name, other) != (present[kind], pin)] + nets[net]["ports"]
            if others:
                shown = ", ".join(others[:3]) + (f" and {len(others) - 3} more" if len(others) > 3 else "")
                misses.append(f"MISS output {present[kind]}/{pin} is on {net} with {shown}")
            else:
                open_outputs += 1
    say(f"{open_outputs} spare outputs open")

    # Check the pins of the change outside the pool
    for cell, pins in sorted(used.items()):
        if cell.startswith("spare_"):
            if cell not in spares:
                misses.append(f"MISS change {cell} is not in the layout")
            continue
        for pin, net in sorted(pins.items()):
            if pin_net.get((cell, pin)) != net:
                misses.append(f"MISS change {cell}/{pin} is on {pin_net.get((cell, pin))}, the change joins it to {net}")
    if used:
        joined = sum(len(pins) for pins in used.values())
        say(f"{joined} pins of the change checked on {len(used)} cells")

    # Measure the tie wiring
    longest, longest_net, highest = 0.0, None, None
    for net in sorted(tie_nets):
        length, layers, shapes = read_wiring(nets[net]["rest"], scale, via_layers)
        unknown = sorted(layer for layer in layers if layer not in layer_order)
        if unknown:
            raise CannotRun(f"layer {', '.join(unknown)} of {net} is in no LEF given")
        if not shapes:
            misses.append(f"MISS tie wiring {net} is not routed")
            continue
        top = max(layers, key=layer_order.index)
        if highest is None or layer_order.index(top) > layer_order.index(highest):
            highest = top
        if length > longest:
            longest, longest_net = length, net
        outside = sorted(layers - TIE_LAYERS, key=layer_order.index)
        if outside:
            misses.append(f"MISS tie wiring {net} uses {', '.join(outside)}, outside M1 to M4")
        if length > TIE_LENGTH_UM:
            misses.append(f"MISS tie wiring {net} is {length:.2f} um long, limit {TIE_LENGTH_UM:.1f} um")
    say(f"longest tie net {longest_net} {longest:.2f} um, highest tie layer {highest}")

    report.append(f"Spare inputs on their ties: {inputs - joined_inputs} inputs, {len(tie_nets)} tie nets"
                  + (f", besides the {joined_inputs} inputs that the change joins" if joined_inputs else ""))
    taken = len([cell for cell in used if cell.startswith("spare_")])
    report.append(f"Open spare outputs: {open_outputs} of {len(outputs) * len(found_groups) - taken}"
                  + (f", besides the {taken} cells of the change" if taken else ""))
    report.append(f"Longest tie net: {longest_net}, {longest:.2f} um (limit {TIE_LENGTH_UM:.1f} um)")
    report.append(f"Highest tie layer: {highest} (M4 allowed)")
    report.append(f"Pool: {len(complete)} of {len(groups)} groups complete, {len(spares)} cells "
                  f"(plan {plan['pool_cells']}), {len(tie_nets)} tie nets (plan {plan['tie_nets']})")
    report.append("")
    return plan, components, masters, groups, found_groups, misses, used


def write_list(path, csv_path, def_path, plan, components, masters, groups, found_groups, used, args_used):
    members = [(kind["kind"], kind["master"], " ".join(kind["inputs"])) for kind in plan["kinds"]]
    members += [(tie["kind"], tie["master"], "none") for tie in plan["ties"]]
    rows, placed = [], []
    for name, group in groups.items():
        present = found_groups.get(name, {})
        boxes, farthest = [], ("none", 0.0)
        for kind, member in sorted(present.items()):
            master, x, y, orient = components[member]
            if x is None:
                continue
            width, height = masters[master]["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((x, y, x + width, y + height))
            distance = abs(x + width / 2 - group["x"]) + abs(y + height / 2 - group["y"])
            if distance > farthest[1]:
                farthest = (kind, distance)
            placed.append([name, kind, master, f"{x:.3f}", f"{y:.3f}", orient, "yes" if member in used else "no"])
        if boxes:
            box = (f"{min(box[0] for box in boxes):.2f}, {min(box[1] for box in boxes):.2f} to "
                   f"{max(box[2] for box in boxes):.2f}, {max(box[3] for box in boxes):.2f}")
        else:
            box = "none"
        taken = sorted(kind for kind, member in present.items() if member in used)
        rows.append([name, group["unit"], f"{group['x']:.2f}, {group['y']:.2f}", box,
                     f"{farthest[0]}, {farthest[1]:.2f}", len(present), ", ".join(taken) or "none"])
    counts = {}
    for present in found_groups.values():
        for kind in present:
            counts[kind] = counts.get(kind, 0) + 1

    if path:
        lines = [f".. Generated by scripts/spare_check.py from {relative(def_path)}; do not edit.", "",
                 "Spare cell list", "===============", "",
                 "Groups, with the centre of the plan and the placed cells' outline and farthest member (um).", ""]
        if used:
            lines += [f"Cells used by the change in {relative(args_used)} are listed by kind in the last "
                            "column; their groups no longer count as complete.", ""]
        lines += table(["Group", "Unit", "Centre", "Placed cells", "Farthest member", "Cells", "Used"], rows)
        lines += ["", "Kinds of cell in every group.", ""]
        lines += table(["Kind", "Master", "Inputs", "In the pool"],
                       [[kind, master, inputs, counts.get(kind, 0)] for kind, master, inputs in members])
        with open(path, "w") as file:
            file.write("\n".join(lines) + "\n")
        say(f"wrote {path}")
    if csv_path:
        with open(csv_path, "w", newline="") as file:
            writer = csv.writer(file)
            writer.writerow(["group", "kind", "master", "x", "y", "orientation", "used"])
            writer.writerows(placed)
        say(f"wrote {csv_path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--list")
    parser.add_argument("--csv")
    parser.add_argument("--used", help="change table whose spare cells are taken")
    parser.add_argument("--spent", help="groups, comma-separated, left out of the reach as if taken")
    args = parser.parse_args()

    for path in (args.report, args.list, args.csv):
        if path and os.path.exists(path):
            os.remove(path)
    report = [f"Spare cell pool of {args.def_path}", f"Plan {args.plan}", ""]
    try:
        plan, components, masters, groups, found_groups, misses, used = check(args, report)
    except Exception as error:
        reason = error if isinstance(error, CannotRun) else f"{type(error).__name__} {error}"
        say(f"FAIL, cannot run: {reason}")
        with open(args.report, "w") as file:
            file.write("\n".join(report + [f"Result: FAIL, the check cannot run: {reason}"]) + "\n")
        return 2

    write_list(args.list, args.csv, args.def_path, plan, components, masters, groups, found_groups, used, args.used)
    report += misses
    report.append(f"Result: FAIL, {len(misses)} {'miss' if len(misses) == 1 else 'misses'}" if misses else "Result: PASS")
    with open(args.report, "w") as file:
        file.write("\n".join(report) + "\n")
    for line in misses[:20]:
        say(line)
    if len(misses) > 20:
        say(f"{len(misses) - 20} more misses in {args.report}")
    say(report[-1])
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
