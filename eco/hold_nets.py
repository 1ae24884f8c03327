#!/usr/bin/env python3
"""Holds every wire of the base but the changed nets' while the router routes them.

  hold_nets.py scratch TECH.lef CELL.lef.. -- BASE.def ECO.def CHANGED.txt LOST.txt TRACKS SCRATCH.def REPORT
                      [AVOIDED.txt]
      SCRATCH.def is ECO.def with every base net held as special wiring, the nets in LOST.txt and the new nets
      unrouted, and for each net that only gained pins a tap net NAME__tap from its new pins to its nearest old
      pin not in AVOIDED.txt. Routing blockages stand beside every clock wire on M1 to M4, TRACKS tracks wide on
      each side, within 10 um of the changed pins and outside a 0.5 um margin round each cell of a changed net.
  hold_nets.py splice ECO.def ROUTED_SCRATCH.def CHANGED.txt OUT.def
      OUT.def is ECO.def with the new and taken-up nets' wiring from the routed scratch design and each tap's
      wiring added to its net. It stops if any of that wiring is on M5 or above, or on a via that reaches them.
"""
import re
import sys
from pathlib import Path

import klayout.db as layout_db

sys.path.insert(0, str(Path(__file__).parent))
from hold_wires import TOKEN, clock_net, layer_widths, rules, sections, special, unrouted  # noqa: E402

LOW_LAYERS = ["M1", "M2", "M3", "M4"]
TAP = "__tap"


def via_layers(name):
    """Metal layers that a via joins, from the kit's via names (VIA45, via4_5_..)."""
    match = re.match(r"(?i)via(\d)_?(\d)", name)
    return {int(match.group(1)), int(match.group(2))} if match else set()


def held_parts(statement):
    """Pieces of a net's wiring on M5 and above, or with a via that reaches them."""
    routing = statement.partition("+ ROUTED")[2].rstrip().rstrip(";")
    parts = []
    for part in routing.split(" NEW ") if routing else []:
        part = " ".join(part.split())
        layer = part.split()[0]
        top = int(layer[1:]) if re.fullmatch(r"M\d", layer) else 0
        tokens = [token for token in part.split() if token.lower().startswith("via")]
        if top >= 5 or any(max(via_layers(token) or {0}) >= 5 for token in tokens):
            parts.append(part)
    return sorted(parts)


def pitches(tech_lef):
    found = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and words[:1] == ["PITCH"] and layer not in found:
            # a second value is the pitch across a horizontal layer's tracks
            found[layer] = round(float(words[1:][-1].rstrip(";") or words[-2]) * 1000)
    return found


def cell_sizes(lefs):
    sizes = {}
    macro = None
    for path in lefs:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
    return sizes


def segments(statement, widths, rule_widths):
    """Each straight wire of a net as (layer, x0, y0, x1, y1, width)."""
    header, _, routing = statement.partition("+ ROUTED")
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
    rule = rule_widths.get(rule.group(1), {}) if rule else {}
    found = []
    for part in routing.rstrip().rstrip(";").split(" NEW ") if routing else []:
        tokens = [match.group(1) if match.group(1) is not None else match.group(2) for match in TOKEN.finditer(part)]
        layer = tokens.pop(0)
        width = rule.get(layer, widths.get(layer, 0))
        points = []
        patch = False
        for token in tokens:
            if token == "RECT":
                patch = True
            elif " " in token and not patch:
                values = token.split()
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
            else:
                patch = False
        found += [(layer, *points[index], *points[index + 1], width) for index in range(len(points) - 1)]
        vias = [token for token in tokens if " " not in token and via_layers(token)]
        if vias and points:
            found += [(f"M{metal}", *points[-1], *points[-1], widths.get(f"M{metal}", 0)) for metal in via_layers(vias[-1])]
    return found


