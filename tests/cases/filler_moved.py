#!/usr/bin/env python3
# deliberate test bug: one filler cell of release 1.1 is moved by one site in the metal-only ECO's final DEF
import re
import sys

path = sys.argv[1]
text = open(path).read()
match = re.search(r"^    - (\S+) ((?:FILLER|DECAP)\S*) [^;\n]*?\+ PLACED \( (\d+) (\d+) \)", text, re.M)
if match is None:
    sys.exit(f"no placed filler cell in {path}")
name, cell, x, y = match.groups()
moved = match.group(0).replace(f"( {x} {y} )", f"( {int(x) + 54} {y} )")
open(path, "w").write(text[:match.start()] + moved + text[match.end():])
print(f"moved {name} ({cell}) from x {x} to {int(x) + 54}")
