#!/usr/bin/env python3
# deliberate test bug: a signal net that the ECO did not list as changed gets a longer M2 wire in its final DEF
import re
import sys

path, listed_path = sys.argv[1:3]
listed = set(open(listed_path).read().split())
text = open(path).read()
start = text.find("\nNETS ")
end = text.find("\nEND NETS", start)
if start < 0 or end < 0:
    sys.exit(f"no NETS section in {path}")

# First unlisted signal net whose route opens with a horizontal M2 wire
opening = re.compile(r"^    - (\S+) [^\n]*\+ USE SIGNAL\n      \+ ROUTED M2 \( (\d+) (\d+) \) \( (\d+) \* \) *$", re.M)
for match in opening.finditer(text, start, end):
    if match.group(1) not in listed:
        break
else:
    sys.exit(f"no unlisted signal net opening with an M2 wire in {path}")

name, low, y, high = match.group(1), int(match.group(2)), match.group(3), int(match.group(4))
tip = high + 4 if high > low else high - 4
open(path, "w").write(text[:match.start(4)] + str(tip) + text[match.end(4):])
print(f"extended the M2 wire of {name} at y {y} from x {low}-{high} to {low}-{tip}")
