#!/usr/bin/env python3
"""Release 1.4 change: logic, geometry and predicted timing"""

import argparse
import itertools
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scripts"))
from spare_check import CannotRun, cell_centre, read_def, read_lefs, table  # noqa: E402

# Cell functions of the kinds that the change uses, by master
FUNCTIONS = {
    "INVx1_ASAP7_75t_R": lambda p: not p["A"],
    "NOR2x1_ASAP7_75t_R": lambda p: not (p["A"] or p["B"]),
    "NOR3x1_ASAP7_75t_R": lambda p: not (p["A"] or p["B"] or p["C"]),
    "AND2x2_ASAP7_75t_R": lambda p: p["A"] and p["B"],
    "AND4x1_ASAP7_75t_R": lambda p: p["A"] and p["B"] and p["C"] and p["D"],
    "AND5x1_ASAP7_75t_R": lambda p: p["A"] and p["B"] and p["C"] and p["D"] and p["E"],
    "AO21x1_ASAP7_75t_R": lambda p: (p["A1"] and p["A2"]) or p["B"],
    "AO22x1_ASAP7_75t_R": lambda p: (p["A1"] and p["A2"]) or (p["B1"] and p["B2"]),
}
ZERO = re.compile(r"^u_csr\.errors_zero_(\d+)$")
COUNTERS = 28

# What the plan takes each other tap to be (Plan of the latency equalizer, Release 1.4)
ROLES = {
    "_00787_": "address bit 2 inverted",
    "_00788_": "address bit 3 inverted",
    "_16077_": "read data load",
    "u_csr.errors_read_upper": "address bits 7 to 4 zero",
    "u_csr.errors_read_lower": "address bits 1 and 0 zero, out of reset",
    "u_csr.errors_data_15": "release 1.3 data",
}


class Miss(Exception):
    pass


def expected_data(role):
    """Data of bit 15: the release 1.3 data, or ERR at a read of STATUS (0x08)"""
    status = (role["read data load"] and role["address bits 7 to 4 zero"] and not role["address bit 3 inverted"]
              and role["address bit 2 inverted"] and role["address bits 1 and 0 zero, out of reset"])
    return role["release 1.3 data"] or (status and not role["all zero"])


def say(text):
    print(f"status plan: {text}", flush=True)


def read_change(path):
    rows = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 3:
            raise CannotRun(f"{path}:{number}: expected cell, pin and net")
        rows.append(tuple(words))
    if not rows:
        raise CannotRun(f"{path} holds no connection")
    return rows


def interpolate(costs, kind, distance):
    """Cost of a fix through a kind at a distance, linear between the table's steps"""
    points = sorted(costs[kind].items())
    for (low, low_cost), (high, high_cost) in zip(points, points[1:]):
        if distance <= high or (low, low_cost) == points[-2]:
            return low_cost + (high_cost - low_cost) * (distance - low) / (high - low)
    raise CannotRun(f"no cost for {kind}")


def build(args):
    change = read_change(args.change)
    plan = json.load(open(args.plan))
    kinds = {entry["kind"]: entry for entry in plan["kinds"]}
    ties = {entry["kind"]: entry for entry in plan["ties"]}
    masters, _order, _vias = read_lefs(args.lef)
    _scale, components, _def_vias, nets = read_def(args.def_path)
    pin_net = {pin: net for net, entry in nets.items() for pin in entry["pins"]}

    # Sort the rows into inputs, outputs and the register's data pin
    gates, loads, created, register = {}, {}, {}, None
    for cell, pin, net in change:
        if cell not in components:
            raise CannotRun(f"no cell {cell} in {args.def_path}")
        master = components[cell][0]
        found = re.match(r"(spare_g\d+)_(.+)$", cell)
        if not found:
            if register:
                raise CannotRun("the change names more than one register pin")
            register = (cell, pin, net, pin_net.get((cell, pin)))
            loads.setdefault(net, []).append((cell, pin))
            continue
        group, kind = found.groups()
        if kind not in kinds or kinds[kind]["master"] != master:
            raise CannotRun(f"{cell} is {master}, which the plan's kind {kind} does not name")
        gate = gates.setdefault(cell, {"group": group, "kind": kind, "master": master, "inputs": {}, "output": None})
        if pin == kinds[kind]["output"]:
            if net in created or net in nets:
                raise CannotRun(f"{net} is driven twice or exists already")
            created[net] = cell
            gate["output"] = net
        elif pin in kinds[kind]["inputs"]:
            tie = next(entry["kind"] for entry in ties.values() if f"{kind}/{pin}" in entry["drives"])
            if pin_net.get((cell, pin)) != f"{group}_{tie.replace('tie_', '')}":
                raise CannotRun(f"{cell}/{pin} is not on its tie in {args.def_path}")
            gate["inputs"][pin] = net
            loads.setdefault(net, []).append((cell, pin))
        else:
            raise CannotRun(f"{cell} has no pin {pin}")
    if register is None:
        raise CannotRun("the change names no register data pin")
    for cell, gate in gates.items():
        if gate["output"] is None:
            raise CannotRun(f"{cell} drives no net")
        output_net = pin_net.get((cell, kinds[gate["kind"]]["output"]))
        if output_net is not None:
            raise CannotRun(f"{cell}'s output is on {output_net} in {args.def_path}")
    for net in loads:
        if net not in created and net not in nets:
            raise CannotRun(f"{net} is neither an existing net nor one that a spare drives")
    return change, gates, loads, created, register, components, masters, nets


