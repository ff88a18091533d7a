#!/usr/bin/env python3
"""Cases of the machine share that make signoff gives its lanes (scripts/machine_share.py)."""
import subprocess
import sys

SCRIPT = "scripts/machine_share.py"

# (memory GB, cores, runs waiting) -> (runs side by side, cores each), at 17 GB and 8 cores a run
CASES = [
    ((23, 8, 3), (1, 8)),      # 23 GB: one lane at a time, with every core
    ((49.5, 15, 3), (2, 7)),   # two lanes fit, 7 cores each
    ((60, 15, 3), (3, 5)),     # three lanes fit, 5 cores each
    ((200, 64, 3), (3, 8)),    # no more than the round's lanes, no more than 8 cores each
    ((100, 2, 3), (2, 1)),     # no more lanes than cores
    ((10, 8, 3), (1, 8)),      # less than one lane's memory: still one lane, with a note
    ((49.5, 15, 1), (1, 8)),   # one lane waiting
]


def run(*args):
    return subprocess.run([sys.executable, SCRIPT, "--run-gb", "17", "--max-cores", "8", *args],
                          capture_output=True, text=True)


def main():
    misses = 0
    for (memory, cores, runs), want in CASES:
        out = run("--runs", str(runs), "--memory-gb", str(memory), "--cores", str(cores))
        fields = out.stdout.split()
        got = tuple(int(f) for f in fields[:2]) if out.returncode == 0 and len(fields) == 4 else None
        ok = got == want and ((memory < 17) == ("note:" in out.stderr))
        print(f"share: {memory} GB, {cores} cores, {runs} lanes -> {got}, expected {want}: {'ok' if ok else 'MISS'}")
        misses += not ok
    # What this machine has, read from the kernel: four fields, each positive
    out = run("--runs", "3")
    fields = out.stdout.split()
    ok = out.returncode == 0 and len(fields) == 4 and all(float(f) > 0 for f in fields)
    print(f"share: this machine -> {out.stdout.strip() or out.stderr.strip()}: {'ok' if ok else 'MISS'}")
    misses += not ok
    bad = run("--runs", "0")
    ok = bad.returncode != 0
    print(f"share: --runs 0 refused: {'ok' if ok else 'MISS'}")
    misses += not ok
    print(f"share: {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
