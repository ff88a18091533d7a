#!/usr/bin/env python3
"""Floorplan generator for the latency equalizer."""

import argparse
import fnmatch
import json
import math
import os
import re
import sys

# Kit grid
SITE_W = 0.054
ROW_H = 0.27

# Macro and its count
MACRO = "fakeregfile_128x64"
MACRO_W = 8.36
MACRO_H = 33.6
MACRO_COUNT = 19

# Targets of the plan, from which the outline was derived once
UTILIZATION = 0.54
ASPECT = 1.6
CORE_MARGIN = 2.16

# Frozen outline, reserved by chip integration at RTL freeze
# Derived from the netlist of the RTL freeze at 54% starting utilization and an aspect of 1.6
# (doc/plan.rst, section Floorplan); it no longer follows the netlist's area.
DIE_W = 189.54
DIE_H = 120.42
CORE_W = 185.22
CORE_H = 116.10

# Growth from the synthesized netlist to the placed one
# Scan swaps every plain flop for its scan twin; placement then adds hold cells on the
# lane and macro inputs, shift-mode hold cells, repair buffers and the clock trees.
PLACE_GROWTH = 0.15
TAP_PITCH = 25.0
TAP_AREA = 0.108 * ROW_H

# Macro rows start on a multiple of both the row height and the M4 track pitch (0.048 um)
# The macro pins are on M4, and the router reaches them only on a track.
MACRO_Y_STEP = 2.16

# Macro pin edges clear of the M5 tracks
# The pins are short M4 stubs at the macro edge. Where an M5 track crosses a stub near the
# edge, the router drops a via there whose metal patch reaches the macro's own M4 supply
# pins, so each macro is moved by whole sites until no track crosses its stubs.
M5_OFFSET = 0.012
M5_PITCH = 0.048
PIN_LENGTH = 0.024

# Keep-outs around macros
HALO_X = 1.08
HALO_Y = 1.08

# Least width of the rows in a channel between two macros' pin edges
# It holds the write registers, read capture flops and parity trees of both macros.
# Each row piece there ends in tap cells on both sides, so short pieces keep their taps.
MIN_CHANNEL_ROWS = 10.0

# Least band heights, so that every band keeps a few rows of logic
# The north band's 13 um keeps the table macro row at 71.28 um. One row step higher, the
# east-most table macro lay further from its nearest VDD feed, and the static drop there rose
# from 2.72% to 2.95% of the 3% allowed.
MIN_LANE_BAND = 12.0
MIN_MIDDLE_BAND = 8.1
MIN_NORTH_BAND = 13.0
BAND_DENSITY = 0.62

# Utilization of the placed core, before the clock trees and hold repair, that the floorplan
# check allows
UTILIZATION_RANGE = (0.49, 0.59)

# Scan flops by plain flop
SCAN_TWIN = {
    "DFFHQNx1": "SDFHx1",
    "DFFHQNx2": "SDFHx2",
    "DFFHQNx3": "SDFHx3",
}

# Sources in bit order of req_mask, with a pattern for each one's bank macros
SOURCES = ["qdr0", "qdr1", "rld0", "rld1", "tbl0", "tbl1"]
MACRO_PATTERNS = {
    "qdr0": r"^g_source\[0\]\.",
    "qdr1": r"^g_source\[1\]\.",
    "rld0": r"^g_source\[2\]\.",
    "rld1": r"^g_source\[3\]\.",
    "tbl0": r"^g_source\[4\]\.",
    "tbl1": r"^g_source\[5\]\.",
    "meta": r"^u_meta_bank\.",
}

# Units by band, as patterns on flattened instance names
LANE_UNITS = ["g_lane*"]
NORTH_UNITS = ["u_intake*", "u_release*"]


def snap(value, step):
    return round(math.floor(value / step + 1e-6) * step, 3)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-6) * step, 3)


def clear_of_tracks(x, orient):
    """Whether no M5 track crosses the pin stubs of a macro at x."""
    if orient == "MY":
        edge = x + MACRO_W
        past = (edge - M5_OFFSET) % M5_PITCH
        return PIN_LENGTH + 0.002 < past < M5_PITCH - 0.002
    past = (x - M5_OFFSET) % M5_PITCH
    return 0.002 < past < M5_PITCH - PIN_LENGTH - 0.002


def nudge(x, orient, step):
    """The nearest place, in whole sites in the given direction, where the pins are clear."""
    for sites in range(0, 9):
        moved = round(x + step * sites * SITE_W, 3)
        if clear_of_tracks(moved, orient):
            return moved
    sys.exit(f"floorplan: no place near x {x} keeps the {orient} macro's pins clear of M5 tracks")