def driver_of(net, created, nets, components):
    if net in created:
        return created[net], "Y"
    outputs = [(cell, pin) for cell, pin in nets[net]["pins"] if pin in ("Y", "QN", "Q", "H", "L")]
    if len(outputs) != 1:
        raise CannotRun(f"{net} has {len(outputs)} drivers")
    return outputs[0]


def check_logic(gates, created, register):
    """Derive the function of each new net from its gates, each input a free variable"""
    functions = {}

    def derive(net):
        if net in functions:
            return functions[net]
        if net not in created:
            functions[net] = ("tap", net)
            return functions[net]
        gate = gates[created[net]]
        inputs = sorted(gate["inputs"].items())
        function = FUNCTIONS[gate["master"]]
        terms = [derive(source) for _pin, source in inputs]
        pins = {pin: False for pin in ("A", "B", "C", "D", "E", "A1", "A2", "B1", "B2")}
        table_rows = []
        for values in itertools.product((False, True), repeat=len(inputs)):
            pins.update({pin: value for (pin, _source), value in zip(inputs, values)})
            table_rows.append(function(pins))
        functions[net] = ("gate", gate["kind"], tuple(terms), tuple(table_rows))
        return functions[net]

    # A net is an AND of counter zeros when its truth table, with each input an AND or NAND of
    # disjoint zeros, is the AND of the inputs at their polarity
    def zeros(net):
        term = derive(net)
        if term[0] == "tap":
            found = ZERO.match(term[1])
            return (True, {int(found.group(1))}) if found else None
        _gate, _kind, inputs, truth = term
        parts = [zeros(source[1] if source[0] == "tap" else key_of(source)) for source in inputs]
        if any(part is None for part in parts):
            return None
        members = set()
        for _polarity, part in parts:
            if members & part:
                raise Miss(f"{net} takes counter {sorted(members & part)[0]} twice")
            members |= part
        for polarity in (True, False):
            expected = [all(value == part_polarity for value, (part_polarity, _part) in zip(values, parts)) == polarity
                        for values in itertools.product((False, True), repeat=len(parts))]
            if list(truth) == expected:
                return polarity, members
        raise CannotRun(f"{net} is no AND or NAND of counter zeros")

    def key_of(term):
        return next(net for net, value in functions.items() if value is term)

    root = None
    for net in created:
        derive(net)
    for net in created:
        result = zeros(net)
        if result and result[1] == set(range(COUNTERS)):
            if root and result[0]:
                raise CannotRun(f"both {root} and {net} are the AND of every counter zero")
            if result[0]:
                root = net
    if root is None:
        raise Miss("no new net is the AND of all 28 counter zeros")
    say(f"{root} is the AND of all {COUNTERS} counter zeros, each taken once")

    # Check the register's new data against the plan's function, the zero tree taken as one input
    def evaluate(net, values):
        if net in values:
            return values[net]
        if net not in created:
            raise Miss(f"{net} reaches the register's data but is neither the zero tree nor a tap the plan names")
        gate = gates[created[net]]
        pins = {pin: False for pin in ("A", "B", "C", "D", "E", "A1", "A2", "B1", "B2")}
        pins.update({pin: evaluate(source, values) for pin, source in gate["inputs"].items()})
        return FUNCTIONS[gate["master"]](pins)

    data = register[2]
    taps = [root] + sorted(ROLES)
    wrong = 0
    for vector in itertools.product((False, True), repeat=len(taps)):
        values = dict(zip(taps, vector))
        role = {ROLES.get(net, "all zero"): value for net, value in values.items()}
        if evaluate(data, values) != expected_data(role):
            wrong += 1
    if wrong:
        raise Miss(f"{data} differs from the plan's data of bit 15 in {wrong} of {2 ** len(taps)} cases")
    say(f"{data} is the release 1.3 data ORed with ERR at a STATUS read, in all {2 ** len(taps)} cases")
    return root, functions


