#!/usr/bin/env python3
"""Judges the trial top's route from the router's log and reports and from the routed DEF."""
import argparse
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--messages", required=True)
parser.add_argument("--log", required=True)
parser.add_argument("--route-drc", required=True)
parser.add_argument("--check-drc", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--top-def", required=True)
parser.add_argument("--routed-def", required=True)
parser.add_argument("--gds-drc", help="summary of the DRC on the merged GDS")
args = parser.parse_args()

failures = []


def judge(ok, name, text):
    print(f"{'PASS' if ok else 'FAIL'}  {name}  {text}")
    if not ok:
        failures.append(name)


def read(path):
    try:
        return Path(path).read_text()
    except OSError:
        return None


messages = {}
for line in (read(args.messages) or "").splitlines():
    if line.strip() and not line.startswith("#"):
        name, pattern = line.split(None, 1)
        messages[name] = re.compile(pattern.strip())


needed = ["access_start", "access_points", "access_missing", "no_access", "route_done", "route_violations",
          "check_violations", "global_routed", "error", "report_violation"]
unknown = [name for name in needed if name not in messages]
if unknown:
    judge(False, "messages", f"{args.messages} lacks {' '.join(unknown)}")


def matches(name, text):
    if name not in messages:
        return []
    return [match for line in text.splitlines() if (match := messages[name].search(line))]


# Router's log
log = read(args.log)
if log is None:
    judge(False, "log", f"{args.log} is missing")
    log = ""
errors = [match.string.strip() for match in matches("error", log)]
judge(not errors, "errors", f"{len(errors)} errors in the log{''.join('; ' + line for line in errors[:5])}")

started = matches("access_start", log)
points = matches("access_points", log)
missing = matches("access_missing", log)
no_access = sorted({match.group(1) for match in matches("no_access", log)})
judge(bool(started and points and missing) and not no_access and all(int(m.group(1)) == 0 for m in missing),
      "access", f"pin access {'ran' if started else 'did not run'}, "
      f"{int(points[-1].group(1)) if points else '?'} access points, "
      f"{sum(int(m.group(1)) for m in missing) if missing else '?'} pins without one"
      f"{''.join('; ' + name for name in no_access[:10])}")

done = matches("route_done", log)
counts = matches("route_violations", log)
final = int(counts[-1].group(1)) if done and counts else None
judge(final == 0, "route", f"detailed route {'ended' if done else 'did not end'}, "
      f"{final if final is not None else '?'} violations left")

checked = matches("check_violations", log)
check_count = int(checked[-1].group(1)) if checked else None

# Violation reports of the router and of the check after it. A missing report fails, an empty one passes.
for name, path, logged in (("route_drc", args.route_drc, final), ("check_drc", args.check_drc, check_count)):
    report = read(path)
    if report is None:
        judge(False, name, f"{path} is missing")
        continue
    found = len(matches("report_violation", report))
    types = sorted({line.split(":", 1)[1].strip() for line in report.splitlines() if "violation type:" in line})
    agrees = logged is None or logged == found
    judge(found == 0 and agrees and (name != "check_drc" or logged is not None), name,
          f"{found} violations in {path}, {logged if logged is not None else '?'} in the log"
          f"{' (' + ', '.join(types) + ')' if types else ''}")


# Layers, widths and vias of the kit
def lef_blocks(text, keyword):
    return re.findall(rf"^\s*{keyword} (\S+)(.*?)^\s*END \1\s*$", text, re.S | re.M)


tech = read(args.tech_lef)
if tech is None:
    judge(False, "lef", f"{args.tech_lef} is missing")
    tech = ""
widths = {}
for name, body in lef_blocks(tech, "LAYER"):
    width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
    if re.search(r"TYPE\s+ROUTING", body) and width:
        widths[name] = round(float(width.group(1)) * 1000)
vias = {}
for name, body in lef_blocks(tech, "VIA"):
    shapes = []
    for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|\Z)", body, re.S):
        for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", rects):
            shapes.append((layer, *(round(float(value) * 1000) for value in rect)))
    vias[name] = shapes

