#!/usr/bin/env python3
# ============================================================================
# peak_memory.py
# Runs a command and records its peak memory
# ============================================================================

# Usage: peak_memory.py REPORT COMMAND [ARGUMENT ...]
#
# Every 2 s the resident memory of the command and all its descendants is
# summed, and the machine's memory in use (total less available) is read.
# The report gets the peak of each with its time and the largest processes
# at the peak. Pages shared between processes count once per process, so
# the sum is an upper bound. The exit status is the command's.

import os
import subprocess
import sys
import time

INTERVAL = 2.0


def meminfo():
    values = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            name, rest = line.split(":", 1)
            values[name] = int(rest.split()[0]) * 1024
    return values["MemTotal"], values["MemTotal"] - values["MemAvailable"]


def processes():
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                stat = handle.read()
            parent = int(stat[stat.rindex(")") + 2:].split()[1])
            name = stat[stat.index("(") + 1:stat.rindex(")")]
            rss = 0
            with open(f"/proc/{entry}/status") as handle:
                for line in handle:
                    if line.startswith("VmRSS:"):
                        rss = int(line.split()[1]) * 1024
                        break
        except (OSError, ValueError):
            continue
        table[int(entry)] = (parent, name, rss)
    return table


def tree_usage(root):
    table = processes()
    children = {}
    for pid, (parent, _, _) in table.items():
        children.setdefault(parent, []).append(pid)
    members = []
    stack = [root]
    while stack:
        pid = stack.pop()
        if pid in table:
            members.append(pid)
        stack.extend(children.get(pid, []))
    usage = [(table[pid][2], table[pid][1], pid) for pid in members]
    return sum(rss for rss, _, _ in usage), sorted(usage, reverse=True)[:8]


def gib(value):
    return f"{value / 2**30:.1f} GiB"


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: peak_memory.py REPORT COMMAND [ARGUMENT ...]")
    report = sys.argv[1]
    start = time.time()
    total, used_before = meminfo()
    child = subprocess.Popen(sys.argv[2:])
    peak_tree = (0, 0.0, [])
    peak_used = (0, 0.0)
    samples = 0
    while child.poll() is None:
        tree, largest = tree_usage(child.pid)
        _, used = meminfo()
        now = time.time() - start
        samples += 1
        if tree > peak_tree[0]:
            peak_tree = (tree, now, largest)
        if used > peak_used[0]:
            peak_used = (used, now)
        time.sleep(INTERVAL)
    status = child.returncode

    lines = [
        f"command          {' '.join(sys.argv[2:])}",
        f"exit status      {status}",
        f"wall time        {time.time() - start:.0f} s, {samples} samples every {INTERVAL:.0f} s",
        f"machine memory   {gib(total)}, {gib(used_before)} in use at the start",
        f"peak of the run  {gib(peak_tree[0])} resident, summed over its processes, at {peak_tree[1]:.0f} s",
        f"peak in use      {gib(peak_used[0])} on the machine, at {peak_used[1]:.0f} s",
        "largest processes at the run's peak:",
    ]
    for rss, name, pid in peak_tree[2]:
        lines.append(f"  {gib(rss):>10}  {name} ({pid})")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(status)


if __name__ == "__main__":
    main()
