#!/usr/bin/env python3
"""Threshold share, utilization and SRAM power"""

import argparse
import glob
import os
import re
import sys
import tomllib

SLVT_LIMIT_PCT = 25.0
SRAM_MIN_MW = 4.0


def fail_to_run(message):
    print(f"cells: FAIL cannot run, {message}")
    sys.exit(2)


def read_lefs(paths):
    sizes = {}
    classes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = float(words[1]) * float(words[3])
            elif master and words and words[0] == "CLASS":
                classes[master] = " ".join(word for word in words[1:] if word != ";")
            elif master and len(words) == 2 and words[0] == "END" and words[1] == master:
                master = None
    return sizes, classes


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        fail_to_run(f"no UNITS line in {path}")
    scale = float(units.group(1))
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        fail_to_run(f"no COMPONENTS section in {path}")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M)
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    return scale, [(name.replace("\\", ""), master) for name, master in components], rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--power", required=True, help="instances.tsv of the sign-off power run")
    parser.add_argument("--config", required=True,
                        help="sign-off configuration whose [power] macro_mw the drop analysis adds to each SRAM")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    for path in [args.layout, *args.lef]:
        if not os.path.exists(path):
            fail_to_run(f"{path} is missing")

    # Read the layout and the cell outlines
    print(f"cells: reading {args.layout}")
    sizes, classes = read_lefs(args.lef)
    site_height = None
    for path in args.lef:
        match = re.search(r"^SITE\s+\S+.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.M | re.S)
        if match:
            site_height = float(match.group(2))
            break
    if site_height is None:
        fail_to_run("no SITE in the LEF files")
    scale, components, rows = read_def(args.layout)
    unknown = sorted({master for name, master in components if master not in sizes})
    if unknown:
        fail_to_run(f"no LEF outline for {', '.join(unknown[:5])}")
    if not rows:
        fail_to_run(f"no ROW in {args.layout}")

    # Take the core as the rows' bounding box
    x_low = min(int(x) for x, y, count_x, count_y, step_x, step_y in rows) / scale
    y_low = min(int(y) for x, y, count_x, count_y, step_x, step_y in rows) / scale
    x_high = max(int(x) + int(count_x) * int(step_x) for x, y, count_x, count_y, step_x, step_y in rows) / scale
    y_high = max(int(y) / scale + site_height for x, y, count_x, count_y, step_x, step_y in rows)
    core_area = (x_high - x_low) * (y_high - y_low)

    # Count cells by kind and threshold
    logic_cells = 0
    logic_area = 0.0
    tap_area = 0.0
    macro_area = 0.0
    flavors = {"R": 0, "L": 0, "SL": 0}
    macros = []
    for name, master in components:
        kind = classes.get(master, "")
        area = sizes[master]
        if kind.startswith("BLOCK"):
            macro_area += area
            macros.append((name, master))
        elif kind in ("CORE WELLTAP", "ENDCAP", "ENDCAP PRE", "ENDCAP POST") or master.startswith("TAPCELL"):
            tap_area += area
        elif kind == "CORE SPACER" or master.startswith(("DECAP", "FILLER")):
            continue
        else:
            logic_cells += 1
            logic_area += area
            flavor = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
            if flavor:
                flavors[flavor.group(1)] += 1
    slvt_pct = 100.0 * flavors["SL"] / logic_cells if logic_cells else 0.0
    utilization_pct = 100.0 * (logic_area + tap_area + macro_area) / core_area
    print(f"cells: {logic_cells} cells, {flavors['SL']} SLVT ({slvt_pct:.1f}%), utilization {utilization_pct:.1f}%")

    misses = []
    if not logic_cells:
        misses.append("no standard cells in the layout")
    if slvt_pct > SLVT_LIMIT_PCT:
        misses.append(f"SLVT share {slvt_pct:.1f}% of cells is over {SLVT_LIMIT_PCT:.0f}%")

    # Read each SRAM's workload power
    lines = []
    power_of = {}
    if not os.path.exists(args.power):
        misses.append(f"cannot measure SRAM power, {args.power} is missing")
    else:
        print(f"cells: reading {args.power}")
        table = open(args.power).read().splitlines()
        if not table or table[0].split("\t")[:2] != ["instance", "cell"] or "total_w" not in table[0].split("\t"):
            misses.append(f"cannot measure SRAM power, {args.power} has no instance, cell and total_w columns")
        else:
            total_column = table[0].split("\t").index("total_w")
            for number, line in enumerate(table[1:], 2):
                fields = line.split("\t")
                try:
                    power_of[fields[0]] = float(fields[total_column]) * 1e3
                except (IndexError, ValueError):
                    misses.append(f"cannot measure SRAM power, {args.power}:{number} cannot be parsed")
                    break
    # Power that the drop analysis adds to each SRAM master, per the sign-off configuration
    added_of = {}
    try:
        with open(args.config, "rb") as handle:
            added_of = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        misses.append(f"cannot read the added SRAM power from {args.config}: {error}")
    if power_of or not misses:
        for name, master in sorted(macros):
            if name not in power_of:
                misses.append(f"SRAM {name} has no power in {args.power}")
                continue
            if master not in added_of:
                misses.append(f"SRAM {name}: {args.config} adds no power for {master} ([power] macro_mw)")
                continue
            added = float(added_of[master])
            carried = power_of[name] + added
            lines.append(f"{name:<50} {master:<22} {power_of[name]:8.3f} {added:8.3f} {carried:8.3f}")
            if carried < SRAM_MIN_MW:
                misses.append(f"SRAM {name} draws {power_of[name]:.3f} mW, with {added:.3f} mW added "
                              f"{carried:.3f} mW, under {SRAM_MIN_MW:.0f} mW")

    with open(args.report, "w") as report:
        report.write("Cell usage report\n")
        report.write(f"Layout: {args.layout}\n")
        report.write(f"Power: {args.power}\n\n")
        report.write(f"Core {x_high - x_low:.3f} x {y_high - y_low:.3f} um, {core_area:.1f} um2\n")
        report.write(f"Cells (no fill, decap or tap): {logic_cells}, {logic_area:.1f} um2\n")
        report.write(f"Taps: {tap_area:.1f} um2, macros: {len(macros)}, {macro_area:.1f} um2\n")
        report.write(f"Utilization (cells, taps and macros over the core): {utilization_pct:.1f}%\n\n")
        report.write("Threshold   cells   share\n")
        for flavor, label in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
            share = 100.0 * flavors[flavor] / logic_cells if logic_cells else 0.0
            report.write(f"{label:<9} {flavors[flavor]:7d} {share:6.1f}%\n")
        report.write("\nSRAM power (mW): workload, added for the drop analysis, carried by the drop analysis\n")
        report.write(f"{'instance':<50} {'master':<22} {'workload':>8} {'added':>8} {'carried':>8}\n")
        for line in lines:
            report.write(line + "\n")
        report.write(f"\nLimits: SLVT at most {SLVT_LIMIT_PCT:.0f}% of cells, every SRAM's workload power plus the power added "
                     f"for the drop analysis at least {SRAM_MIN_MW:.0f} mW.\n\n")
        for text in misses:
            report.write(f"MISS {text}\n")
        report.write(f"Result: {'FAIL, %d misses' % len(misses) if misses else 'PASS'}\n")

    for text in misses:
        print(f"cells: MISS {text}")
    print(f"cells: report in {args.report}")
    if misses:
        print(f"cells: FAIL, {len(misses)} misses")
        sys.exit(1)
    print("cells: PASS")


if __name__ == "__main__":
    main()
