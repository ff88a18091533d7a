#!/usr/bin/env python3
"""Placement picture by unit"""

import argparse
import collections
import os
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

# Units by instance name, first match wins
UNITS = [
    ("lane 0", r"^g_lane\[0\]\."),
    ("lane 1", r"^g_lane\[1\]\."),
    ("lane 2", r"^g_lane\[2\]\."),
    ("lane 3", r"^g_lane\[3\]\."),
    ("source writers, table receivers, banks", r"^(g_source\[\d\]\.|u_meta_bank\.|u_table_rx\d\.)"),
    ("release", r"^u_release\."),
    ("intake and slot state", r"^(u_intake\.|u_slot_state\.)"),
    ("registers and reset synchronizers", r"^(u_csr\.|u_cfg_reset_sync\.|u_core_reset_sync\.)"),
    ("clock trees", r"^(clkbuf|clkload|macro_clock|bank_clock_buffer|core_clock_trunk|cfg_clock_delay)"),
]
COLORS = [0xe6194b, 0x3cb44b, 0x4363d8, 0xf58231, 0x911eb4, 0xe6ab02, 0x42d4f4, 0xf032e6, 0x000000]
UNLABELLED = "unlabelled"
SKIP = re.compile(r"^(FILLER|PHY_EDGE_ROW|TAP_)")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / scale for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    cells = {}
    for entry in text[start:end].split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            cells[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient)
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = []
    for entry in text[start:end].split(";"):
        members = [name.replace("\\", "") for name, _pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+ ROUTED")[0])]
        members = [name for name in members if name != "PIN"]
        if 1 < len(members) <= 64:
            nets.append(members)
    return die, cells, nets


def label_cells(cells, nets):
    """Units by name, then by the units of the cells each gate connects to"""
    label = {}
    for name in cells:
        for unit, pattern in UNITS:
            if re.search(pattern, name):
                label[name] = unit
                break
    neighbours = collections.defaultdict(list)
    for members in nets:
        for name in members:
            neighbours[name].extend(other for other in members if other != name)
    for _ in range(8):
        changed = 0
        for name in cells:
            if name in label or SKIP.match(name):
                continue
            votes = collections.Counter(label[other] for other in neighbours[name]
                                        if other in label and label[other] != "clock trees")
            if votes:
                label[name] = votes.most_common(1)[0][0]
                changed += 1
        if not changed:
            break
    return label


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--plan", help="floorplan.json of the floorplan step, for the band edges")
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    print(f"unit_picture: reading {args.layout}")
    sizes = read_lef_sizes(args.lef)
    die, cells, nets = read_def(args.layout)
    label = label_cells(cells, nets)

    # Draw each cell on its unit's layer
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    layers = {unit: layout.layer(index + 1, 0) for index, (unit, _pattern) in enumerate(UNITS)}
    layers[UNLABELLED] = layout.layer(50, 0)
    macro_layer = layout.layer(60, 0)
    die_layer = layout.layer(61, 0)
    band_layer = layout.layer(62, 0)
    area = collections.Counter()
    count = collections.Counter()
    bands = collections.defaultdict(collections.Counter)
    plan = None
    if args.plan:
        import json
        plan = json.load(open(args.plan))
        edges = [plan["core"][1], plan["lane_row_y"], plan["lane_row_y"] + 33.6, plan["table_row_y"],
                 plan["table_row_y"] + 33.6, plan["core"][3]]
        band_names = ["lane band", "lane macro row", "middle band", "table macro row", "north band"]
    unknown = sorted({master for name, (master, _x, _y, _o) in cells.items() if master not in sizes and not SKIP.match(name)})
    if unknown:
        print(f"unit_picture: FAIL no LEF size for {' '.join(unknown[:5])}")
        sys.exit(2)
    for name, (master, x, y, orient) in cells.items():
        if SKIP.match(name) or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if master.startswith("fakeregfile"):
            top.shapes(macro_layer).insert(box)
            continue
        unit = label.get(name, UNLABELLED)
        top.shapes(layers[unit]).insert(box)
        area[unit] += width * height
        count[unit] += 1
        if plan:
            middle = y + height / 2
            for band, low, high in zip(band_names, edges, edges[1:]):
                if low <= middle < high:
                    bands[unit][band] += width * height
    top.shapes(die_layer).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]), db.DPoint(die[2], die[3]),
                                           db.DPoint(die[0], die[3]), db.DPoint(die[0], die[1])], 0.4))
    if plan:
        for edge in edges[1:-1]:
            top.shapes(band_layer).insert(db.DPath([db.DPoint(die[0], edge), db.DPoint(die[2], edge)], 0.3))

    # Add a legend right of the die
    legend_x = die[2] + 6
    names = [unit for unit, _pattern in UNITS] + [UNLABELLED]
    for row, unit in enumerate(names):
        y = die[3] - 8 - row * 10
        top.shapes(layers[unit]).insert(db.DBox(legend_x, y, legend_x + 6, y + 6))
        top.shapes(die_layer).insert(db.DText(unit, db.DTrans(legend_x + 9, y + 1)))
    legend_bottom = die[3] - 8 - len(names) * 10
    top.shapes(band_layer).insert(db.DPath([db.DPoint(legend_x - 2, legend_bottom), db.DPoint(legend_x + 75, legend_bottom),
                                            db.DPoint(legend_x + 75, die[3]), db.DPoint(legend_x - 2, die[3]),
                                            db.DPoint(legend_x - 2, legend_bottom)], 0.2))

    # Render with a solid fill per unit
    with tempfile.TemporaryDirectory() as folder:
        gds = os.path.join(folder, "units.gds")
        layout.write(gds)
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("default-text-size", "5")
        view.set_config("text-color", "#000000")
        view.load_layout(gds, True)
        view.clear_layers()
        for index, unit in enumerate(names):
            node = lay.LayerPropertiesNode()
            node.source = f"{50 if unit == UNLABELLED else index + 1}/0"
            color = 0xb0b0b0 if unit == UNLABELLED else COLORS[index]
            node.fill_color = color
            node.frame_color = color
            node.dither_pattern = 0
            node.width = 0
            view.insert_layer(view.end_layers(), node)
        for source, color, pattern in (("60/0", 0x606060, 1), ("61/0", 0x000000, 0), ("62/0", 0x808080, 0)):
            node = lay.LayerPropertiesNode()
            node.source = source
            node.fill_color = color
            node.frame_color = color
            node.dither_pattern = pattern
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        view.zoom_fit()
        view.save_image(args.out, 1500, 620)
    print(f"unit_picture: wrote {args.out}")

    # Summarize the area of each unit by band
    with open(args.summary, "w") as summary:
        summary.write(f"Cell area by unit (um2), {args.layout}\n")
        header = ["unit", "cells", "area"] + (band_names if plan else [])
        summary.write("  ".join(f"{word:>16}" if index else f"{word:<40}" for index, word in enumerate(header)) + "\n")
        for unit in names:
            fields = [f"{count[unit]:>16d}", f"{area[unit]:>16.1f}"]
            if plan:
                fields += [f"{bands[unit][band]:>16.1f}" for band in band_names]
            summary.write(f"{unit:<40}  " + "  ".join(fields) + "\n")
    print(f"unit_picture: wrote {args.summary}")
    if count[UNLABELLED] > 0.05 * sum(count.values()):
        print(f"unit_picture: FAIL {count[UNLABELLED]} of {sum(count.values())} cells have no unit")
        sys.exit(1)


if __name__ == "__main__":
    main()
