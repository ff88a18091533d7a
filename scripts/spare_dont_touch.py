#!/usr/bin/env python3
"""Spare cells and tie nets kept dont_touch in written constraints"""

import argparse
import json
import re
import sys


def kept(text, kind):
    names = set()
    for found in re.findall(r"set_dont_touch\s+\[get_%s\s+\{([^}]*)\}\]" % kind, text):
        names.update(found.split())
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--sdc", required=True, action="append")
    parser.add_argument("--used", help="change table whose spare cells the constraints must list as in use")
    args = parser.parse_args()

    try:
        plan = json.load(open(args.plan))
        members = [item["kind"] for item in plan["kinds"] + plan["ties"]]
        tie_nets = [item["kind"].replace("tie_", "", 1) for item in plan["ties"] if item["drives"]]
        groups = [group["name"] for group in plan["groups"]]
    except (OSError, ValueError, KeyError) as error:
        print(f"dont_touch: FAIL, cannot read the plan {args.plan}: {error}")
        sys.exit(2)
    cells = {f"{group}_{member}" for group in groups for member in members}
    used = set()
    if args.used:
        try:
            used = {line.split()[0] for line in open(args.used) if line.split("#")[0].strip().startswith("spare_")}
        except OSError as error:
            print(f"dont_touch: FAIL, cannot read the change {args.used}: {error}")
            sys.exit(2)
    nets = {f"{group}_{net}" for group in groups for net in tie_nets}

    misses = 0
    for path in args.sdc:
        try:
            text = open(path).read()
        except OSError as error:
            print(f"dont_touch: FAIL, cannot read {path}: {error}")
            sys.exit(2)
        kept_cells = kept(text, "cells")
        kept_nets = kept(text, "nets")
        print(f"dont_touch: {path}: {len(kept_cells & cells)} of {len(cells)} spare cells "
              f"and {len(kept_nets & nets)} of {len(nets)} tie nets kept")
        for name in sorted(cells - kept_cells)[:5] + sorted(nets - kept_nets)[:5]:
            print(f"dont_touch: MISS {name} is not kept in {path}")
        missing = len(cells - kept_cells) + len(nets - kept_nets)
        if missing:
            print(f"dont_touch: MISS {missing} spare cells or tie nets are not kept in {path}")
        misses += missing

        # Compare the spares listed as in use with the change's
        listed = re.findall(r"^# Spare cells in use by the function: (.*)$", text, re.M)
        if len(listed) != 1:
            print(f"dont_touch: MISS {path} lists the spare cells in use {len(listed)} times, where once was expected")
            misses += 1
            continue
        in_use = set() if listed[0].strip() == "none" else set(listed[0].split())
        for name in sorted(used - in_use):
            print(f"dont_touch: MISS {name} is in use by the change but not listed in {path}")
        for name in sorted(in_use - used):
            print(f"dont_touch: MISS {name} is listed as in use in {path} but the change does not name it")
        print(f"dont_touch: {path}: {len(in_use)} spare cells listed as in use, {len(used)} named by the change")
        misses += len(used ^ in_use)
    if misses:
        print("dont_touch: FAIL")
        sys.exit(1)
    print("dont_touch: PASS")


if __name__ == "__main__":
    main()
