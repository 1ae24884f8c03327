#!/usr/bin/env python3
"""Change of every clock sink's latency between two layouts: compare_latency.py BASE.txt ECO.txt REPORT [--max-ps B]

Both files come from scripts/clock_report (SINK_LATENCIES). Fails when a sink is missing from either. A change
above 1 ps at SS or FF is printed as a finding, since an ECO that leaves the clock nets alone should move only
coupling. With --max-ps, a change above B ps at any corner of the files fails the comparison."""
import argparse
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


parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("eco")
parser.add_argument("report")
parser.add_argument("--max-ps", type=float)
args = parser.parse_args()

base = read(args.base)
eco = read(args.eco)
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

# Every corner against the bound
failures = []
if args.max_ps is not None:
    corners = list(next(iter(base.values())))
    short = [sink[0] for sink in base if list(base[sink]) != corners or list(eco[sink]) != corners]
    if short:
        sys.exit(f"compare_latency: {len(short)} sinks lack a corner of {' '.join(corners)}: {' '.join(short[:5])}")
    for corner in corners:
        failures += [(eco[sink][corner] - base[sink][corner], corner, sink) for sink in base
                     if abs(eco[sink][corner] - base[sink][corner]) > args.max_ps]
    failures.sort(key=lambda item: -abs(item[0]))
    lines.append(f"corners {' '.join(corners)}: {len(failures)} sink latencies moved by more than {args.max_ps} ps")
    for change, corner, (name, clock) in failures[:10]:
        lines.append(f"  FAIL {corner} {name} {clock} {change:+.2f} ps")

with open(args.report, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"clock change: {findings} sink latencies moved by more than {LIMIT} ps")
if failures:
    worst = ", ".join(f"{name} {corner} {change:+.2f} ps" for change, corner, (name, clock) in failures[:3])
    sys.exit(f"compare_latency: {len(failures)} sink latencies beyond the bound of {args.max_ps} ps; worst {worst}")