def figures(args):
    change, gates, loads, created, register, components, masters, nets = build(args)
    root, _functions = check_logic(gates, created, register)

    def centre(cell):
        return cell_centre(masters, *components[cell])

    def distance(first, second):
        a, b = centre(first), centre(second)
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # Read the taps' timing and the cost of each kind
    taps, ends = {}, {}
    for line in open(args.taps):
        if line.startswith("#"):
            continue
        kind, pin, clock, arrival, slack, required = line.split()
        if kind == "end":
            ends[clock] = (float(arrival), float(slack), float(required))
        else:
            taps[pin] = (clock, float(arrival), float(slack))
    costs = {}
    for line in open(args.cost):
        if line.startswith("#"):
            continue
        kind, step, cost = line.split()
        costs.setdefault(kind, {})[float(step)] = float(cost)

    # Follow each tap's path through the new gates to the register
    flop = register[0]
    paths = []
    for net in sorted(loads, key=lambda name: (name in created, name)):
        if net in created:
            continue
        driver, pin = driver_of(net, created, nets, components)
        tap = f"{driver}/{pin}"
        if tap not in taps:
            raise CannotRun(f"no timing for the tap {tap}")
        clock, arrival, slack = taps[tap]
        for cell, _pin in loads[net]:
            stages, previous, current = [], driver, cell
            while current != flop:
                gate = gates[current]
                after = loads[gate["output"]]
                if len(after) != 1:
                    raise CannotRun(f"{gate['output']} has {len(after)} loads")
                following = after[0][0]
                hop_in, hop_out = distance(previous, current), distance(current, following)
                cost = interpolate(costs, gate["kind"], (hop_in + hop_out) / 2)
                stages.append((current, gate["kind"], hop_in, hop_out, cost))
                previous, current = current, following
            predicted = arrival + sum(stage[4] for stage in stages)
            required = ends[clock][2]
            paths.append({"tap": tap, "net": net, "clock": clock, "arrival": arrival, "slack": slack,
                          "stages": stages, "predicted": predicted, "predicted_slack": required - predicted})
    say(f"{len(paths)} paths from {len(set(path['tap'] for path in paths))} taps to {flop}/{register[1]}")

    # Describe the gates by group
    lines = [f".. Generated by flow/status_plan.py from {os.path.basename(args.change)} and the release 1.3 "
             f"layout of run {args.run}; do not edit.", "", "Status plan", "===========", ""]
    rows = []
    for cell, gate in sorted(gates.items(), key=lambda item: (item[1]["group"], item[0])):
        hop = max(distance(driver_of(source, created, nets, components)[0], cell)
                  for source in gate["inputs"].values())
        worst = min(path["predicted_slack"] for path in paths if any(stage[0] == cell for stage in path["stages"]))
        joined = min(path["slack"] for path in paths if any(stage[0] == cell for stage in path["stages"]))
        rows.append([cell, gate["kind"], len(gate["inputs"]), f"{hop:.1f}", f"{joined:.1f}", f"{worst:.1f}"])
    lines += ["Gates", "-----", "", *table(["Cell", "Kind", "Inputs", "Farthest input (um)", "Tap slack in 1.3 (ps)",
                                  "Predicted slack (ps)"], rows), ""]

    # Describe each path, worst first
    rows = []
    for path in sorted(paths, key=lambda path: path["predicted_slack"]):
        stages = " ".join(f"{stage[1]}@{stage[0].split('_')[1]}" for stage in path["stages"])
        hops = "/".join(f"{stage[2]:.0f}" for stage in path["stages"]) + f"/{path['stages'][-1][3]:.0f}"
        rows.append([path["net"].replace("u_csr.", ""), path["clock"], f"{path['arrival']:.1f}", stages, hops,
                     f"{sum(stage[4] for stage in path['stages']):.1f}", f"{path['predicted']:.1f}",
                     f"{path['predicted_slack']:.1f}"])
    lines += ["Paths", "-----", "", *table(["Tap", "Clock", "Arrival (ps)", "Stages", "Hops (um)", "Cost (ps)",
                                  "Predicted arrival (ps)", "Predicted slack (ps)"], rows), ""]
    for clock, (arrival, slack, required) in sorted(ends.items()):
        lines.append(f"Required time at {flop}/{register[1]} from {clock}: {required:.1f} ps "
                     f"(worst path in 1.3 arrives at {arrival:.1f} ps, slack {slack:.1f} ps)")
    lines.append("")
    groups = sorted(set(gate["group"] for gate in gates.values()))
    lines.append(f"Cells: {len(gates)} spares in {len(groups)} groups ({', '.join(groups)}); "
                 f"new nets: {len(created)}; existing nets joined: {len([net for net in loads if net not in created])}"
                 f" and the register's old data net {register[3]}")
    if args.json:
        with open(args.json, "w") as file:
            json.dump([{key: path[key] for key in ("tap", "net", "clock", "arrival", "predicted", "predicted_slack")}
                       | {"cost": sum(stage[4] for stage in path["stages"])} for path in paths], file, indent=1)
    worst = min(paths, key=lambda path: path["predicted_slack"])
    say(f"worst predicted path from {worst['tap']}: {worst['predicted_slack']:.1f} ps slack")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    say(f"wrote {args.out}")


