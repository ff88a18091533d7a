#!/usr/bin/env python3
"""Two parts side by side, from one run's sign-off reports and own checks."""

import argparse
import json
import re
import sys
import tomllib

SRAMS = 19
CORNERS = ("SS", "TT", "FF")
CLOCKS = ("core_clk", "cfg_clk", "qdr_rclk0", "qdr_rclk1", "rld_rclk0", "rld_rclk1")


def load_figures(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"figures: cannot read {path}: {error}")
    values = report.get("figures")
    if not isinstance(values, dict) or not values:
        sys.exit(f"figures: {path} has no figures")
    return report.get("verdict", "unknown"), values


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        sys.exit(f"figures: cannot read {path}: {error}")


def clock_figures(path):
    """Register insertion (latest arrival) and domain skew, macro clock pins included, of each clock at SS."""
    latest = {}
    skew = {}
    section = ""
    for line in read_lines(path):
        if line.startswith(("Registers", "Macro clock pins", "Domains")):
            section = line.split()[0].rstrip(",")
            continue
        words = line.split()
        if len(words) >= 7 and words[0] in CLOCKS and words[1] == "ss":
            if section == "Registers":
                latest[words[0]] = float(words[4])
            elif section == "Domains":
                skew[words[0]] = float(words[5])
    missing = [clock for clock in CLOCKS if clock not in latest or clock not in skew]
    if missing:
        sys.exit(f"figures: {path} lacks a register or domain line at ss for {', '.join(missing)}")
    return {clock: (latest[clock], skew[clock]) for clock in CLOCKS}


def gray_figures(path):
    """Worst pointer spread, worst bit from its launch pin and worst buffer data, by corner."""
    spread = {}
    bit = {}
    data = {}
    pointer = re.compile(r"^\d+\s+(write|read) pointer\s+(ss|ff)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s")
    buffer = re.compile(r"^\d+\s+(ss|ff)\s+144\s+([\d.]+)\s+([\d.]+)\s")
    for line in read_lines(path):
        match = pointer.match(line)
        if match:
            corner = match.group(2)
            spread[corner] = max(spread.get(corner, 0.0), float(match.group(6)))
            bit[corner] = max(bit.get(corner, 0.0), float(match.group(8)))
            continue
        match = buffer.match(line)
        if match:
            corner = match.group(1)
            data[corner] = max(data.get(corner, 0.0), float(match.group(2)))
    for name, values in (("pointer", spread), ("buffer data", data)):
        if set(values) != {"ss", "ff"}:
            sys.exit(f"figures: {path} lacks {name} lines at ss and ff")
    return spread, bit, data


def route_overflow(path):
    """Total overflow in the final congestion report of global route, before timing repair."""
    total = None
    for line in read_lines(path):
        words = line.split()
        if len(words) >= 8 and words[0] == "Total" and words[-2] == "/" and words[-4] == "/":
            total = int(words[-1])
    if total is None:
        sys.exit(f"figures: {path} has no congestion report")
    return total


def spare_reach(path):
    """Largest reach and its limit for each unit of the pool check's reach table."""
    reach = {}
    rules = 0
    for line in read_lines(path):
        if line.startswith("====="):
            rules += 1
            continue
        if rules == 2:
            columns = re.split(r"\s{2,}", line.strip())
            if len(columns) < 4:
                sys.exit(f"figures: unreadable reach line in {path}: {line}")
            reach[columns[0]] = (float(columns[3]), float(columns[2]))
    if not reach:
        sys.exit(f"figures: {path} has no reach table")
    return reach


def drop_by_rail(report):
    """Static drop of each rail from the sign-off report's drop check."""
    rails = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        value = re.match(r"\s*([\d.]+) %", item.get("text", ""))
        if match and value:
            rails[match.group(1)] = float(value.group(1))
    if set(rails) != {"VDD", "VSS"}:
        sys.exit("figures: the sign-off report lacks the drop of VDD and VSS")
    return rails


def part(args, prefix):
    verdict, figures = load_figures(getattr(args, f"{prefix}_report"))
    clocks = clock_figures(getattr(args, f"{prefix}_clocks"))
    gray = gray_figures(getattr(args, f"{prefix}_gray"))
    return verdict, figures, clocks, gray


def detail_rows(args, prefix, figures):
    """Wiring, drop by rail, clock network power and the spare pool's reach."""
    with open(getattr(args, f"{prefix}_report")) as handle:
        rails = drop_by_rail(json.load(handle))
    get = figures.get
    table = [
        ("Wire length (um)", f"{get('wire_length_um'):,.0f}"),
        ("Vias", f"{get('vias'):,}"),
        ("Global route overflow (tracks)", f"{route_overflow(getattr(args, f'{prefix}_route'))}"),
        ("Static drop, VDD / VSS (%)", f"{rails['VDD']:.2f} / {rails['VSS']:.2f}"),
        ("Power, clock network (mW)", f"{get('clock_power_mw'):.2f}"),
        ("Power, other standard cells (mW)", f"{get('sequential_power_mw') + get('combinational_power_mw'):.2f}"),
    ]
    for unit, (largest, limit) in spare_reach(getattr(args, f"{prefix}_spare")).items():
        table.append((f"Spare reach, {unit} (um)", f"{largest:.2f} of {limit:g}"))
    return table


