#!/usr/bin/env python3
"""Spare check test layouts"""

import argparse
import copy
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow"))
from unit_picture import read_lef_sizes  # noqa: E402

SCALE = 1000
SITE = 54
ROW_HEIGHT = 270
CORE_ORIGIN = 2160
CORE_SIZE = 60000
DIE_SIZE = CORE_SIZE + 2 * CORE_ORIGIN

# Function cells by unit: name pattern, master, input, output, and a grid of places (um)
UNIT_CELLS = [
    ("g_lane[0].u_lane_rx.u_buffer.entry_data[{index}]$_DFF_P_", "DFFHQNx1_ASAP7_75t_R", "D", "QN",
     [(x, y) for y in (4.0, 6.0, 14.0, 17.0) for x in (4.0, 9.0, 14.0, 19.0)]),
    ("u_intake.key_id_q[{index}]$_DFF_P_", "DFFHQNx1_ASAP7_75t_R", "D", "QN",
     [(x, y) for y in (40.0, 52.0) for x in (14.0, 18.0, 22.0, 26.0)]),
    ("u_slot_state._{index}_", "NAND2x1_ASAP7_75t_R", "A", "Y", [(16.0, 44.0), (24.0, 48.0)]),
    ("u_csr.latency_q[{index}]$_DFF_P_", "DFFHQNx1_ASAP7_75t_R", "D", "QN",
     [(x, y) for y in (24.0, 36.0) for x in (40.0, 44.0, 48.0, 52.0)]),
    ("u_cfg_reset_sync.stage[{index}]$_DFF_P_", "DFFHQNx1_ASAP7_75t_R", "D", "QN", [(42.0, 30.0), (50.0, 30.0)]),
]

# Cells without a unit, near the intake group, and physical cells far from every group
LOOSE_CELLS = [
    ("split_buffer_1", "BUFx2_ASAP7_75t_R", 24.0, 40.0),
    ("split_buffer_2", "BUFx2_ASAP7_75t_R", 25.0, 41.0),
    ("clkbuf_0_core_clk", "BUFx4f_ASAP7_75t_R", 30.0, 30.0),
    ("clkbuf_1_0_core_clk", "BUFx4f_ASAP7_75t_R", 10.0, 30.0),
    ("TAP_0", "TAPCELL_ASAP7_75t_R", 58.0, 2.2),
    ("TAP_1", "TAPCELL_ASAP7_75t_R", 58.0, 58.0),
    ("PHY_EDGE_ROW_0_Left_0", "TAPCELL_ASAP7_75t_R", 2.2, 58.0),
    ("FILLER_0_1", "FILLER_ASAP7_75t_R", 58.5, 58.0),
    ("decap_far_1", "DECAPx4_ASAP7_75t_R", 58.0, 20.0),
]

# Groups of the synthetic plan
GROUPS = [
    {"name": "spare_g00", "unit": "lane 0", "x": 12.0, "y": 10.0, "reason": "share"},
    {"name": "spare_g01", "unit": "registers and reset synchronizers", "x": 46.0, "y": 30.0, "reason": "share"},
    {"name": "spare_g02", "unit": "intake and slot state", "x": 20.0, "y": 46.0, "reason": "share"},
]


def say(text):
    print(f"spare cases: {text}", flush=True)


