#!/usr/bin/env python3
"""Spacing of an ECO's new wires from the clock wires, on the same layer.

  clock_spacing.py TECH.lef BASE.def ECO.def CHANGED.txt REPORT [--tracks N] [--lefs CELL.lef..]

A new wire is a straight piece of a net in CHANGED.txt (or of a net that the base lacks) that the base's wiring
of that net does not have; a via's landing counts as a square of the layer's width. Clock wires are the wires of
the clock network (USE CLOCK or a non-default rule). The spacing rule measured is N free tracks between a new
wire and a clock wire on M1 to M4: an edge-to-edge distance of at least (N + 1) pitches less the layer's width.
The report lists every new piece closer than that, nearest first, and the nearest distance on each layer; with
the cells' LEFs it says whether the piece lies in a window of the route's keep-outs (a cell on a changed net and a
0.5 um margin, where the route stage sets no keep-out). It is a measurement and exits 0 whatever it finds; it exits non-zero only when an input cannot be read."""
import argparse
import math
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from hold_nets import LOW_LAYERS, cell_sizes, components, pins_of, pitches, segments  # noqa: E402
from hold_wires import clock_net, layer_widths, rules, sections  # noqa: E402

BUCKET = 5000  # nm
MARGIN = 500  # nm round each cell of a changed net, as the route stage's keep-outs leave


def rectangle(segment):
    layer, x0, y0, x1, y1, width = segment
    half = width // 2
    return layer, (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)


def distance(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return math.hypot(dx, dy)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tech_lef")
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("changed")
    parser.add_argument("report")
    parser.add_argument("--tracks", type=int, default=1)
    parser.add_argument("--lefs", nargs="+", default=[])
    args = parser.parse_args()

    widths = layer_widths(args.tech_lef)
    pitch = pitches(args.tech_lef)
    base_head, base_nets, _ = sections(args.base_def)
    eco_head, eco_nets, _ = sections(args.eco_def)
    base_rules, eco_rules = rules(base_head), rules(eco_head)
    changed = set(open(args.changed).read().split())
    missing = [name for name in changed if name not in eco_nets]
    if missing:
        sys.exit(f"changed nets not in {args.eco_def}: {' '.join(sorted(missing)[:5])}")

    # Clock wires of the ECO's layout, by layer and bucket
    clocks = defaultdict(list)
    clock_count = 0
    for name, statement in eco_nets.items():
        if not clock_net(statement):
            continue
        clock_count += 1
        for segment in segments(statement, widths, eco_rules):
            layer, box = rectangle(segment)
            if layer in LOW_LAYERS:
                clocks[layer].append((box, name))
    if not clock_count:
        sys.exit(f"no clock net read from {args.eco_def}")
    index = {}
    for layer, items in clocks.items():
        grid = defaultdict(list)
        for item in items:
            box = item[0]
            for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
                for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                    grid[(bx, by)].append(item)
        index[layer] = grid

    # New pieces of the changed and new nets
    new = []
    for name in sorted(set(eco_nets) - set(base_nets) | changed):
        old = Counter(segments(base_nets[name], widths, base_rules)) if name in base_nets else Counter()
        for segment in segments(eco_nets[name], widths, eco_rules):
            if old[segment]:
                old[segment] -= 1
                continue
            layer, box = rectangle(segment)
            if layer in LOW_LAYERS:
                new.append((name, layer, box))

    close = []
    nearest = {}
    for name, layer, box in new:
        rule = (args.tracks + 1) * pitch[layer] - widths[layer]
        best = None
        reach = BUCKET
        for bx in range((box[0] - reach) // BUCKET, (box[2] + reach) // BUCKET + 1):
            for by in range((box[1] - reach) // BUCKET, (box[3] + reach) // BUCKET + 1):
                for clock_box, clock_name in index.get(layer, {}).get((bx, by), []):
                    gap = distance(box, clock_box)
                    if best is None or gap < best[0]:
                        best = (gap, clock_name)
        if best is None:
            continue
        if layer not in nearest or best[0] < nearest[layer][0]:
            nearest[layer] = (best[0], name, best[1])
        if best[0] < rule:
            close.append((best[0], layer, name, best[1], box, rule))

    # Windows round the cells of the changed nets, where the route set no keep-out
    windows = []
    if args.lefs:
        placed = components(eco_head)
        sizes = cell_sizes([args.tech_lef] + args.lefs)
        for name in sorted(changed):
            for instance, _ in sorted(pins_of(eco_nets[name])):
                if instance == "PIN":
                    continue
                master, x, y, orient = placed[instance.replace("\\", "")]
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                windows.append(((x - MARGIN, y - MARGIN, x + width + MARGIN, y + height + MARGIN), instance))

    def where(box):
        if not args.lefs:
            return ""
        cells = sorted({instance for window, instance in windows if distance(box, window) == 0
                        and min(box[2], window[2]) > max(box[0], window[0])
                        and min(box[3], window[3]) > max(box[1], window[1])})
        return f"; overlaps the windows of {', '.join(cells)}" if cells else "; outside every window"

    close.sort()
    with open(args.report, "w") as out:
        out.write(f"rule: {args.tracks} free track(s) between a new wire and a clock wire on the same layer, "
                  f"edge to edge at least {', '.join(f'{layer} {(args.tracks + 1) * pitch[layer] - widths[layer]} nm' for layer in LOW_LAYERS)}\n")
        out.write(f"new wire pieces on M1 to M4: {len(new)} on {len({item[0] for item in new})} nets; "
                  f"clock nets: {clock_count}\n")
        for layer in LOW_LAYERS:
            if layer in nearest:
                gap, name, clock_name = nearest[layer]
                out.write(f"nearest on {layer}: {gap:.0f} nm, {name} to {clock_name}\n")
            else:
                out.write(f"nearest on {layer}: no new wire within {BUCKET} nm of a clock wire\n")
        outside = sum(1 for item in close if where(item[4]) == "; outside every window")
        out.write(f"closer than the rule: {len(close)} pieces"
                  + (f", {outside} of them outside the keep-outs' windows" if args.lefs else "") + "\n")
        for gap, layer, name, clock_name, box, rule in close:
            out.write(f"  {layer} {gap:.0f} nm (rule {rule}) {name} to {clock_name} at "
                      f"({box[0] / 1000:.3f} {box[1] / 1000:.3f}) ({box[2] / 1000:.3f} {box[3] / 1000:.3f}){where(box)}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