# Pins of the abstract
abstract = read(args.lef) or ""
macro = dict(lef_blocks(abstract, "MACRO")).get(args.design, "")
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro)
if not size:
    judge(False, "lef", f"{args.lef} is missing or holds no macro {args.design}")
macro_width, macro_height = (round(float(value) * 1000) for value in size.groups()) if size else (0, 0)
block_pins = {}
for name, body in lef_blocks(macro, "PIN"):
    if re.search(r"USE\s+(POWER|GROUND)", body):
        continue
    shapes = []
    for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|END)", body, re.S):
        for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", rects):
            shapes.append((layer, *(round(float(value) * 1000) for value in rect)))
    block_pins[name] = shapes


# Routed DEF: copies, top pins and the wires of every net
def sections(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return [item.strip() for item in found.group(1).split(";")[:-1]] if found else []


routed = read(args.routed_def)
top = read(args.top_def)
for path, text in ((args.top_def, top), (args.routed_def, routed)):
    if text is None:
        judge(False, "def", f"{path} is missing")
routed = routed or ""
top = top or ""
if re.search(r"^VIAS \d+", routed, re.M):
    judge(False, "def", "the routed DEF has vias of its own, which this check does not read")
copies = {}
for item in sections(routed, "COMPONENTS"):
    found = re.match(r"- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", item, re.S)
    if found and found.group(2) == args.design:
        copies[found.group(1)] = (int(found.group(3)), int(found.group(4)), found.group(5))
top_pins = {}
for item in sections(routed, "PINS"):
    found = re.search(r"- (\S+) .*LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?\+ (?:FIXED|PLACED) "
                      r"\( (-?\d+) (-?\d+) \) N\b", item, re.S)
    if found:
        x, y = int(found.group(7)), int(found.group(8))
        x0, y0, x1, y1 = (int(found.group(index)) for index in range(3, 7))
        top_pins[found.group(1)] = (found.group(2), x + x0, y + y0, x + x1, y + y1)


def wire_shapes(route):
    """Rectangles (layer, x0, y0, x1, y1) of a net's routing, in groups that are joined by construction."""
    tokens = route.replace("(", " ( ").replace(")", " ) ").split()
    groups = []
    index = 0
    while index < len(tokens):
        if tokens[index] not in ("ROUTED", "NEW", "FIXED", "COVER"):
            index += 1
            continue
        layer = tokens[index + 1]
        index += 2
        width = widths[layer]
        last = None
        while index < len(tokens) and tokens[index] not in ("NEW", "ROUTED", "FIXED", "COVER", "+"):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width // 2
                if last is not None:
                    half = width // 2
                    if x == last[0]:
                        groups.append([(layer, x - half, min(y, last[1]) - extension, x + half,
                                        max(y, last[1]) + extension)])
                    else:
                        groups.append([(layer, min(x, last[0]) - extension, y - half, max(x, last[0]) + extension,
                                        y + half)])
                last = (x, y)
                index = close + 1
            elif token == "RECT":
                values = [int(value) for value in tokens[index + 2:index + 6]]
                groups.append([(layer, last[0] + values[0], last[1] + values[1], last[0] + values[2],
                                last[1] + values[3])])
                index += 7
            elif token == "VIRTUAL":
                close = tokens.index(")", index)
                index = close + 1
                last = None
            elif token == "MASK":
                index += 2
            elif token in vias:
                groups.append([(shape_layer, last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1)
                               for shape_layer, x0, y0, x1, y1 in vias[token]])
                layer = next((shape[0] for shape in vias[token] if shape[0] != layer and shape[0] in widths), layer)
                width = widths[layer]
                index += 1
            else:
                raise ValueError(f"unknown routing token {token}")
    return groups


def touch(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def connected(groups, start, end):
    """Whether the start and end rectangles are joined through the groups"""
    reached = [start]
    left = list(groups) + [[end]]
    grew = True
    while grew:
        grew = False
        for group in list(left):
            if any(touch(shape, seen) for shape in group for seen in reached):
                reached.extend(group)
                left.remove(group)
                grew = True
    return end in reached


def inside(shape, box):
    """Part of a rectangle strictly inside a box"""
    x0, y0 = max(shape[1], box[0]), max(shape[2], box[1])
    x1, y1 = min(shape[3], box[2]), min(shape[4], box[3])
    return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None


nets = sections(routed, "NETS")
opens = []
unrouted = []
intrusions = []
parse_errors = []
for item in nets:
    found = re.match(r"- (\S+)", item)
    name = found.group(1)
    terminals = re.findall(r"\( (\S+) (\S+) \)", item.split("+", 1)[0])
    pin = next((term for instance, term in terminals if instance == "PIN"), None)
    instance_terms = [(instance, term) for instance, term in terminals if instance != "PIN"]
    if "ROUTED" not in item:
        unrouted.append(name)
        continue
    try:
        groups = wire_shapes(item[item.index("ROUTED"):])
    except (ValueError, KeyError, IndexError, TypeError) as error:
        parse_errors.append(f"{name}: {error}")
        continue
    ends = []
    if pin in top_pins:
        ends.append(top_pins[pin])
    allowed = []
    for instance, term in instance_terms:
        if instance in copies and term in block_pins and copies[instance][2] == "N":
            x, y, _ = copies[instance]
            for layer, x0, y0, x1, y1 in block_pins[term]:
                ends.append((layer, x + x0, y + y0, x + x1, y + y1))
                allowed.append((layer, x + x0, y + y0, x + x1, y + y1))
    if len(ends) != 1 + len(instance_terms) or not all(connected(groups, ends[0], end) for end in ends[1:]):
        opens.append(name)
    for group in groups:
        for shape in group:
            for instance, (x, y, _) in copies.items():
                part = inside(shape, (x, y, x + macro_width, y + macro_height))
                if part and not any(shape[0] == rect[0] and rect[1] <= part[0] and rect[2] <= part[1] and
                                    part[2] <= rect[3] and part[3] <= rect[4] for rect in allowed):
                    intrusions.append(f"{name} on {shape[0]} in {instance} at "
                                      f"({(part[0] - x) / 1000:.3f}, {(part[1] - y) / 1000:.3f})")

expected = len(sections(top, "NETS"))
judge(bool(nets) and len(nets) == expected and not parse_errors, "nets",
      f"{len(nets)} nets in the routed DEF, {expected} in the trial top"
      f"{''.join('; ' + text for text in parse_errors[:5])}")
judge(bool(nets) and not unrouted and not opens, "connected",
      f"{len(nets) - len(unrouted) - len(opens)} of {len(nets)} nets join their top pin to the block's pin, "
      f"{len(unrouted)} unrouted, {len(opens)} open{''.join('; ' + name for name in (unrouted + opens)[:10])}")
judge(bool(nets) and not intrusions, "outline",
      f"{len(intrusions)} shapes of the top inside a copy beyond its own pin"
      f"{''.join('; ' + text for text in intrusions[:10])}")

# DRC on the merged GDS
if args.gds_drc:
    summary = read(args.gds_drc)
    try:
        result = json.loads(summary)
        added = result["added"]
        at_block = result["added_at_block"]
        judge(result["merged_markers"] is not None and not at_block, "gds_drc",
              f"{result['merged_markers']} markers in the bands with the top's wires, {result['block_markers']} "
              f"with the block alone; the top's wires add {sum(added.values())}"
              f"{' (' + ', '.join(f'{rule} {count}' for rule, count in sorted(added.items())) + ')' if added else ''}"
              f", {sum(at_block.values())} at the copy's outline"
              f"{' (' + ', '.join(f'{rule} {count}' for rule, count in sorted(at_block.items())) + ')' if at_block else ''}")
    except (TypeError, ValueError, KeyError):
        judge(False, "gds_drc", f"{args.gds_drc} is missing or unreadable")

if failures:
    print(f"PIN ACCESS FAIL {' '.join(failures)}")
    sys.exit(1)
print("PIN ACCESS PASS")
