#!/usr/bin/env python3
"""Kit cell models for every threshold, in one file for a gate-level run"""

import argparse
import re
import sys

FLAVORS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("models", nargs="+", help="the kit's RVT models")
    args = parser.parse_args()

    # Split each file into primitives and modules, each kept once
    primitives = {}
    modules = {}
    for path in args.models:
        text = open(path).read()
        for kind, name, body in re.findall(r"^(primitive|module)\s+(\w+)(.*?)^end\1\b", text, re.M | re.S):
            table = primitives if kind == "primitive" else modules
            table.setdefault(name, f"{kind} {name}{body}end{kind}\n")
    if not modules:
        sys.exit("kit_models: no modules found")

    # Copy every RVT cell for the other thresholds
    with open(args.out, "w") as out:
        out.write("`timescale 1ns/10ps\n`celldefine\n")
        for text in primitives.values():
            out.write(text + "\n")
        count = 0
        for name, text in modules.items():
            if not name.endswith("_ASAP7_75t_R"):
                out.write(text + "\n")
                continue
            for flavor in FLAVORS:
                copy = name[:-1] + flavor
                out.write(re.sub(rf"^module\s+{re.escape(name)}\b", f"module {copy}", text, count=1) + "\n")
                count += 1
        out.write("`endcelldefine\n")
    print(f"kit_models: {len(modules)} cells, {count} with thresholds, {len(primitives)} primitives in {args.out}")


if __name__ == "__main__":
    main()
