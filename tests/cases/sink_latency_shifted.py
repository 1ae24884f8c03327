#!/usr/bin/env python3
# deliberate test bug: one clock sink's SS latency is 2 ps later in the metal-only ECO's sink latencies
import sys

path = sys.argv[1]
lines = open(path).read().split("\n")
header = lines[0].split()
if not lines[0].startswith("#") or "ss" not in header:
    sys.exit(f"no ss column in the header of {path}")

# Words of a sink's line: sink, clock, then the corners in the header's order
column = header.index("ss") - 1
number = next((number for number, line in enumerate(lines) if line and not line.startswith("#")), None)
if number is None:
    sys.exit(f"no sinks in {path}")
words = lines[number].split()
latency = float(words[column])
words[column] = f"{latency + 2:.2f}"
lines[number] = " ".join(words)
open(path, "w").write("\n".join(lines))
print(f"moved the SS latency of {words[0]} from {latency:.2f} to {latency + 2:.2f} ps")