def measured(args):
    """Measured paths of the routed change beside the plan's prediction"""
    predicted = {path["tap"]: path for path in json.load(open(args.json))}
    rows, errors = [], []
    for line in open(args.taps):
        if not line.startswith("through "):
            continue
        _kind, through, clock, arrival, slack, _required = line.split()
        tap = through.split(">")[0]
        if tap not in predicted:
            raise CannotRun(f"the plan has no path from {tap}")
        plan = predicted.pop(tap)
        error = float(arrival) - plan["predicted"]
        errors.append(error)
        rows.append((float(slack), [plan["net"].replace("u_csr.", ""), clock, f"{plan['predicted']:.1f}",
                                    f"{float(arrival):.1f}", f"{error:+.1f}", f"{plan['predicted_slack']:.1f}",
                                    f"{float(slack):.1f}"]))
    if predicted:
        raise CannotRun(f"no measured path from {sorted(predicted)[0]}")
    rows.sort(key=lambda row: row[0])
    lines = [f".. Generated by flow/status_plan.py from the routed release 1.4 layout of run {args.run}; do not edit.",
             "", "Status measured", "===============", "",
             "Each path of the change, timed at SS in func through its tap and the first new cell, beside the "
             "plan's prediction.", "", *table(["Tap", "Clock", "Predicted arrival (ps)", "Measured arrival (ps)", "Difference (ps)",
                         "Predicted slack (ps)", "Measured slack (ps)"], [row for _slack, row in rows]), "",
             f"Measured minus predicted arrival: {min(errors):+.1f} to {max(errors):+.1f} ps over {len(errors)} paths, "
             f"mean {sum(errors) / len(errors):+.1f} ps"]
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    say(lines[-1])
    say(f"wrote {args.out}")


def logic(args):
    _change, gates, _loads, created, register, _components, _masters, _nets = build(args)
    check_logic(gates, created, register)


def pins(args):
    _change, gates, loads, created, register, components, _masters, nets = build(args)
    words = []
    for net in sorted(loads):
        if net not in created:
            driver, pin = driver_of(net, created, nets, components)
            if args.through:
                # Name the new cell's input too, so that the path is the change's and not an older one
                for cell, load in loads[net]:
                    if cell in gates:
                        words += ["through", f"{driver}/{pin}>{cell}/{load}"]
            else:
                words += ["tap", f"{driver}/{pin}"]
    words += ["end", f"{register[0]}/{register[1]}"]
    print(" ".join(words))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["logic", "pins", "figures", "measured"])
    parser.add_argument("--change", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--taps")
    parser.add_argument("--cost")
    parser.add_argument("--run", default="unnamed")
    parser.add_argument("--out")
    parser.add_argument("--json", help="predicted paths, written by figures and read by measured")
    parser.add_argument("--through", action="store_true", help="list the taps as paths through them to the register")
    args = parser.parse_args()
    try:
        if args.action == "logic":
            logic(args)
        elif args.action == "pins":
            pins(args)
        elif args.action == "figures":
            figures(args)
        else:
            measured(args)
    except Miss as error:
        say(f"MISS {error}")
        return 1
    except CannotRun as error:
        say(f"FAIL, cannot run: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
