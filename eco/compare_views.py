#!/usr/bin/env python3
"""Arcs of two releases' timing models that differ: compare_views.py OLD.lib NEW.lib REPORT

Every pin's timing groups are paired by related pin, timing type and order, and each table by name. The model
writer picks each table's load index from the pin, so the new table is interpolated at the old table's index
points inside its own range. The report gives, for each kind of arc, the largest change and where it lies, and the
count of arcs that moved by more than 0.5 ps, then each of those arcs with its change, signed (positive: later or
larger in the new model). A pin, arc or table that one model lacks fails the comparison."""
import re
import sys
from collections import defaultdict

LIMIT = 0.5


def arcs(path):
    text = open(path).read()
    templates = {name: body for name, body in
                 re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S)}
    indices = {name: tuple(re.findall(r'index_\d\("([^"]*)"\)', body)) for name, body in templates.items()}
    found = {}
    for pin_match in re.finditer(r'\n\s*pin\("?([^")]+)"?\)\s*\{', text):
        pin = pin_match.group(1)
        end = text.find('\n    pin(', pin_match.end())
        body = text[pin_match.end():end if end > 0 else len(text)]
        found.setdefault((pin, "capacitance", ""), {})["capacitance"] = ([], [
            float(value) for value in re.findall(r"\n\s*capacitance : ([\d.]+);", body)[:1]])
        for group in re.split(r"\n\s*timing\(\)\s*\{", body)[1:]:
            related = re.search(r'related_pin : "([^"]+)"', group)
            kind = re.search(r"timing_type : (\w+)", group)
            sense = re.search(r"timing_sense : (\w+)", group)
            key = (pin, kind.group(1) if kind else "combinational",
                   (related.group(1) if related else "") + (f" {sense.group(1)}" if sense else ""))
            while key in found:
                key = key[:2] + (key[2] + "'",)
            tables = found.setdefault(key, {})
            for name, template, values in re.findall(r"(\w+)\(([^)]*)\)\s*\{\s*values\(([^;]*)\);", group):
                # a table is paired with the other model's only on the same index values
                axes = [[float(value) for value in axis.split(",")] for axis in indices.get(template, ())]
                tables[name] = (axes, [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", values)])
    if not found:
        sys.exit(f"no pins read from {path}")
    return found


def interpolate(axis, value):
    """Index of the segment of an axis that holds a value, and the weight of its upper end."""
    if len(axis) == 1:
        return 0, 0.0
    for index in range(len(axis) - 1):
        if value <= axis[index + 1] or index == len(axis) - 2:
            return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(axes, values, point):
    if not axes:
        return values[0]
    if len(axes) == 1:
        index, weight = interpolate(axes[0], point[0])
        upper = values[min(index + 1, len(values) - 1)]
        return values[index] * (1 - weight) + upper * weight
    row, row_weight = interpolate(axes[0], point[0])
    column, column_weight = interpolate(axes[1], point[1])
    width = len(axes[1])

    def at(r, c):
        return values[min(r, len(axes[0]) - 1) * width + min(c, width - 1)]
    low = at(row, column) * (1 - column_weight) + at(row, column + 1) * column_weight
    high = at(row + 1, column) * (1 - column_weight) + at(row + 1, column + 1) * column_weight
    return low * (1 - row_weight) + high * row_weight


def difference(old_table, new_table):
    """Largest change of the new table against the old at the old index points inside the new range, signed."""
    old_axes, old_values = old_table
    new_axes, new_values = new_table
    if len(old_axes) != len(new_axes) or not old_values or not new_values:
        return float("inf")
    if not old_axes:
        return new_values[0] - old_values[0]
    largest = 0.0
    grids = [[value for value in old_axis if new_axis[0] <= value <= new_axis[-1]] or [new_axis[0]]
             for old_axis, new_axis in zip(old_axes, new_axes)]
    points = [(x,) for x in grids[0]] if len(grids) == 1 else [(x, y) for x in grids[0] for y in grids[1]]
    for point in points:
        change = lookup(new_axes, new_values, point) - lookup(old_axes, old_values, point)
        if abs(change) > abs(largest):
            largest = change
    return largest


old_path, new_path, report_path = sys.argv[1:4]
old = arcs(old_path)
new = arcs(new_path)
missing = sorted(set(old) ^ set(new))
largest = defaultdict(lambda: (0.0, None))
moved = defaultdict(int)
moved_arcs = []
for key in sorted(set(old) & set(new)):
    change = 0.0
    for table in sorted(set(old[key]) | set(new[key])):
        if table not in old[key] or table not in new[key]:
            missing.append(key + (table,))
            continue
        table_change = difference(old[key][table], new[key][table])
        if abs(table_change) > abs(change):
            change = table_change
    kind = key[1]
    if abs(change) > abs(largest[kind][0]):
        largest[kind] = (change, key)
    if abs(change) > LIMIT:
        moved[kind] += 1
        moved_arcs.append((kind, key[0], key[2], change))
lines = [f"{old_path} against {new_path}: {len(set(old) & set(new))} arcs compared"]
for kind, (change, key) in sorted(largest.items()):
    where = f"{key[0]} from {key[2]}" if key else "-"
    lines.append(f"{kind:28s} largest change {change:+7.2f} ({where}), {moved[kind]} arcs above {LIMIT}")
lines += [f"  {kind:26s} {pin} from {related}: {change:+.2f}" for kind, pin, related, change in
          sorted(moved_arcs, key=lambda arc: (arc[0], -abs(arc[3])))]
lines += [f"MISSING {' '.join(map(str, key))}" for key in missing[:20]]
with open(report_path, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
if missing:
    sys.exit(f"compare_views: {len(missing)} arcs or tables are in one model only")
