#!/usr/bin/env python3
"""Change of every clock sink's latency between two layouts: compare_latency.py BASE.txt ECO.txt REPORT

Both files come from scripts/clock_report (SINK_LATENCIES). Fails when a sink is missing from either. A change
above 1 ps at SS or FF is printed as a finding, since an ECO that leaves the clock nets alone should move only
coupling."""
import sys

LIMIT = 1.0


def read(path):
    sinks = {}
    corners = None
    for line in open(path):
        words = line.split()
        if line.startswith("#"):
            corners = words[3:3 + 3]
            continue
        if words:
            sinks[(words[0], words[1])] = dict(zip(corners, map(float, words[2:])))
    if not sinks or corners is None:
        sys.exit(f"no sinks read from {path}")
    return sinks


base = read(sys.argv[1])
eco = read(sys.argv[2])
if set(base) != set(eco):
    missing = sorted(set(base) ^ set(eco))[:5]
    sys.exit(f"the layouts have different clock sinks: {missing}")
lines = []
findings = 0
for corner in ("ss", "ff"):
    changes = sorted(((eco[sink][corner] - base[sink][corner], sink) for sink in base), key=lambda item: abs(item[0]))
    largest, sink = changes[-1]
    above = [item for item in changes if abs(item[0]) > LIMIT]
    findings += len(above)
    lines.append(f"{corner}: {len(changes)} sinks, largest change {largest:+.2f} ps at {sink[0]} ({sink[1]}), "
                 f"{len(above)} above {LIMIT} ps")
    for change, (name, clock) in above[-10:]:
        lines.append(f"  FINDING {corner} {name} {clock} {change:+.2f} ps")
with open(sys.argv[3], "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"clock change: {findings} sink latencies moved by more than {LIMIT} ps")
