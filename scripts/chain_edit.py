#!/usr/bin/env python3
"""Doctored copy of a chain order file for the scan check's bad-input case"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.chains).read().splitlines()
    rows_of = {}
    for row, line in enumerate(lines):
        if line.split():
            rows_of.setdefault(int(line.split()[0]), []).append(row)

    # Swap two places of one chain
    for number, line in enumerate(open(args.case), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] != "swap" or len(words) != 4:
            sys.exit(f"chain_edit: {args.case}:{number}: cannot parse '{line.strip()}'")
        chain, first, second = (int(word) for word in words[1:])
        rows = rows_of.get(chain, [])
        if max(first, second) >= len(rows):
            sys.exit(f"chain_edit: chain {chain} has {len(rows)} flops, no place {max(first, second)}")
        a, b = rows[first], rows[second]
        lines[a], lines[b] = lines[b], lines[a]
        print(f"chain_edit: chain {chain}, places {first} and {second} swapped")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
