#!/usr/bin/env python3
"""Floorplan and scan check of the placed latency equalizer."""

import argparse
import json
import re
import sys

from floorplan import CORE_MARGIN, MACRO_H, MIN_LANE_BAND, MIN_MIDDLE_BAND, add_part_arguments, frozen_outline

# Routing layers of the specification
MIN_LAYER = "M2"
MAX_LAYER = "M7"
# Chains by clock port
CHAIN_CLOCKS = ["core_clk", "core_clk", "core_clk", "cfg_clk", "qdr_rclk0", "qdr_rclk1", "rld_rclk0", "rld_rclk1"]
# Clocks timed together, between which no synchronizer stands
FAMILY = {"cfg_clk": "core_clk"}
# Orientations in the DEF's terms
DEF_ORIENT = {"R0": "N", "MY": "FN"}
# Cells that pass a signal on unchanged or inverted
PASS_CELLS = re.compile(r"^(BUF|INV|HB|CKINV)")


def read_lef(paths):
    """Size, class and pin directions of each LEF macro."""
    macros = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def read_def(path):
    """Die, components, pins and nets of a DEF file."""
    design = {"components": {}, "pins": {}, "nets": {}, "units": 1000, "die": None}
    section = None
    entry = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = numbers
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
                entry = ""
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section in ("COMPONENTS", "PINS", "NETS"):
                entry += " " + line.strip()
                if entry.rstrip().endswith(";"):
                    parse_entry(design, section, entry.split())
                    entry = ""
    return design


def parse_entry(design, section, words):
    if words[0] != "-":
        return
    name = words[1]
    if section == "COMPONENTS":
        component = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component["status"] = word
                component["x"] = int(words[index + 2])
                component["y"] = int(words[index + 3])
                component["orient"] = words[index + 5]
        design["components"][name] = component
    elif section == "PINS":
        pin = {"net": None, "layer": None, "x": None, "y": None, "direction": None}
        for index, word in enumerate(words):
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "NET":
                pin["net"] = words[index + 1]
            elif word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED") and pin["x"] is None:
                pin["x"] = int(words[index + 2])
                pin["y"] = int(words[index + 3])
        design["pins"][name] = pin
    else:
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words))
        design["nets"][name] = connections


