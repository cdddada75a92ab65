#!/usr/bin/env python3
# ============================================================================
# measure_window.py : frame window and SRAM accesses from a probed run's log
# ============================================================================

"""Reads the PROBE lines of access_probe.sv and prints the frame's window
(first to last pixel beat) and each SRAM's accesses in the run and in the
window. A log without beats or accesses, an unknown enable, or a PROBE line
that does not parse is an error."""

import re
import sys
from collections import defaultdict

beats = []
access = defaultdict(list)
idle = defaultdict(list)
unknown = defaultdict(int)
with open(sys.argv[1]) as handle:
    for line in handle:
        if not line.startswith("PROBE "):
            continue
        match = re.fullmatch(r"PROBE (beat|access|idle|unknown) (?:(\S+) )?(\d+)\s*", line)
        if not match:
            sys.exit(f"FAIL unparsed probe line: {line.strip()}")
        kind, where, time = match.group(1), match.group(2), int(match.group(3))
        if kind == "beat":
            beats.append(time)
        else:
            if kind == "access":
                access[where].append(time)
            elif kind == "idle":
                idle[where].append(time)
            else:
                unknown[where] += 1

if not beats or not (access or idle):
    sys.exit("FAIL no pixel beats or no SRAM accesses in the log")

# Bursts of beats apart by more than 100 ns: the probe line that finds
# LANES, then the frame. The frame is the burst with the most beats.
bursts = []
for time in sorted(set(beats)):
    if bursts and time - bursts[-1][-1] <= 100_000:
        bursts[-1].append(time)
    else:
        bursts.append([time])
for burst in bursts:
    print(f"beats: {burst[0] / 1000:.3f} to {burst[-1] / 1000:.3f} ns, {len(burst)} beat edges")
frame = max(bursts, key=len)
first, last = frame[0], frame[-1]
end = max(max(times) for times in list(access.values()) + list(idle.values()))
print(f"frame window: first pixel beat {first / 1000:.3f} ns, last {last / 1000:.3f} ns, "
      f"{(last - first) / 1000:.3f} ns, {len(frame)} beat edges; last SRAM clock edge of the run {end / 1000:.3f} ns")
print(f"{'macro':40s} {'run':>6s} {'window':>6s} {'edges':>6s} {'in window':>9s}")
total_run = total_window = 0
for name in sorted(set(access) | set(idle)):
    times = access[name]
    inside = sum(first <= t <= last for t in times)
    total_run += len(times)
    total_window += inside
    edges = times + idle[name]
    edges_inside = sum(first <= t <= last for t in edges)
    print(f"{name:40s} {len(times):6d} {inside:6d} {len(edges):6d} {edges_inside:9d}")
print(f"{'all ' + str(len(set(access) | set(idle))) + ' macros':40s} {total_run:6d} {total_window:6d}")
for name, count in sorted(unknown.items()):
    print(f"FAIL {name}: {count} edges with ce_in unknown")
if unknown:
    sys.exit(1)