def subtract(box, window):
    """A box less a window, as up to four boxes."""
    x0, y0, x1, y1 = box
    wx0, wy0, wx1, wy1 = window
    if wx0 >= x1 or wx1 <= x0 or wy0 >= y1 or wy1 <= y0:
        return [box]
    pieces = []
    if wx0 > x0:
        pieces.append((x0, y0, wx0, y1))
    if wx1 < x1:
        pieces.append((wx1, y0, x1, y1))
    middle_x0, middle_x1 = max(x0, wx0), min(x1, wx1)
    if wy0 > y0:
        pieces.append((middle_x0, y0, middle_x1, wy0))
    if wy1 < y1:
        pieces.append((middle_x0, wy1, middle_x1, y1))
    return pieces


def pins_of(statement):
    return set(re.findall(r"\( (\S+) (\S+) \)", statement.partition("+")[0]))


def components(head):
    found = {}
    text = "".join(head)
    block = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", block.group(1)):
        found[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    return found


def free_pin(statement, box):
    """A held net's special wiring less its pin vias and M1 inside a cell, so that a tap can reach that pin."""
    header, _, routing = statement.partition("+ ROUTED")
    if not routing:
        return statement
    body = routing.rstrip().rstrip(";")
    kept = []
    for piece in body.split("\n    NEW "):
        words = piece.split()
        points = []
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", piece.split("+ RECT")[0]):
            points.append((int(x) if x != "*" else points[-1][0], int(y) if y != "*" else points[-1][1]))
        inside = points and all(box[0] <= x <= box[2] and box[1] <= y <= box[3] for x, y in points)
        low = words[0] in ("M1", "M2", "M3") or any(re.match(r"(?i)via[123]_?[234]", word) for word in words)
        if not (inside and low):
            kept.append(piece)
    return header + "+ ROUTED " + "\n    NEW ".join(kept).lstrip() + " ;\n" if kept else header.rstrip() + " ;\n"


def scratch(arguments):
    split = arguments.index("--")
    tech_lef, cell_lefs = arguments[0], arguments[1:split]
    base_path, eco_path, changed_path, lost_path, tracks, out_path, report_path, *avoid_path = arguments[split + 1:]
    avoid = {tuple(line.split()) for path in avoid_path for line in open(path) if line.strip()}
    changed = set(open(changed_path).read().split())
    lost = set(open(lost_path).read().split())
    head, statements, tail = sections(eco_path)
    _, base_statements, _ = sections(base_path)
    widths = layer_widths(tech_lef)
    rule_widths = rules(head)
    missing = changed - set(statements)
    if missing:
        sys.exit(f"nets missing in {eco_path}: {sorted(missing)[:5]}")
    for name in sorted(lost):
        if held_parts(statements[name]):
            sys.exit(f"net {name} lost a pin and has wires on M5 or above, which the route may not take up")
    placed = components(head)
    sizes = cell_sizes([tech_lef] + cell_lefs)

    def cell_box(instance):
        master, x, y, orient = placed[instance.replace("\\", "")]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    # A net that only gained pins stays held with its wiring, and a tap net of its own joins the new pins to
    # the nearest of its old ones, so that the router never takes up or reroutes the base's wires
    gained = sorted(name for name in changed if name in base_statements and name not in lost)
    taps = {}
    held = []
    for name in gained:
        old_pins = pins_of(base_statements[name])
        new_pins = pins_of(statements[name]) - old_pins
        points = [placed[instance.replace("\\", "")][1:3] for instance, _ in new_pins]
        centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        anchor = min((pin for pin in old_pins if pin[0] != "PIN" and (pin[0].replace("\\", ""), pin[1]) not in avoid),
                     key=lambda pin: abs(placed[pin[0].replace("\\", "")][1] - centre[0])
                     + abs(placed[pin[0].replace("\\", "")][2] - centre[1]))
        taps[name] = sorted(new_pins) + [anchor]
        header, _, rest = statements[name].partition("+")
        kept_pins = sorted(old_pins - {anchor})
        text = f"- {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in kept_pins) + " +" + rest
        held.append(free_pin(special("    " + text, widths, rule_widths), cell_box(anchor[0])))
    held += [special(text, widths, rule_widths) for name, text in statements.items() if name not in changed]
    kept = [unrouted(statements[name]) if name in lost else statements[name] for name in sorted(changed)
            if name not in taps]
    kept += [f"    - {name}{TAP} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins) + " + USE SIGNAL ;\n"
             for name, pins in taps.items()]

    # Cells on the changed nets, where the blockages stop so that the router reaches their pins
    sizes = cell_sizes([tech_lef] + cell_lefs)
    margin = 500
    windows = []
    for name in sorted(changed):
        for instance, pin in sorted(pins_of(statements[name])):
            if instance == "PIN":
                continue
            master, x, y, orient = placed[instance.replace("\\", "")]
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            windows.append((x - margin, y - margin, x + width + margin, y + height + margin))
    if not windows:
        sys.exit("no cell's pins changed")

    # Region of the change: the spare cells and the registers whose pins changed, and a margin
    local = [placed[instance.replace("\\", "")][1:3] for name in changed
             for instance, _ in pins_of(statements[name]) - pins_of(base_statements.get(name, "")) if instance != "PIN"]
    reach = 10000
    region = (min(x for x, _ in local) - reach, min(y for _, y in local) - reach,
              max(x for x, _ in local) + reach, max(y for _, y in local) + reach)

    def clipped(box):
        return (max(box[0], region[0]), max(box[1], region[1]), min(box[2], region[2]), min(box[3], region[3]))

    # Blockages beside the clock wires in the region, merged by layer
    pitch = pitches(tech_lef)
    open_windows = layout_db.Region()
    for window in windows:
        open_windows.insert(layout_db.Box(*window))
    blockages = []
    for low_layer in LOW_LAYERS:
        opened = open_windows.dup()
        closed = layout_db.Region()
        for text in statements.values():
            if not clock_net(text):
                continue
            for layer, x0, y0, x1, y1, width in segments(text, widths, rule_widths):
                if layer != low_layer:
                    continue
                side = int(tracks) * pitch[layer] + width // 2
                box = clipped((min(x0, x1) - side, min(y0, y1) - side, max(x0, x1) + side, max(y0, y1) + side))
                if box[0] < box[2] and box[1] < box[3]:
                    closed.insert(layout_db.Box(*box))
                # the clock wire itself and its spacing stay clear of the blockage, which it would otherwise short
                gap = width // 2 + pitch[layer] - widths[layer]
                opened.insert(layout_db.Box(min(x0, x1) - gap, min(y0, y1) - gap, max(x0, x1) + gap, max(y0, y1) + gap))
        for name in changed:
            for layer, x0, y0, x1, y1, width in segments(statements[name], widths, rule_widths):
                if layer == low_layer:
                    side = pitch[layer] + width // 2
                    opened.insert(layout_db.Box(min(x0, x1) - side, min(y0, y1) - side,
                                                max(x0, x1) + side, max(y0, y1) + side))
        closed = (closed - opened).merged()
        for polygon in closed.each():
            for piece in polygon.decompose_trapezoids(layout_db.Polygon.TD_htrapezoids):
                box = piece.bbox()
                blockages.append((low_layer, (box.left, box.bottom, box.right, box.top)))
    clock_blockages = len(blockages)

    blockages.sort()
    text = "".join(head)
    match = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n", text, re.S | re.M)
    if not match:
        sys.exit(f"{eco_path}: no SPECIALNETS section")
    count = int(match.group(1)) + len(held)
    lines = "".join(f"    - LAYER {layer} RECT ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} ) ;\n"
                    for layer, box in blockages)
    existing = re.search(r"^BLOCKAGES (\d+) ;\n(.*?)^END BLOCKAGES\n", text, re.S | re.M)
    specials = f"SPECIALNETS {count} ;\n" + match.group(2) + "".join(held) + "END SPECIALNETS\n"
    text = text[:match.start()] + specials + text[match.end():]
    if existing:
        total = int(existing.group(1)) + len(blockages)
        text = (text[:existing.start()] + f"BLOCKAGES {total} ;\n" + existing.group(2) + lines + "END BLOCKAGES\n"
                + text[existing.end():])
    else:
        start = text.index(f"SPECIALNETS {count} ;\n")
        text = text[:start] + f"BLOCKAGES {len(blockages)} ;\n" + lines + "END BLOCKAGES\n" + text[start:]
    with open(out_path, "w") as out:
        out.write(text)
        out.write(f"NETS {len(kept)} ;\n")
        out.writelines(kept)
        out.writelines(tail)
    with open(report_path, "w") as out:
        out.write(f"nets held as special wires: {len(held)}\n")
        out.write(f"nets left to route: {len(kept)}, {len(lost & changed)} of them taken up\n")
        out.write(f"region of the change: ({region[0] / 1000:g}, {region[1] / 1000:g}) to "
                  f"({region[2] / 1000:g}, {region[3] / 1000:g}) um\n")
        out.write(f"clock spacing: {tracks} free track on each side of every clock wire on "
                  f"{', '.join(LOW_LAYERS)} in the region, outside {len(windows)} windows around the cells whose pins "
                  f"changed ({margin / 1000:g} um margin) and the changed nets' own wires: {clock_blockages} blockages\n")
        out.write(f"nets that gained pins, held with tap nets to their nearest old pin: {len(taps)}\n")

    print(open(report_path).read(), end="")


def splice(arguments):
    eco_path, routed_path, changed_path, out_path = arguments
    changed = set(open(changed_path).read().split())
    head, statements, tail = sections(eco_path)
    _, routed, _ = sections(routed_path)
    taps = {name[:-len(TAP)]: text for name, text in routed.items() if name.endswith(TAP)}
    routed = {name: text for name, text in routed.items() if not name.endswith(TAP)}
    if set(routed) | set(taps) != changed or set(routed) & set(taps):
        sys.exit(f"the routed scratch design holds other nets than the changed ones: "
                 f"{sorted((set(routed) | set(taps)) ^ changed)[:5]}")
    upper = [name for name, text in list(routed.items()) + list(taps.items()) if held_parts(text)]
    if upper:
        sys.exit(f"the route drew wires on M5 and above for {len(upper)} nets: {upper[:5]}")
    for name, text in taps.items():
        wiring = text.partition("+ ROUTED")[2].rstrip().rstrip(";").strip()
        if not wiring:
            sys.exit(f"the tap of {name} was not routed")
        base_text = statements[name].rstrip().rstrip(";").rstrip()
        # a tap that lands on its pin where the net's own via stands draws that via again, which is a cut short
        present = {" ".join(piece.split()) for piece in base_text.partition("+ ROUTED")[2].split(" NEW ")}
        pieces = [piece for piece in wiring.split(" NEW ") if " ".join(piece.split()) not in present]
        wiring = "\n    NEW ".join(" ".join(piece.split()) for piece in pieces)
        joiner = "\n    NEW " if "+ ROUTED" in base_text else "\n  + ROUTED "
        statements[name] = base_text + joiner + wiring + " ;\n"
    statements.update(routed)
    with open(out_path, "w") as out:
        out.writelines(head)
        out.write(f"NETS {len(statements)} ;\n")
        out.writelines(statements.values())
        out.writelines(tail)
    print(f"hold_nets: {len(routed)} changed nets and {len(taps)} taps spliced into {out_path}")


if __name__ == "__main__":
    if sys.argv[1:2] == ["scratch"]:
        scratch(sys.argv[2:])
    elif sys.argv[1:2] == ["splice"]:
        splice(sys.argv[2:])
    else:
        sys.exit(__doc__)
