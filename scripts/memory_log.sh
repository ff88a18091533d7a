#!/bin/bash
# Memory of a run held in a memory control group (v1), every 10 s until the group is empty:
# the time, the group's use (page cache included) and resident anonymous memory in MB (10^6
# bytes), and its three largest processes by resident size in MB.
# Usage: scripts/memory_log.sh GROUP OUTFILE, for the group /sys/fs/cgroup/memory/GROUP
set -u
group=/sys/fs/cgroup/memory/$1
out=$2
[ -d "$group" ] || { echo "memory_log: no control group $group" >&2; exit 1; }
while [ -d "$group" ] && [ -n "$(cat "$group/cgroup.procs")" ]; do
    usage=$(( $(cat "$group/memory.usage_in_bytes") / 1000000 ))
    rss=$(awk '$1 == "total_rss" { print int($2 / 1000000) }' "$group/memory.stat")
    pids=$(paste -sd, "$group/cgroup.procs")
    top=$(ps -o rss=,comm= -p "$pids" 2>/dev/null | sort -rn | head -3 | awk '{ printf "%s:%d ", $2, $1 / 1000 }')
    echo "$(date +%H:%M:%S) usage=$usage rss=$rss $top" >> "$out"
    sleep 10
done
