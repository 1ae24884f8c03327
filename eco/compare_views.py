#!/usr/bin/env python3
"""Arcs of two releases' timing models that differ: compare_views.py OLD.lib NEW.lib REPORT

Every pin's timing groups are paired by related pin and timing type, and each table by name. The report gives,
for each kind of arc, the largest change of any table value and where it lies, and the count of arcs that moved
by more than 0.5 ps. A pin or arc that one model lacks is listed, and fails the comparison."""
import re
import sys
from collections import defaultdict

LIMIT = 0.5


def arcs(path):
    text = open(path).read()
    found = {}
    for pin_match in re.finditer(r'\n\s*pin\("?([^")]+)"?\)\s*\{', text):
        pin = pin_match.group(1)
        end = text.find('\n    pin(', pin_match.end())
        body = text[pin_match.end():end if end > 0 else len(text)]
        found.setdefault((pin, "capacitance", ""), {})["capacitance"] = [
            float(value) for value in re.findall(r"\n\s*capacitance : ([\d.]+);", body)[:1]]
        for group in re.split(r"\n\s*timing\(\)\s*\{", body)[1:]:
            related = re.search(r'related_pin : "([^"]+)"', group)
            kind = re.search(r"timing_type : (\w+)", group)
            sense = re.search(r"timing_sense : (\w+)", group)
            key = (pin, kind.group(1) if kind else "combinational",
                   (related.group(1) if related else "") + (f" {sense.group(1)}" if sense else ""))
            tables = found.setdefault(key, {})
            for name, values in re.findall(r"(\w+)\([^)]*\)\s*\{\s*values\(([^;]*)\);", group):
                tables[name] = [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", values)]
    if not found:
        sys.exit(f"no pins read from {path}")
    return found


old_path, new_path, report_path = sys.argv[1:4]
old = arcs(old_path)
new = arcs(new_path)
missing = sorted(set(old) ^ set(new))
largest = defaultdict(lambda: (0.0, None))
moved = defaultdict(int)
for key in sorted(set(old) & set(new)):
    change = 0.0
    for table in set(old[key]) | set(new[key]):
        a, b = old[key].get(table), new[key].get(table)
        if a is None or b is None or len(a) != len(b):
            missing.append(key + (table,))
            continue
        change = max([change] + [abs(x - y) for x, y in zip(a, b)])
    kind = key[1]
    if change > largest[kind][0]:
        largest[kind] = (change, key)
    if change > LIMIT:
        moved[kind] += 1
lines = [f"{old_path} against {new_path}: {len(set(old) & set(new))} arcs compared"]
for kind, (change, key) in sorted(largest.items()):
    where = f"{key[0]} from {key[2]}" if key else "-"
    lines.append(f"{kind:28s} largest change {change:7.2f} ({where}), {moved[kind]} arcs above {LIMIT}")
lines += [f"MISSING {' '.join(map(str, key))}" for key in missing[:20]]
with open(report_path, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
if missing:
    sys.exit(f"compare_views: {len(missing)} arcs or tables are in one model only")
