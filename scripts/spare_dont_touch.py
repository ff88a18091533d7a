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
    if misses:
        print("dont_touch: FAIL")
        sys.exit(1)
    print("dont_touch: PASS")


if __name__ == "__main__":
    main()