def snap(x, y):
    row = round((y * SCALE - CORE_ORIGIN) / ROW_HEIGHT)
    column = round((x * SCALE - CORE_ORIGIN) / SITE)
    return CORE_ORIGIN + column * SITE, CORE_ORIGIN + row * ROW_HEIGHT, "N" if row % 2 == 0 else "FS"


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def build_layout(plan, sizes):
    cells, nets = {}, {}

    # Place the function cells and chain each unit
    for pattern, master, input_pin, output_pin, places in UNIT_CELLS:
        names = []
        for index, (x, y) in enumerate(places):
            name = pattern.format(index=index)
            cells[name] = [master, *snap(x, y)]
            names.append(name)
        for index in range(len(names) - 1):
            stem = pattern.split(".")[0].replace("[", "_").replace("]", "")
            nets[f"{stem}_n{index}"] = {"pins": [(names[index], output_pin), (names[index + 1], input_pin)],
                                        "ports": [], "wires": []}
    for name, master, x, y in LOOSE_CELLS:
        cells[name] = [master, *snap(x, y)]
    nets["split_net"] = {"pins": [("split_buffer_1", "Y"), ("split_buffer_2", "A")], "ports": [], "wires": []}

    # Clock the flops from two buffers
    flops = [name for name, cell in cells.items() if cell[0].startswith("DFF")]
    nets["core_clk"] = {"pins": [("clkbuf_0_core_clk", "A")], "ports": ["core_clk"], "wires": []}
    nets["clknet_0_core_clk"] = {"pins": [("clkbuf_0_core_clk", "Y"), ("clkbuf_1_0_core_clk", "A")]
                                 + [(name, "CLK") for name in flops if not name.startswith("g_lane")],
                                 "ports": [], "wires": []}
    nets["clknet_1_0_core_clk"] = {"pins": [("clkbuf_1_0_core_clk", "Y")]
                                   + [(name, "CLK") for name in flops if name.startswith("g_lane")],
                                   "ports": [], "wires": []}
    nets["req_valid"] = {"pins": [("u_intake.key_id_q[0]$_DFF_P_", "D")], "ports": ["req_valid"], "wires": []}

    # Place each group in three short rows, as the pool stage does
    members = [(kind["kind"], kind["master"]) for kind in plan["kinds"]]
    members += [(tie["kind"], tie["master"]) for tie in plan["ties"]]
    pins = {}
    for group in plan["groups"]:
        offsets = [0, 0, 0]
        left, middle, _orient = snap(group["x"] - 1.3, group["y"])
        for index, (kind, master) in enumerate(members):
            row = index % 3
            name = f"{group['name']}_{kind}"
            y = middle + (row - 1) * ROW_HEIGHT
            cells[name] = [master, left + offsets[row], y, "N" if (y - CORE_ORIGIN) // ROW_HEIGHT % 2 == 0 else "FS"]
            offsets[row] += round(sizes[master][0] * SCALE)

        # Spread each cell's pins along its width, on the middle of its row
        for kind, master in members:
            name = f"{group['name']}_{kind}"
            entry = next(entry for entry in plan["kinds"] + plan["ties"] if entry["kind"] == kind)
            names = entry.get("inputs", []) + [entry["output"]]
            _master, x, y, _orient = cells[name]
            width = round(sizes[master][0] * SCALE)
            for index, pin in enumerate(names):
                pins[(name, pin)] = (x + width * (index + 1) // (len(names) + 1), y + ROW_HEIGHT // 2)

        # Route each low tie on an M2 trunk with M1 drops
        for tie in plan["ties"]:
            if not tie["drives"]:
                continue
            tie_cell = f"{group['name']}_{tie['kind']}"
            name = f"{group['name']}_{tie['kind'].replace('tie_', '', 1)}"
            loads = [(f"{group['name']}_{load.split('/')[0]}", load.split("/")[1]) for load in tie["drives"]]
            points = [pins[(tie_cell, tie["output"])]] + [pins[load] for load in loads]
            trunk = points[0][1]
            wires = [f"M2 ( {min(x for x, _y in points)} {trunk} ) ( {max(x for x, _y in points)} * )"]
            for x, y in points:
                if y != trunk:
                    wires.append(f"M1 ( {x} {y} ) ( * {trunk} )")
                wires.append(f"M1 ( {x} {trunk} ) VIA12")
            nets[name] = {"pins": [(tie_cell, tie["output"])] + loads, "ports": [], "wires": wires}
    return cells, nets


def write_def(path, cells, nets):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN leq ;",
             f"UNITS DISTANCE MICRONS {SCALE} ;", f"DIEAREA ( 0 0 ) ( {DIE_SIZE} {DIE_SIZE} ) ;"]
    for row in range(CORE_SIZE // ROW_HEIGHT):
        lines.append(f"ROW ROW_{row} asap7sc7p5t {CORE_ORIGIN} {CORE_ORIGIN + row * ROW_HEIGHT} "
                     f"{'N' if row % 2 == 0 else 'FS'} DO {CORE_SIZE // SITE} BY 1 STEP {SITE} 0 ;")
    lines.append(f"COMPONENTS {len(cells)} ;")
    for name, (master, x, y, orient) in cells.items():
        lines.append(f"    - {escaped(name)} {master} + PLACED ( {x} {y} ) {orient} ;")
    lines.append("END COMPONENTS")
    ports = sorted({port for net in nets.values() for port in net["ports"]})
    lines.append(f"PINS {len(ports)} ;")
    for index, port in enumerate(ports):
        lines.append(f"    - {port} + NET {port} + DIRECTION INPUT + USE SIGNAL")
        lines.append(f"      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( {CORE_ORIGIN + 2000 * (index + 1)} 0 ) N ;")
    lines.append("END PINS")
    lines.append(f"NETS {len(nets)} ;")
    for name, net in nets.items():
        members = [f"( PIN {port} )" for port in net["ports"]] + [f"( {escaped(cell)} {pin} )" for cell, pin in net["pins"]]
        lines.append(f"    - {escaped(name)} {' '.join(members)} + USE SIGNAL")
        for index, wire in enumerate(net["wires"]):
            lines.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {wire}")
        lines[-1] += " ;"
    lines += ["END NETS", "END DESIGN"]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")
    say(f"wrote {path}: {len(cells)} cells, {len(nets)} nets")


def edit_section(text, name, change):
    """Apply change to every statement of a DEF section; None drops it"""
    header = re.search(rf"^([ \t]*{name}[ \t]+)(\d+)([ \t]*;)", text, re.M)
    end = re.compile(rf"^[ \t]*END[ \t]+{name}\b", re.M).search(text, header.end())
    parts = text[header.end():end.start()].split(";")
    kept = [changed for changed in (change(part) for part in parts[:-1]) if changed is not None]
    body = "".join(part + ";" for part in kept) + parts[-1]
    return text[:header.start()] + f"{header.group(1)}{len(kept)}{header.group(3)}" + body + text[end.start():], \
        len(parts) - 1 - len(kept)


def statement_name(statement):
    return statement.split()[1].replace("\\", "")


def drop_unit(text, plan, unit):
    groups = [group["name"] for group in plan["groups"] if group["unit"] == unit]
    prefixes = tuple(f"{group}_" for group in groups)
    dropped = set()

    # Drop the groups' cells
    def keep_cell(statement):
        name = statement_name(statement)
        if name.startswith(prefixes):
            dropped.add(name)
            return None
        return statement
    text, cells = edit_section(text, "COMPONENTS", keep_cell)
    if not groups or not cells:
        say(f"FAIL, no cell of a group of {unit} was found to remove")
        sys.exit(1)

    # Drop the nets that only they held
    def keep_net(statement):
        head = statement.split("+")[0]
        held = [name.replace("\\", "") for name, _pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        return None if held and all(name in dropped for name in held) else statement
    text, nets = edit_section(text, "NETS", keep_net)
    say(f"removed {', '.join(groups)} ({unit}): {cells} cells, {nets} nets")
    return text


def float_pin(text, instance, pin):
    pattern = re.compile(r"\(\s*" + re.escape(instance) + r"\s+" + re.escape(pin) + r"\s*\)")
    taken = []

    # Take the pin off the net that holds it
    def keep_net(statement):
        if pattern.search(statement):
            taken.append(statement_name(statement))
            return pattern.sub("", statement, count=1)
        return statement
    text, _nets = edit_section(text, "NETS", keep_net)
    if len(taken) != 1:
        say(f"FAIL, {instance}/{pin} is on {len(taken)} nets where one was expected")
        sys.exit(1)
    say(f"took {instance}/{pin} off {taken[0]}")
    return text


def move_pin(text, instance, pin, target):
    text = float_pin(text, instance, pin)
    joined = []

    # Join the pin to the target net
    def join_net(statement):
        if statement_name(statement) == target:
            joined.append(target)
            head = re.match(r"\s*-\s+\S+", statement)
            return statement[:head.end()] + f" ( {instance} {pin} )" + statement[head.end():]
        return statement
    text, _nets = edit_section(text, "NETS", join_net)
    if len(joined) != 1:
        say(f"FAIL, {target} names {len(joined)} nets where one was expected")
        sys.exit(1)
    say(f"joined {instance}/{pin} to {target}")
    return text


def synthetic(args):
    plan = json.load(open(args.plan))
    sizes = read_lef_sizes(args.lef)
    os.makedirs(args.out, exist_ok=True)

    # Write the plan of the test layout
    plan["generated_by"] = "tests/spare_cases.py, test layout; do not edit"
    plan["groups"] = GROUPS
    plan["pool_cells"] = plan["cells_per_group"] * len(GROUPS)
    plan["tie_nets"] = 2 * len(GROUPS)
    plan_path = os.path.join(args.out, "plan.json")
    with open(plan_path, "w") as file:
        json.dump(plan, file, indent=1)
        file.write("\n")
    say(f"wrote {plan_path}: {len(GROUPS)} groups")

    # Write the good layout
    cells, nets = build_layout(plan, sizes)
    good = os.path.join(args.out, "good.def")
    write_def(good, cells, nets)

    # Write the two bad layouts that the final layout gets too
    text = open(good).read()
    with open(os.path.join(args.out, "no_lane0.def"), "w") as file:
        file.write(drop_unit(text, plan, "lane 0"))
    with open(os.path.join(args.out, "floating.def"), "w") as file:
        file.write(float_pin(text, "spare_g00_and5", "E"))

    # Write one bad layout for each other rule
    variants = {}
    variant = copy.deepcopy((cells, nets))
    variant[1]["u_csr_n0"]["pins"].append(("spare_g01_nor2", "Y"))
    variants["output"] = variant
    variant = copy.deepcopy((cells, nets))
    variant[1]["spare_g01_low_b"]["pins"].append(("u_csr.latency_q[3]$_DFF_P_", "D"))
    variant[1]["u_csr_n2"]["pins"].remove(("u_csr.latency_q[3]$_DFF_P_", "D"))
    variants["foreign"] = variant
    variant = copy.deepcopy((cells, nets))
    variant[0]["spare_g02_xor2"][0] = "XOR2xp5_ASAP7_75t_R"
    variants["master"] = variant
    variant = copy.deepcopy((cells, nets))
    x, y = re.match(r"M2 \( (\d+) (\d+) \)", variant[1]["spare_g01_low_b"]["wires"][0]).groups()
    variant[1]["spare_g01_low_b"]["wires"] += [f"M2 ( {x} {y} ) VIA23", f"M3 ( {x} {y} ) VIA34",
                                              f"M4 ( {x} {y} ) VIA45", f"M5 ( {x} {y} ) ( * {int(y) + 864} )"]
    variants["layer"] = variant
    variant = copy.deepcopy((cells, nets))
    x, y = re.match(r"M2 \( (\d+) (\d+) \)", variant[1]["spare_g02_low_a"]["wires"][0]).groups()
    variant[1]["spare_g02_low_a"]["wires"].append(f"M2 ( {x} {y} ) ( {int(x) + 30024} * )")
    variants["length"] = variant
    for name, (variant_cells, variant_nets) in variants.items():
        write_def(os.path.join(args.out, f"{name}.def"), variant_cells, variant_nets)


def edit(args):
    plan = json.load(open(args.plan))
    say(f"reading {args.def_path}")
    text = open(args.def_path).read()
    if args.drop_unit:
        text = drop_unit(text, plan, args.drop_unit)
    if args.float_pin:
        instance, pin = args.float_pin.split("/")
        text = float_pin(text, instance, pin)
    if args.move_pin:
        where, target = args.move_pin.split("=")
        instance, pin = where.split("/")
        text = move_pin(text, instance, pin, target)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as file:
        file.write(text)
    say(f"wrote {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("synthetic")
    command.add_argument("--plan", required=True)
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("edit")
    command.add_argument("--plan", required=True)
    command.add_argument("--def", dest="def_path", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--drop-unit")
    command.add_argument("--float-pin")
    command.add_argument("--move-pin", help="INSTANCE/PIN=NET")
    args = parser.parse_args()
    if args.command == "synthetic":
        synthetic(args)
    else:
        edit(args)


if __name__ == "__main__":
    main()