def frozen_outline(die=None):
    """Core and die of the part: release 1.0's, or a derived part's die with the same margin."""
    if die is None:
        return CORE_W, CORE_H, DIE_W, DIE_H
    die_w, die_h = die
    return round(die_w - 2 * CORE_MARGIN, 3), round(die_h - 2 * CORE_MARGIN, 3), die_w, die_h


def add_part_arguments(parser):
    """Outline and band settings of a derived part, shared by the floorplan step and its check.

    Each default is release 1.0's, so that a run without them gives release 1.0's plan.
    """
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="frozen die of a derived part, whose core keeps the same margin")
    parser.add_argument("--band-density", type=float, default=BAND_DENSITY,
                        help="fill to which each logic band is sized")
    parser.add_argument("--min-channel", type=float, default=MIN_CHANNEL_ROWS,
                        help="least width of the rows in a channel between two macros' pin edges, in um")
    parser.add_argument("--min-north", type=float, default=MIN_NORTH_BAND,
                        help="least height of the north band, in um")
    parser.add_argument("--utilization-range", nargs=2, type=float, default=UTILIZATION_RANGE,
                        metavar=("LOW", "HIGH"), help="utilization of the placed core that the check allows")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_netlist(path):
    """Ports with their widths, and instances with their masters."""
    ports = []
    cells = []
    port_re = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;")
    cell_re = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\($")
    with open(path) as netlist:
        for line in netlist:
            match = port_re.match(line)
            if match:
                direction, high, low, name = match.groups()
                width = abs(int(high) - int(low)) + 1 if high else 1
                ports.append({"name": name, "direction": direction, "width": width,
                              "high": int(high) if high else None, "low": int(low) if low else None})
                continue
            match = cell_re.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                cells.append((match.group(1), match.group(2).lstrip("\\")))
    return ports, cells


def bits(port):
    if port["high"] is None:
        return [port["name"]]
    step = 1 if port["low"] <= port["high"] else -1
    return [f"{port['name']}[{i}]" for i in range(port["low"], port["high"] + step, step)]


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def pin_order(ports, names, middle=()):
    """Bits of the named ports in order, with the middle ports inserted halfway."""
    by_name = {port["name"]: port for port in ports}
    order = []
    for name in names:
        if name in by_name:
            order += bits(by_name[name])
    centre = [bit for name in middle if name in by_name for bit in bits(by_name[name])]
    half = len(order) // 2
    return order[:half] + centre + order[half:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    add_part_arguments(parser)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    ports, cells = read_netlist(args.netlist)
    print(f"floorplan: {len(ports)} ports, {len(cells)} cells in {args.netlist}")

    # Sum the logic by band
    logic_area = 0.0
    scan_area = 0.0
    flops = 0
    band_area = {"lane": 0.0, "north": 0.0, "other": 0.0}
    macros = 0
    for master, name in cells:
        if master == MACRO:
            macros += 1
            continue
        if master not in sizes:
            sys.exit(f"floorplan: no LEF size for {master}")
        width, height = sizes[master]
        area = width * height
        logic_area += area
        base = master.split("_ASAP7")[0]
        if base in SCAN_TWIN:
            flops += 1
            twin = master.replace(base, SCAN_TWIN[base])
            scan_area += sizes[twin][0] * sizes[twin][1] - area
            area = sizes[twin][0] * sizes[twin][1]
        if matches(name, LANE_UNITS):
            band_area["lane"] += area
        elif matches(name, NORTH_UNITS):
            band_area["north"] += area
        else:
            band_area["other"] += area
    if macros != MACRO_COUNT:
        sys.exit(f"floorplan: {macros} macros in the netlist, {MACRO_COUNT} expected")
    macro_area = MACRO_COUNT * MACRO_W * MACRO_H

    # Outline that the plan's targets give for this netlist, printed beside the frozen one
    placed_area = (logic_area + scan_area) * (1 + PLACE_GROWTH)
    core_area = (placed_area + macro_area) / UTILIZATION
    for _ in range(3):
        width = math.sqrt(core_area * ASPECT)
        height = core_area / width
        taps = (height / ROW_H) * (width / TAP_PITCH + 1) * TAP_AREA
        core_area = (placed_area + taps + macro_area) / UTILIZATION
    derived_w = snap_up(math.sqrt(core_area * ASPECT), 2 * SITE_W)
    derived_h = snap_up(core_area / derived_w, 2 * ROW_H)

    # Frozen outline and the utilization that this netlist gives in it
    core_w, core_h, die_w, die_h = frozen_outline(args.die)
    if abs(die_w - core_w - 2 * CORE_MARGIN) > 1e-6 or abs(die_h - core_h - 2 * CORE_MARGIN) > 1e-6:
        sys.exit("floorplan: the frozen die and core do not differ by the core margin")
    taps = (core_h / ROW_H) * (core_w / TAP_PITCH + 1) * TAP_AREA
    utilization = (placed_area + taps + macro_area) / (core_w * core_h)
    x0 = CORE_MARGIN
    y0 = CORE_MARGIN
    print(f"floorplan: logic {logic_area:.0f} um2, scan +{scan_area:.0f} um2 on {flops} flops, "
          f"placed estimate {placed_area:.0f} um2, taps {taps:.0f} um2, macros {macro_area:.0f} um2")
    print(f"floorplan: frozen core {core_w:.3f} x {core_h:.3f} um, die {die_w:.3f} x {die_h:.3f} um")
    print(f"floorplan: estimated utilization {100 * utilization:.1f}% in the frozen core "
          f"(the targets of {100 * UTILIZATION:.0f}% at {ASPECT} would give a core of "
          f"{derived_w:.3f} x {derived_h:.3f} um for this netlist)")

    # Share the free height between the bands by their logic
    free = core_h - 2 * MACRO_H
    lane_band = max(MIN_LANE_BAND, band_area["lane"] * (1 + PLACE_GROWTH) / (core_w * args.band_density))
    north_band = max(args.min_north, band_area["north"] * (1 + PLACE_GROWTH) / (core_w * args.band_density))
    middle_band = free - lane_band - north_band
    if middle_band < MIN_MIDDLE_BAND:
        scale = (free - MIN_MIDDLE_BAND) / (lane_band + north_band)
        lane_band *= scale
        north_band *= scale
        middle_band = MIN_MIDDLE_BAND
    lane_row_y = snap(y0 + lane_band, MACRO_Y_STEP)
    # Round the lane row up where rounding down would take the lane band under its least height
    if lane_row_y - y0 < MIN_LANE_BAND:
        lane_row_y = snap_up(y0 + lane_band, MACRO_Y_STEP)
    table_row_y = snap(lane_row_y + MACRO_H + middle_band, MACRO_Y_STEP)
    print(f"floorplan: bands south to north: lanes {lane_row_y - y0:.2f}, lane macros {MACRO_H}, "
          f"middle {table_row_y - lane_row_y - MACRO_H:.2f}, table macros {MACRO_H}, "
          f"north {y0 + core_h - table_row_y - MACRO_H:.2f} um")

    # Lane macros in mirrored pairs, each lane's three above its quarter of the edge
    # The pin edges of a pair face one channel; the backs of neighbouring pairs abut.
    bounds = [snap(x0 + pair * core_w / 6, SITE_W) for pair in range(6)] + [round(x0 + core_w, 3)]
    channel = min(bounds[pair + 1] - bounds[pair] for pair in range(6)) - 2 * MACRO_W
    if channel - 2 * HALO_X < args.min_channel - 1e-6:
        sys.exit(f"floorplan: channel rows of {channel - 2 * HALO_X:.2f} um are under {args.min_channel} um")
    print(f"floorplan: channels {channel:.2f} um between the pin edges of each macro pair")
    slots = []
    lane_macros = [(source, slice_) for source in SOURCES[:4] for slice_ in range(3)]
    for pair in range(6):
        left_x = bounds[pair]
        right_x = nudge(round(bounds[pair + 1] - MACRO_W, 3), "R0", -1)
        left_x = nudge(left_x, "MY", 1)
        for (source, slice_), x, orient in zip(lane_macros[2 * pair:2 * pair + 2], (left_x, right_x), ("MY", "R0")):
            slots.append({"source": source, "slice": slice_, "x": x, "y": lane_row_y, "orient": orient})

    # Table macros over the east half of their row, meta macro back to back with them at the middle
    table_macros = [(source, slice_) for source in SOURCES[4:] for slice_ in range(3)]
    for pair in range(3):
        left_x = bounds[pair + 3]
        right_x = nudge(round(bounds[pair + 4] - MACRO_W, 3), "R0", -1)
        left_x = nudge(left_x, "MY", 1)
        for (source, slice_), x, orient in zip(table_macros[2 * pair:2 * pair + 2], (left_x, right_x), ("MY", "R0")):
            slots.append({"source": source, "slice": slice_, "x": x, "y": table_row_y, "orient": orient})
    slots.append({"source": "meta", "slice": 0, "x": nudge(round(bounds[3] - MACRO_W, 3), "R0", -1),
                  "y": table_row_y, "orient": "R0"})

    # Pins by side, in order west to east and south to north
    lane_ports = {
        "qdr0": ("qdr_rdata0", "qdr_rvalid0", "qdr_rclk0", "qdr_rst_n0"),
        "qdr1": ("qdr_rdata1", "qdr_rvalid1", "qdr_rclk1", "qdr_rst_n1"),
        "rld0": ("rld_rdata0", "rld_rvalid0", "rld_rclk0", "rld_rst_n0"),
        "rld1": ("rld_rdata1", "rld_rvalid1", "rld_rclk1", "rld_rst_n1"),
    }
    pins = []
    quarter = core_w / 4
    for lane, (data, valid, clock, reset) in enumerate(lane_ports.values()):
        order = pin_order(ports, [data], middle=[valid, clock, reset])
        pins.append({"side": "south", "start": x0 + lane * quarter + 1.0,
                     "end": x0 + (lane + 1) * quarter - 1.0, "pins": order})
    north = pin_order(ports, ["req_valid", "req_ready", "req_key", "req_mask", "res_valid", "res_key",
                              "res_hit", "res_perr", "res_miss", "res_data"],
                      middle=["core_clk", "core_rst_n"])
    pins.append({"side": "north", "start": x0 + 2.0, "end": x0 + core_w - 2.0, "pins": north})
    east_pins = pin_order(ports, ["tbl_valid0", "tbl_data0", "tbl_valid1", "tbl_data1"])
    pins.append({"side": "east", "start": lane_row_y, "end": y0 + core_h - 2.0, "pins": east_pins})
    axi = [port["name"] for port in ports if port["name"].startswith("axil_")]
    west = pin_order(ports, axi, middle=["cfg_clk", "cfg_rst_n"])
    pins.append({"side": "west", "start": table_row_y - MACRO_H / 2, "end": y0 + core_h - 2.0, "pins": west})
    test = pin_order(ports, ["scan_en", "scan_in", "scan_out"])
    pins.append({"side": "west", "start": y0 + 2.0, "end": lane_row_y + MACRO_H / 2, "pins": test})
    placed = {bit for group in pins for bit in group["pins"]}
    missing = [bit for port in ports for bit in bits(port) if bit not in placed]
    if missing:
        sys.exit(f"floorplan: ports without a side: {' '.join(missing[:10])}")

    # Write the results
    os.makedirs(args.out, exist_ok=True)
    plan = {
        "die": [0.0, 0.0, die_w, die_h],
        "core": [x0, y0, round(x0 + core_w, 3), round(y0 + core_h, 3)],
        "utilization_target": UTILIZATION,
        "utilization_estimate": round(utilization, 4),
        "derived_core": [derived_w, derived_h],
        "logic_area_um2": round(logic_area, 1),
        "scan_area_um2": round(scan_area, 1),
        "placed_estimate_um2": round(placed_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "flops": flops,
        "band_area_um2": {key: round(value, 1) for key, value in band_area.items()},
        "lane_row_y": lane_row_y,
        "table_row_y": table_row_y,
        "halo": [HALO_X, HALO_Y],
        "channel_um": round(channel, 3),
        "macros": slots,
        "pins": pins,
    }
    with open(os.path.join(args.out, "floorplan.json"), "w") as out:
        json.dump(plan, out, indent=1)
    with open(os.path.join(args.out, "floorplan.mk"), "w") as out:
        out.write(f"export DIE_AREA = 0 0 {die_w} {die_h}\n")
        out.write(f"export CORE_AREA = {x0} {y0} {round(x0 + core_w, 3)} {round(y0 + core_h, 3)}\n")
        out.write(f"export MACRO_ROWS_HALO_X = {HALO_X}\n")
        out.write(f"export MACRO_ROWS_HALO_Y = {HALO_Y}\n")
    with open(os.path.join(args.out, "floorplan.tcl"), "w") as out:
        out.write(f"set floorplan_core {{{x0} {y0} {round(x0 + core_w, 3)} {round(y0 + core_h, 3)}}}\n")
        out.write(f"set floorplan_halo {{{HALO_X} {HALO_Y}}}\n")
        out.write(f"set floorplan_macro {MACRO}\n")
        out.write("set floorplan_sources {\n")
        for source, pattern in MACRO_PATTERNS.items():
            out.write(f"  {source} {{{pattern}}}\n")
        out.write("}\n")
        out.write("set floorplan_macros {\n")
        for slot in slots:
            out.write(f"  {{{slot['source']} {slot['slice']} {slot['x']} {slot['y']} {slot['orient']}}}\n")
        out.write("}\n")
        out.write("set floorplan_pins {\n")
        for group in pins:
            out.write(f"  {{{group['side']} {group['start']:.3f} {group['end']:.3f} {{{' '.join(group['pins'])}}}}}\n")
        out.write("}\n")
    print(f"floorplan: wrote {args.out}/floorplan.json, floorplan.mk and floorplan.tcl")


if __name__ == "__main__":
    main()
