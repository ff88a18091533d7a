#!/usr/bin/env python3
"""Doctored copy of a DEF for the own checks' bad-input cases"""

import argparse
import re
import sys


def plain(name):
    return name.replace("\\", "")


ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ATTRIBUTES = {"USE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "NONDEFAULTRULE",
              "SHIELDNET", "VPIN", "SUBNET", "XTALK", "FIXEDBUMP", "FREQUENCY"}


def unroute(statement):
    words = statement.split()
    kept = []
    routing = False
    for index, word in enumerate(words):
        following = words[index + 1] if index + 1 < len(words) else ""
        if word == "+" and following in ROUTING:
            routing = True
        elif word == "+" and following in ATTRIBUTES:
            routing = False
        if not routing:
            kept.append(word)
    if len(kept) == len(words):
        return statement
    return "\n    " + " ".join(kept) + " "


def read_case(path):
    moves = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "move" and len(words) == 4:
            moves[plain(words[1])] = (float(words[2]), float(words[3]))
        else:
            sys.exit(f"def_edit: {path}:{number}: cannot parse '{line}'")
    return moves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    moves = read_case(args.case)
    text = open(args.layout).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        sys.exit(f"def_edit: no UNITS line in {args.layout}")
    scale = int(units.group(1))

    # Move the named instances
    placed = re.compile(r"^(\s*-\s+)(\S+)(\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)\s+(-?\d+)(\s*\).*)$", re.M)
    moved = set()

    def move(match):
        name = plain(match.group(2))
        if name not in moves:
            return match.group(0)
        x, y = moves[name]
        moved.add(name)
        print(f"def_edit: {name} moved from ({int(match.group(4)) / scale}, {int(match.group(5)) / scale}) to ({x}, {y}) um")
        return f"{match.group(1)}{match.group(2)}{match.group(3)}{round(x * scale)} {round(y * scale)}{match.group(6)}"

    text = placed.sub(move, text)
    missing = set(moves) - moved
    if missing:
        sys.exit(f"def_edit: not in the layout: {', '.join(sorted(missing))}")

    # Drop signal routing, since moved pins no longer meet their wires
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start >= 0 and end >= 0:
        statements = text[start:end].split(";")
        text = text[:start] + ";".join(unroute(statement) for statement in statements) + text[end:]

    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
