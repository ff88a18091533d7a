#!/usr/bin/env python3
"""Verdict of an own check whose misses may stand on the pending list."""

import argparse
import sys


def pending_rows(path):
    rows = {}
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split(None, 1)
                if words and not words[0].startswith("#"):
                    rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    except OSError as error:
        sys.exit(f"pending: FAIL cannot read {path}: {error}")
    return rows


def report_misses(path, status):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"pending: FAIL cannot read {path}: {error}")
        return None
    results = [line for line in lines if line.startswith("Result: ")]
    misses = [line[len("MISS "):] for line in lines if line.startswith("MISS ")]
    if not results:
        print(f"pending: FAIL {path} has no result line")
        return None
    passed = results[-1] == "Result: PASS"
    if (status, passed, bool(misses)) not in ((0, True, False), (1, False, True)):
        print(f"pending: FAIL {path} ends '{results[-1]}' with exit status {status} and {len(misses)} misses")
        return None
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pending", required=True, help="pending list, one row a key and its reason")
    parser.add_argument("--key", required=True, help="the row that may hold the misses")
    parser.add_argument("--match", required=True, help="text that every miss under the row contains")
    parser.add_argument("--report", action="append", required=True, help="REPORT:STATUS of one run")
    args = parser.parse_args()

    # Read every run's misses
    misses = []
    for item in args.report:
        path, _, status = item.rpartition(":")
        if not path or not status.lstrip("-").isdigit():
            sys.exit(f"pending: FAIL cannot read the run '{item}'")
        found = report_misses(path, int(status))
        if found is None:
            sys.exit(1)
        misses += found
    rows = pending_rows(args.pending)
    row = rows.get(args.key)

    # Pass with no misses and no row, fail on a stale row or a miss that the row does not hold
    if not misses:
        if row is not None:
            print(f"pending: FAIL {args.key} stands on the list, but nothing fails under it")
            sys.exit(1)
        print("pending: PASS, no misses")
        return
    held = [miss for miss in misses if row is not None and args.match in miss]
    for miss in misses:
        print(f"pending: {'open' if miss in held else 'MISS'} {miss}")
    if len(held) < len(misses):
        print(f"pending: FAIL, {len(misses) - len(held)} of {len(misses)} misses not on the list under {args.key}")
        sys.exit(1)
    print(f"pending: OPEN, {len(misses)} misses on the list under {args.key}: {row}")


if __name__ == "__main__":
    main()
