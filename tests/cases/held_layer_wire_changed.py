#!/usr/bin/env python3
# deliberate test bug: one M5 wire of a signal net is extended by 4 nm in the metal-only ECO's final DEF
import re
import sys

path = sys.argv[1]
text = open(path).read()
start = text.find("\nNETS ")
end = text.find("\nEND NETS", start)
if start < 0 or end < 0:
    sys.exit(f"no NETS section in {path}")

# First vertical M5 segment of 1 um or more on a signal net
segment = re.compile(r"^      NEW M5 \( (\d+) (\d+) \) \( \* (\d+) \) *$", re.M)
for match in segment.finditer(text, start, end):
    x, low, high = map(int, match.groups())
    header = text[text.rfind("\n    - ", start, match.start()) + 1:]
    header = header[:header.find("\n")]
    if abs(high - low) >= 1000 and "+ USE SIGNAL" in header:
        break
else:
    sys.exit(f"no vertical M5 segment of a signal net in {path}")

tip = high + 4 if high > low else high - 4
changed = f"      NEW M5 ( {x} {low} ) ( * {tip} )"
open(path, "w").write(text[:match.start()] + changed + text[match.end():])
print(f"extended the M5 wire of {header.split()[1]} at x {x} from y {low}-{high} to {low}-{tip}")
