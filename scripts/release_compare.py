#!/usr/bin/env python3
"""Slacks and figures of a release against the release that it starts from"""

import argparse
import json
import re
import sys

SLACK_KINDS = ("setup", "hold", "output_setup", "output_hold", "recovery", "removal")


def load(path):
    try:
        report = json.load(open(path))
        return report["checks"]["slack"]["items"], report["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"compare: FAIL, cannot read {path}: {error}")
        sys.exit(2)


def slacks(items):
    values = {}
    for item in items:
        if item["name"].split("/")[0] not in SLACK_KINDS:
            continue
        found = re.match(r"\s*(-?[\d.]+(?:e-?\d+)?) ns", item.get("text", ""))
        if not found:
            print(f"compare: FAIL, cannot read the slack of {item['name']}: '{item.get('text')}'")
            sys.exit(2)
        values[item["name"]] = float(found.group(1)) * 1000.0
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--slack-ps", type=float, default=2.0, help="largest loss of any slack")
    parser.add_argument("--figure-pct", type=float, default=2.0, help="largest change of any other figure")
    parser.add_argument("--moved", default="", help="figures that the change moves by design, comma separated")
    args = parser.parse_args()

    before_items, before_figures = load(args.before)
    after_items, after_figures = load(args.after)
    before, after = slacks(before_items), slacks(after_items)
    moved = {name for name in args.moved.split(",") if name}
    misses = []
    if set(before) != set(after):
        misses.append(f"slack items differ: {sorted(set(before) ^ set(after))}")
    for name in sorted(set(before) & set(after)):
        change = after[name] - before[name]
        line = f"{name}: {before[name]:.1f} to {after[name]:.1f} ps ({change:+.2f})"
        print(f"compare: {line}")
        if change < -args.slack_ps:
            misses.append(f"{line}, more than {args.slack_ps:g} ps worse")
    for name in sorted(set(before_figures) | set(after_figures)):
        old, new = before_figures.get(name), after_figures.get(name)
        if not isinstance(old, (int, float)) or not isinstance(new, (int, float)):
            continue
        if name.endswith("_s") and not name.endswith("_per_s"):
            print(f"compare: figure {name}: {old:g} to {new:g}, a run time, not compared")
            continue
        change = 0.0 if old == new else (new - old) / abs(old) * 100.0 if old else float("inf")
        note = " (moved by design)" if name in moved else ""
        print(f"compare: figure {name}: {old:g} to {new:g} ({change:+.2f}%){note}")
        if abs(change) > args.figure_pct and name not in moved:
            misses.append(f"figure {name}: {old:g} to {new:g} ({change:+.2f}%), over {args.figure_pct:g}%")
    for text in misses:
        print(f"compare: MISS {text}")
    if misses:
        print(f"compare: FAIL, {len(misses)} misses")
        sys.exit(1)
    print(f"compare: PASS, {len(before)} slacks within {args.slack_ps:g} ps, other figures within {args.figure_pct:g}%")


if __name__ == "__main__":
    main()
