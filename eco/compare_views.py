#!/usr/bin/env python3
"""Arcs of two releases' timing models that differ:
compare_views.py OLD.lib NEW.lib REPORT [--max-ps B [--max-ff C] [--except PIN ...]]

Every pin's timing groups are paired by related pin, timing type and order, and each table by name. The model
writer picks each table's load index from the pin, so the new table is interpolated at the old table's index
points inside its own range. The report gives, for each kind of arc, the largest change and where it lies, and the
count of arcs that moved by more than 0.5 ps, then each of those arcs with its change, signed (positive: later or
larger in the new model). A pin, arc or table that one model lacks fails the comparison.

With --max-ps, an arc fails when its change, the largest over its delay, transition and constraint tables, is above
B ps. A pin's capacitance is in fF and is held instead to --max-ff (0.1 fF unless given). --except, given once
for each pin or pattern, names the pins whose arcs may move: * and ? match any text in a name, and brackets stand
for themselves, so that rsp_data[36] names one bit. A pattern that matches no pin fails."""
import argparse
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


parser = argparse.ArgumentParser()
parser.add_argument("old_path")
parser.add_argument("new_path")
parser.add_argument("report_path")
parser.add_argument("--max-ps", type=float)
parser.add_argument("--max-ff", type=float, default=0.1)
parser.add_argument("--except", dest="excepted", action="append", default=[], metavar="PIN")
args = parser.parse_args()
if args.excepted and args.max_ps is None:
    parser.error("--except needs --max-ps")
old_path, new_path, report_path = args.old_path, args.new_path, args.report_path
old = arcs(old_path)
new = arcs(new_path)

# Pins that may move, each pattern matching at least one pin
pins = {key[0] for key in set(old) | set(new)}
patterns = {pattern: re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."))
            for pattern in args.excepted}
unmatched = [pattern for pattern, regex in patterns.items() if not any(regex.fullmatch(pin) for pin in pins)]
if unmatched:
    sys.exit(f"compare_views: --except matches no pin of the models: {' '.join(unmatched)}")
excepted = {pin for pin in pins if any(regex.fullmatch(pin) for regex in patterns.values())}
missing = sorted(set(old) ^ set(new))
largest = defaultdict(lambda: (0.0, None))
moved = defaultdict(int)
moved_arcs = []
failures = []
excused = []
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
    bound = args.max_ff if kind == "capacitance" else args.max_ps
    if args.max_ps is not None and abs(change) > bound:
        (excused if key[0] in excepted else failures).append((kind, key[0], key[2], change))
lines = [f"{old_path} against {new_path}: {len(set(old) & set(new))} arcs compared"]
for kind, (change, key) in sorted(largest.items()):
    where = f"{key[0]} from {key[2]}" if key else "-"
    lines.append(f"{kind:28s} largest change {change:+7.2f} ({where}), {moved[kind]} arcs above {LIMIT}")
lines += [f"  {kind:26s} {pin} from {related}: {change:+.2f}" for kind, pin, related, change in
          sorted(moved_arcs, key=lambda arc: (arc[0], -abs(arc[3])))]
lines += [f"MISSING {' '.join(map(str, key))}" for key in missing[:20]]
if args.max_ps is not None:
    lines.append(f"bound {args.max_ps} ps, capacitance {args.max_ff} fF: {len(failures)} arcs above, "
                 f"{len(excused)} more on excepted pins")
    lines += [f"  {label} {kind:22s} {pin} from {related}: "
              + (f"{change:+.3f} fF" if kind == "capacitance" else f"{change:+.2f} ps")
              for label, arcs_found in (("FAIL", failures), ("EXCEPTED", excused))
              for kind, pin, related, change in sorted(arcs_found, key=lambda arc: -abs(arc[3]))]
with open(report_path, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
if missing:
    sys.exit(f"compare_views: {len(missing)} arcs or tables are in one model only")
if failures:
    worst = ", ".join(f"{pin} {kind} from {related} {change:+.2f}" for kind, pin, related, change in
                      sorted(failures, key=lambda arc: -abs(arc[3]))[:3])
    sys.exit(f"compare_views: {len(failures)} arcs moved beyond the bound; worst {worst}")
