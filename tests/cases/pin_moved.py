#!/usr/bin/env python3
# deliberate test fault: the first M5 pin of a LEF abstract moves by one track (0.048 um) in x into a copy
import re
import sys
from decimal import Decimal

source, target = sys.argv[1:3]
text = open(source).read()
pattern = r"^  PIN (\S+)\n(?:    .*\n)*?      LAYER M5 ;\n(        RECT +)(\S+) (\S+) (\S+) (\S+) ;$"
match = re.search(pattern, text, re.M)
if match is None:
    sys.exit(f"no pin on M5 in {source}")
name, indent, x0, y0, x1, y1 = match.groups()
track = Decimal("0.048")
moved = f"{indent}{Decimal(x0) + track} {y0} {Decimal(x1) + track} {y1} ;"
open(target, "w").write(text[:match.start(2)] + moved + text[match.end():])
print(f"moved pin {name} on M5 from x {x0} {x1} to {Decimal(x0) + track} {Decimal(x1) + track}")
