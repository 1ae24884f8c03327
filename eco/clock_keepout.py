#!/usr/bin/env python3
"""Row intervals near the clock wires of a routed DEF, as placement blockages for new cells:
clock_keepout.py ROUTED.def OUT.tcl

A new cell's pins beside a clock wire on M1 to M3 make the router move that wire, so new cells keep clear of
them by the margin below."""
import re
import sys
from collections import defaultdict

LAYERS = {"M1", "M2", "M3"}
MARGIN = 400            # nm beside a wire, along the row
ROW = 270               # nm
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")

def_path, out_path = sys.argv[1:3]
statements = []
with open(def_path) as file:
    inside = False
    text = []
    for line in file:
        if line.startswith("NETS "):
            inside = True
            continue
        if not inside:
            continue
        if line.startswith("END NETS"):
            break
        stripped = line.strip()
        text.append(stripped)
        if stripped.endswith(";"):
            statement = " ".join(text)
            text = []
            if "+ USE CLOCK" in statement and "+ ROUTED" in statement:
                statements.append(statement[statement.find("+ ROUTED") + len("+ ROUTED"):])
if not statements:
    sys.exit(f"no routed clock net in {def_path}")

core_y0 = None
with open(def_path) as file:
    for line in file:
        if line.startswith("ROW "):
            y = int(line.split()[4])
            core_y0 = y if core_y0 is None else min(core_y0, y)
        if line.startswith("COMPONENTS"):
            break
if core_y0 is None:
    sys.exit(f"no ROW in {def_path}")

intervals = defaultdict(list)
for statement in statements:
    for part in statement.split(" NEW "):
        words = part.split()
        if not words or words[0] not in LAYERS:
            continue
        x = y = None
        for match in POINT.finditer(part):
            new_x = x if match.group(1) == "*" else int(match.group(1))
            new_y = y if match.group(2) == "*" else int(match.group(2))
            first = (new_x, new_y) if x is None else (x, y)
            x0, x1 = sorted((first[0], new_x))
            y0, y1 = sorted((first[1], new_y))
            for row in range((y0 - core_y0) // ROW, (y1 - core_y0) // ROW + 1):
                intervals[row].append((x0 - MARGIN, x1 + MARGIN))
            x, y = new_x, new_y

count = 0
with open(out_path, "w") as out:
    out.write("# Written by eco/clock_keepout.py from the clock wires of the base\nset clock_keepout {\n")
    for row in sorted(intervals):
        merged = []
        for x0, x1 in sorted(intervals[row]):
            if merged and x0 <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], x1)
            else:
                merged.append([x0, x1])
        y0 = core_y0 + row * ROW
        for x0, x1 in merged:
            out.write(f"    {{{x0} {y0} {x1} {y0 + ROW}}}\n")
            count += 1
    out.write("}\n")
print(f"clock keep-out: {count} row intervals from {len(statements)} clock nets")
