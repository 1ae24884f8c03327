#!/usr/bin/env python3
# deliberate test bug: one cell of release 1.0 is moved by one site in the ECO's final DEF
import re
import sys

path = sys.argv[1]
text = open(path).read()
match = re.search(r"^    - (u_apb_bridge\.\S+) (\S+) \+ PLACED \( (\d+) (\d+) \)", text, re.M)
if match is None:
    sys.exit(f"no placed cell of the APB bridge in {path}")
name, cell, x, y = match.groups()
moved = match.group(0).replace(f"( {x} {y} )", f"( {int(x) + 54} {y} )")
open(path, "w").write(text[:match.start()] + moved + text[match.end():])
print(f"moved {name} ({cell}) from x {x} to {int(x) + 54}")
