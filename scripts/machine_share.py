#!/usr/bin/env python3
"""Share of the machine for runs side by side: how many at a time, and cores for each.

Prints "RUNS CORES MEMORY_GB USABLE_CORES" on one line:
  RUNS    runs that may go side by side, at least 1 and at most --runs
  CORES   cores for each of them, at least 1 and at most --max-cores
  MEMORY_GB, USABLE_CORES  what was found (GB = 10^9 bytes)

Memory is the least of the machine's available memory and, for each control group the process
is in (v1 and v2, and each group above it), its limit less its use. Cores are those the process
may run on, less where a control group's CPU quota gives fewer. RUNS is the number of runs of
--run-gb each that the memory holds, and no more than the cores give one each.

--memory-gb and --cores replace what is found (for the self-test, or to hold a run to less).
"""
import argparse
import math
import os
import sys

GB = 1e9
UNLIMITED = 1 << 60


def read(path):
    try:
        with open(path) as f:
            return f.read().strip()
    except OSError:
        return None


def meminfo_available():
    text = read("/proc/meminfo")
    if text is None:
        sys.exit("machine_share: cannot read /proc/meminfo")
    for line in text.splitlines():
        if line.startswith("MemAvailable:"):
            return int(line.split()[1]) * 1024
    sys.exit("machine_share: no MemAvailable line in /proc/meminfo")


def cgroup_paths():
    """(version, controllers, path) for each line of /proc/self/cgroup."""
    text = read("/proc/self/cgroup") or ""
    rows = []
    for line in text.splitlines():
        parts = line.split(":", 2)
        if len(parts) == 3:
            rows.append((parts[0], parts[1].split(","), parts[2]))
    return rows


def ancestors(root, path):
    """The group's folder and each one above it, up to the mount point."""
    path = path.rstrip("/")
    while True:
        yield os.path.join(root, path.lstrip("/"))
        if not path:
            return
        path = path.rsplit("/", 1)[0]


def cgroup_memory_free():
    free = UNLIMITED
    for hier, controllers, path in cgroup_paths():
        if hier == "0":
            for folder in ancestors("/sys/fs/cgroup", path):
                limit, used = read(f"{folder}/memory.max"), read(f"{folder}/memory.current")
                if limit and limit != "max" and used:
                    free = min(free, int(limit) - int(used))
        elif "memory" in controllers:
            for folder in ancestors("/sys/fs/cgroup/memory", path):
                limit = read(f"{folder}/memory.limit_in_bytes")
                used = read(f"{folder}/memory.usage_in_bytes")
                if limit and used and int(limit) < UNLIMITED:
                    free = min(free, int(limit) - int(used))
    return free


def cgroup_cpu_quota():
    cores = UNLIMITED
    for hier, controllers, path in cgroup_paths():
        if hier == "0":
            for folder in ancestors("/sys/fs/cgroup", path):
                text = read(f"{folder}/cpu.max")
                if text and not text.startswith("max"):
                    quota, period = text.split()
                    cores = min(cores, max(1, int(int(quota) / int(period))))
        elif "cpu" in controllers:
            for folder in ancestors("/sys/fs/cgroup/cpu", path):
                quota, period = read(f"{folder}/cpu.cfs_quota_us"), read(f"{folder}/cpu.cfs_period_us")
                if quota and period and int(quota) > 0:
                    cores = min(cores, max(1, int(int(quota) / int(period))))
    return cores


def share(memory_gb, cores, runs, run_gb, max_cores):
    fit = min(runs, math.floor(memory_gb / run_gb), cores)
    fit = max(1, fit)
    each = max(1, min(max_cores, cores // fit))
    return fit, each


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--runs", type=int, required=True, help="runs waiting to go")
    ap.add_argument("--run-gb", type=float, required=True, help="peak memory of one run, GB")
    ap.add_argument("--max-cores", type=int, required=True, help="most cores for one run")
    ap.add_argument("--memory-gb", type=float, help="memory to share, GB, in place of what is found")
    ap.add_argument("--cores", type=int, help="cores to share, in place of those found")
    args = ap.parse_args()
    if args.runs < 1 or args.run_gb <= 0 or args.max_cores < 1:
        sys.exit("machine_share: --runs, --run-gb and --max-cores must be positive")
    if args.memory_gb is not None:
        memory = args.memory_gb
    else:
        memory = min(meminfo_available(), cgroup_memory_free()) / GB
    if args.cores is not None:
        cores = args.cores
    else:
        cores = min(len(os.sched_getaffinity(0)), cgroup_cpu_quota())
    fit, each = share(memory, cores, args.runs, args.run_gb, args.max_cores)
    if memory < args.run_gb:
        print(f"machine_share: note: {memory:.1f} GB is less than one run's {args.run_gb:g} GB",
              file=sys.stderr)
    print(f"{fit} {each} {memory:.1f} {cores}")


if __name__ == "__main__":
    main()