def rows(figures, clocks, gray, macro_mw):
    get = figures.get
    spread, bit, data = gray
    standard = get("clock_power_mw", 0) + get("sequential_power_mw", 0) + get("combinational_power_mw", 0)
    added = SRAMS * macro_mw
    table = [
        ("Cells at synthesis", f"{get('synth_cells'):,}"),
        ("Registers at synthesis", f"{get('registers'):,}"),
        ("Placed cells", f"{get('placed_cells'):,}"),
        ("Cell area (um2)", f"{get('cell_area_um2'):,.0f}"),
        ("Core area (um2)", f"{get('core_area_um2'):,.0f}"),
        ("Die area (um2)", f"{get('die_area_um2'):,.0f}"),
        ("Utilization (%)", f"{get('utilisation_pct'):.1f}"),
    ]
    for mode in ("func", "shift"):
        for kind in ("setup", "hold"):
            for corner in CORNERS:
                value = get(f"{kind}_slack_{mode}_{corner}_ns")
                table.append((f"{kind.capitalize()} slack, {mode}, {corner} (ps)", f"{1000 * value:+.1f}"))
    for clock in CLOCKS:
        latest, skew = clocks[clock]
        table.append((f"{clock} insertion / domain skew at SS (ps)", f"{latest:.1f} / {skew:.1f}"))
    for corner in ("ss", "ff"):
        table.append((f"Gray worst spread / worst bit, {corner.upper()} (ps)", f"{spread[corner]:.1f} / {bit[corner]:.1f}"))
        table.append((f"Buffer data worst, {corner.upper()} (ps)", f"{data[corner]:.1f}"))
    table += [
        ("Static IR drop (%)", f"{get('ir_drop_pct'):.2f}"),
        ("Power, standard cells (mW)", f"{standard:.2f}"),
        ("Power, SRAMs at the workload (mW)", f"{get('macro_power_mw') - added:.2f}"),
        (f"Power added to the SRAMs for the drop analysis (mW, {SRAMS} x {macro_mw})", f"{added:.2f}"),
        ("Power, total as sign-off reports it (mW)", f"{get('power_mw'):.2f}"),
    ]
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for prefix in ("before", "after"):
        parser.add_argument(f"--{prefix}-report", required=True)
        parser.add_argument(f"--{prefix}-clocks", required=True)
        parser.add_argument(f"--{prefix}-gray", required=True)
        parser.add_argument(f"--{prefix}-route", help="global route log, for the detail rows")
        parser.add_argument(f"--{prefix}-spare", help="spare pool check report, for the detail rows")
    parser.add_argument("--names", default="1.1,1.2")
    parser.add_argument("--config", required=True, help="sign-off configuration that adds power to each SRAM")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = args.names.split(",")
    with open(args.config, "rb") as handle:
        added = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    if "fakeregfile_128x64" not in added:
        sys.exit(f"figures: {args.config} adds no power to fakeregfile_128x64")
    args.macro_mw = float(added["fakeregfile_128x64"])
    before = part(args, "before")
    after = part(args, "after")
    before_rows = rows(*before[1:], args.macro_mw)
    after_rows = rows(*after[1:], args.macro_mw)
    detail = [getattr(args, f"{prefix}_{kind}") for prefix in ("before", "after") for kind in ("route", "spare")]
    if any(detail):
        if not all(detail):
            sys.exit("figures: the detail rows need the route log and the spare report of both parts")
        before_rows += detail_rows(args, "before", before[1])
        after_rows += detail_rows(args, "after", after[1])
        if [label for label, _ in before_rows] != [label for label, _ in after_rows]:
            sys.exit("figures: the two spare reports name different units")

    title = f"Release {names[0]} and release {names[1]} side by side"
    lines = [
        title,
        "=" * len(title),
        "",
        f"Generated by ``scripts/part_figures.py`` from run {args.run}: each part's sign-off report,",
        "its own clock check and its own Gray bus check. Do not edit by hand.",
        *(["The last rows come from each part's global route log and its spare pool check. The",
           "overflow counts the tracks over capacity in global route's final congestion report,",
           "before the timing repair and incremental route that follow it; release 1.4's is that",
           "of release 1.0's routing, which releases 1.1 to 1.4 keep. A spare reach is the",
           "largest distance of a unit's cells to a complete group, against the unit's distance."]
          if any(detail) else []),
        "",
        f"Verdicts: {names[0]} {before[0]}, {names[1]} {after[0]}. Every figure is from run {args.run}.",
        "Insertion is the latest register clock arrival, and skew the spread of arrivals in one",
        "domain. The Gray figures count each bit from its launch clock pin, and the buffer data",
        "from the lane clock's launch pin to the core read flop.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Figure",
        f"     - {names[0]} (run {args.run})",
        f"     - {names[1]} (run {args.run})",
    ]
    for (label, first), (_, second) in zip(before_rows, after_rows):
        lines += [f"   * - {label}", f"     - {first}", f"     - {second}"]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"figures: wrote {len(before_rows)} rows to {args.out}")


if __name__ == "__main__":
    main()