class Netlist:
    """Connectivity of the placed design, by pin."""

    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.net_of = {}
        self.driver = {}
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net
                if instance == "PIN":
                    port = design["pins"].get(pin)
                    if port is not None and self.port_direction(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                master = design["components"][instance]["master"]
                if lef.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)

    def port_direction(self, name):
        return self.design["pins"][name]["direction"]

    def source(self, instance, pin, through=PASS_CELLS, gates=False, depth=64):
        """The instance pin or port that drives a pin, through buffers and inverters."""
        for _ in range(depth):
            net = self.net_of.get((instance, pin))
            if net is None or net not in self.driver:
                return None
            instance, pin = self.driver[net]
            if instance == "PIN":
                return ("PIN", pin)
            master = self.design["components"][instance]["master"]
            if through.match(master):
                pin = "A"
            elif gates and master.startswith("ICG"):
                pin = "CLK"
            else:
                return (instance, pin)
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--config", required=True)
    add_part_arguments(parser)
    args = parser.parse_args()
    frozen_core_w, frozen_core_h, frozen_die_w, frozen_die_h = frozen_outline(args.die)

    failures = []

    def check(ok, text):
        print(f"check_floorplan: {'pass' if ok else 'FAIL'} {text}")
        if not ok:
            failures.append(text)

    lef = read_lef(args.lef)
    with open(args.plan) as plan_file:
        plan = json.load(plan_file)
    design = read_def(args.def_path)
    units = design["units"]
    print(f"check_floorplan: {len(design['components'])} components, {len(design['pins'])} pins, "
          f"{len(design['nets'])} nets in {args.def_path}")

    # Outline against the plan
    die = [value / units for value in design["die"]]
    check(all(abs(a - b) < 0.01 for a, b in zip(die, plan["die"])), f"die {die[2]:.3f} x {die[3]:.3f} um as planned")
    check(abs(die[0]) < 0.001 and abs(die[1]) < 0.001 and abs(die[2] - frozen_die_w) < 0.001 and abs(die[3] - frozen_die_h) < 0.001,
          f"die {die[2]:.3f} x {die[3]:.3f} um is the frozen outline {frozen_die_w} x {frozen_die_h} um")
    core = plan["core"]
    core_w = core[2] - core[0]
    core_h = core[3] - core[1]
    check(abs(core[0] - CORE_MARGIN) < 0.001 and abs(core[1] - CORE_MARGIN) < 0.001
          and abs(core_w - frozen_core_w) < 0.001 and abs(core_h - frozen_core_h) < 0.001,
          f"core {core_w:.3f} x {core_h:.3f} um at {core[0]}, {core[1]} is the frozen core")
    print(f"check_floorplan: the floorplan step estimated {100 * plan['utilization_estimate']:.1f}% in the frozen core")
    check(abs(core_w / core_h - 1.6) < 0.02, f"core aspect {core_w / core_h:.3f} within 1.6 +- 0.02")

    # Bands of the plan against their least heights
    bands = {
        "lane": plan["lane_row_y"] - core[1],
        "middle": plan["table_row_y"] - plan["lane_row_y"] - MACRO_H,
        "north": core[3] - plan["table_row_y"] - MACRO_H,
    }
    for band, least in (("lane", MIN_LANE_BAND), ("middle", MIN_MIDDLE_BAND), ("north", args.min_north)):
        check(bands[band] >= least - 0.001, f"{band} band {bands[band]:.2f} um, least {least} um")

    # Utilization of cells, taps and macros over the core
    used = 0.0
    macros = {}
    cells = []
    for name, component in design["components"].items():
        master = lef.get(component["master"])
        if master is None:
            check(False, f"{name} has master {component['master']} without LEF")
            continue
        width, height = master["size"]
        used += width * height
        if master["class"].startswith("BLOCK"):
            macros[name] = component
        else:
            cells.append((name, component, width, height))
    utilization = used / (core_w * core_h)
    low, high = args.utilization_range
    check(low <= utilization <= high, f"utilization {100 * utilization:.1f}% within {100 * low:.0f} to {100 * high:.0f}%")

    # Macros on their planned slots, orientations and status
    slots = {(slot["x"], slot["y"]): slot for slot in plan["macros"]}
    check(len(macros) == len(plan["macros"]), f"{len(macros)} macros, {len(plan['macros'])} planned")
    boxes = []
    for name, component in macros.items():
        x = component["x"] / units
        y = component["y"] / units
        slot = slots.get((round(x, 3), round(y, 3)))
        plain = name.replace("\\", "")
        if slot is None:
            check(False, f"macro {plain} at ({x}, {y}) is on no planned slot")
            continue
        check(component["orient"] == DEF_ORIENT[slot["orient"]] and component["status"] == "FIXED",
              f"macro {plain} {component['status']} {component['orient']} on the slot of {slot['source']}")
        width, height = lef[component["master"]]["size"]
        boxes.append((x, y, x + width, y + height, plain))

    # Keep-outs: no cell within the halo of a macro
    halo_x, halo_y = plan["halo"]
    intruders = []
    for name, component, width, height in cells:
        if component["x"] is None:
            intruders.append(name)
            continue
        x = component["x"] / units
        y = component["y"] / units
        for left, bottom, right, top, macro in boxes:
            if x < right + halo_x - 1e-3 and x + width > left - halo_x + 1e-3 and \
               y < top + halo_y - 1e-3 and y + height > bottom - halo_y + 1e-3:
                intruders.append(name)
                break
    check(not intruders, f"no cell unplaced or inside a macro keep-out ({len(intruders)} found"
          + (f", such as {intruders[0]})" if intruders else ")"))

    # Pins on their planned sides and layers
    die_w, die_h = die[2], die[3]
    wrong = []
    for group in plan["pins"]:
        side = group["side"]
        for bit in group["pins"]:
            pin = design["pins"].get(bit)
            if pin is None:
                wrong.append(f"{bit} missing")
                continue
            x = pin["x"] / units
            y = pin["y"] / units
            on_side = {"south": y < 0.5, "north": y > die_h - 0.5, "west": x < 0.5, "east": x > die_w - 0.5}[side]
            along = x if side in ("south", "north") else y
            inside = group["start"] - 0.5 <= along <= group["end"] + 0.5
            if not (on_side and inside):
                wrong.append(f"{bit} at ({x:.2f}, {y:.2f}), planned {side} {group['start']:.1f} to {group['end']:.1f}")
    check(not wrong, f"every pin on its planned side and stretch ({len(wrong)} off"
          + (f", such as {wrong[0]})" if wrong else ")"))

    # Clock pins in the middle of their groups
    def middle_of(clock, data):
        xs = sorted(design["pins"][bit]["x"] / units for bit in design["pins"] if bit.startswith(data + "["))
        return abs(design["pins"][clock]["x"] / units - (xs[0] + xs[-1]) / 2) < 0.1 * (xs[-1] - xs[0])
    for clock, data in (("qdr_rclk0", "qdr_rdata0"), ("qdr_rclk1", "qdr_rdata1"),
                        ("rld_rclk0", "rld_rdata0"), ("rld_rclk1", "rld_rdata1")):
        check(middle_of(clock, data), f"{clock} in the middle of its data pins")
    check(abs(design["pins"]["core_clk"]["x"] / units - die_w / 2) < 0.1 * die_w, "core_clk in the middle of the north edge")

    # Routing layers of the flow and of the pins
    settings = {}
    with open(args.config) as config:
        for line in config:
            match = re.match(r"^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    check(settings.get("MIN_ROUTING_LAYER") == MIN_LAYER and settings.get("MAX_ROUTING_LAYER") == MAX_LAYER,
          f"signal routing on {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, "
          f"{MIN_LAYER} to {MAX_LAYER} required")
    high_pins = [name for name, pin in design["pins"].items()
                 if pin["layer"] and int(pin["layer"][1:]) > int(MAX_LAYER[1:]) and name not in ("VDD", "VSS")]
    check(not high_pins, f"no signal pin above {MAX_LAYER} ({len(high_pins)} found)")

    # Scan: every plain flop swapped, the reset synchronizers left out
    netlist = Netlist(design, lef)
    flops = [name for name, component in design["components"].items() if component["master"].startswith("SDFH")]
    plain = [name for name, component in design["components"].items() if component["master"].startswith("DFFHQN")]
    reset_sync = [name for name, component in design["components"].items() if component["master"].startswith("DFFASR")]
    check(not plain, f"no plain flop left ({len(plain)} found)")
    check(all("reset_sync" in name for name in reset_sync),
          f"{len(reset_sync)} asynchronous flops, all in reset synchronizers")

    # Clock domain of each scan flop
    domain = {}
    for flop in flops:
        source = netlist.source(flop, "CLK", gates=True)
        domain[flop] = source[1] if source and source[0] == "PIN" else None
    unclocked = [flop for flop in flops if domain[flop] is None]
    check(not unclocked, f"every scan flop clocked from a port ({len(unclocked)} not)")

    # Predecessor of each scan input
    successor = {}
    heads = {}
    loose = []
    for flop in flops:
        source = netlist.source(flop, "SI")
        if source is None:
            loose.append(flop)
        elif source[0] == "PIN":
            heads.setdefault(source[1], []).append(flop)
        elif source[1] == "QN" and source[0] in domain:
            if source[0] in successor:
                loose.append(flop)
            successor[source[0]] = flop
        else:
            loose.append(flop)
    check(not loose, f"every scan input driven by a scan port or one other flop ({len(loose)} not)")

    # Walk the chains
    first_stage = {}
    for flop in flops:
        source = netlist.source(flop, "D")
        if source and source[0] in domain and \
           FAMILY.get(domain[source[0]], domain[source[0]]) != FAMILY.get(domain[flop], domain[flop]):
            first_stage[flop] = True
    print(f"check_floorplan: {len(first_stage)} synchronizer first stages")
    seen = set()
    lengths = []
    for chain, clock in enumerate(CHAIN_CLOCKS):
        port = f"scan_in[{chain}]"
        starts = heads.get(port, [])
        if len(starts) != 1:
            check(False, f"chain {chain}: {port} drives {len(starts)} scan inputs")
            continue
        members = []
        flop = starts[0]
        while flop is not None and flop not in seen:
            seen.add(flop)
            members.append(flop)
            flop = successor.get(flop)
        lengths.append(len(members))
        out = netlist.source("PIN", f"scan_out[{chain}]")
        ends_right = out is not None and out[0] == members[-1]
        crossing = [flop for flop in members if domain[flop] != clock]
        broken = [flop for index, flop in enumerate(members) if first_stage.get(flop) and
                  (index + 1 == len(members) or netlist.source(members[index + 1], "D") != (flop, "QN"))]
        check(ends_right and not crossing and not broken,
              f"chain {chain} on {clock}: {len(members)} flops, ends at scan_out[{chain}]: {ends_right}, "
              f"other domains: {len(crossing)}, first stages not followed by their second: {len(broken)}")
    check(len(seen) == len(flops), f"{len(seen)} of {len(flops)} scan flops on a chain")
    core_lengths = lengths[:3]
    if len(core_lengths) == 3:
        check(max(core_lengths) - min(core_lengths) <= 2, f"core chains balanced: {core_lengths}")

    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: placed design meets the floorplan and scan targets")


if __name__ == "__main__":
    main()
