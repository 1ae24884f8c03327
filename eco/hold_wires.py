#!/usr/bin/env python3
"""Keeps the base's wires while the router routes the ECO's nets.

  hold_wires.py scratch TECH.lef ECO.def LOST.txt SCRATCH.def
      SCRATCH.def is ECO.def with every net of the clock network made special, its wires written as special
      wires, so that the router treats them as fixed shapes, and with the wires of the nets in LOST.txt, which
      lost a pin, taken up.
  hold_wires.py splice ECO.def ROUTED_SCRATCH.def OUT.def
      OUT.def is ECO.def with the wiring of every net that the scratch design routed taken from it, and the
      clock network as it was.

The detailed router moves other nets' wires to make way for new pins, clock nets included, and the ECO must keep
the clock network's wires."""
import re
import sys


def sections(path):
    """The DEF's text before NETS, the statements of NETS by name in order, and the text after."""
    head, statements, tail = [], {}, []
    part = head
    text = []
    with open(path) as file:
        for line in file:
            if part is head and line.startswith("NETS "):
                part = statements
                continue
            if part is statements:
                if line.startswith("END NETS"):
                    part = tail
                    tail.append(line)
                    continue
                text.append(line)
                if line.rstrip().endswith(";"):
                    name = text[0].split()[1]
                    statements[name] = "".join(text)
                    text = []
                continue
            part.append(line)
    if part is not tail:
        sys.exit(f"{path}: no complete NETS section")
    return head, statements, tail


def layer_widths(tech_lef):
    widths = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and words and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == layer:
            layer = None
    return widths


def rules(head):
    """Widths of the non-default rules, by rule and layer."""
    found = {}
    text = "".join(head)
    block = re.search(r"^NONDEFAULTRULES.*?^END NONDEFAULTRULES", text, re.S | re.M)
    if block:
        for rule in re.finditer(r"-\s+(\S+)(.*?);", block.group(0), re.S):
            found[rule.group(1)] = {layer: int(width) for layer, width in
                                    re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", rule.group(2))}
    return found


def clock_net(statement):
    """Nets of the clock network: the tree's nets and the trunks, which carry a non-default rule."""
    header = statement.partition("+ ROUTED")[0]
    return "+ USE CLOCK" in header or "+ NONDEFAULTRULE" in header


def unrouted(statement):
    header, routed, _ = statement.partition("+ ROUTED")
    return header.rstrip().rstrip(";").rstrip() + " ;\n" if routed else statement


TOKEN = re.compile(r"\(\s*([^()]*?)\s*\)|(\S+)")


def special(statement, widths, rule_widths):
    """A regular net's statement as a special net's, with each wire and patch at its drawn size."""
    header, _, routing = statement.partition("+ ROUTED")
    if not routing:
        return header.rstrip().rstrip(";").rstrip() + " ;\n"
    routing = routing.rstrip().rstrip(";")
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
    rule = rule_widths.get(rule.group(1), {}) if rule else {}
    header = re.sub(r"\+ NONDEFAULTRULE \S+", "", header)
    pieces = []
    rects = []
    for part in routing.split(" NEW "):
        tokens = [match.group(1) if match.group(1) is not None else match.group(2)
                  for match in TOKEN.finditer(part)]
        layer = tokens.pop(0)
        taper = False
        if tokens and tokens[0] in ("TAPER",):
            tokens.pop(0)
            taper = True
        width = widths[layer] if taper else rule.get(layer, widths[layer])
        points = []
        via = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if via is not None:
                sys.exit(f"wiring continues after a via: {part[:120]}")
            if token == "RECT":
                dx0, dy0, dx1, dy1 = map(int, tokens[index + 1].split())
                x, y = points[-1][:2]
                rects.append(f"+ RECT {layer} ( {x + dx0} {y + dy0} ) ( {x + dx1} {y + dy1} )")
                index += 2
                continue
            if " " in token:
                values = token.split()
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y, values[2] if len(values) > 2 else str(width // 2)))
            else:
                via = token
            index += 1
        if via is not None:
            x, y, _ = points[-1]
            wire = [f"( {px} {py} {extension} )" for px, py, extension in points[:-1]]
            pieces.append(f"{layer} {width} " + " ".join(wire + [f"( {x} {y} ) {via}"]))
        elif len(points) > 1:
            pieces.append(f"{layer} {width} " + " ".join(f"( {px} {py} {extension} )" for px, py, extension in points))
    text = header.rstrip()
    if pieces:
        text += "\n  + ROUTED " + "\n    NEW ".join(pieces)
    if rects:
        text += "\n  " + "\n  ".join(rects)
    return text + " ;\n"


def main():
    mode = sys.argv[1]
    if mode == "scratch":
        tech_lef, eco_path, lost_path, out_path = sys.argv[2:6]
        lost = set(open(lost_path).read().split())
        head, statements, tail = sections(eco_path)
        widths = layer_widths(tech_lef)
        rule_widths = rules(head)
        missing = lost - set(statements)
        if missing:
            sys.exit(f"nets missing in {eco_path}: {sorted(missing)[:5]}")
        held = [special(text, widths, rule_widths) for text in statements.values() if clock_net(text)]
        kept = [unrouted(text) if name in lost else text for name, text in statements.items() if not clock_net(text)]
        text = "".join(head)
        match = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n", text, re.S | re.M)
        if not match:
            sys.exit(f"{eco_path}: no SPECIALNETS section")
        count = int(match.group(1)) + len(held)
        text = (text[:match.start()] + f"SPECIALNETS {count} ;\n" + match.group(2) + "".join(held) + "END SPECIALNETS\n"
                + text[match.end():])
        with open(out_path, "w") as out:
            out.write(text)
            out.write(f"NETS {len(kept)} ;\n")
            out.writelines(kept)
            out.writelines(tail)
        print(f"hold_wires: {len(held)} nets held as special wires, {len(kept)} left to route")
    elif mode == "splice":
        eco_path, routed_path, out_path = sys.argv[2:5]
        head, statements, tail = sections(eco_path)
        _, routed, _ = sections(routed_path)
        expected = {name for name, text in statements.items() if not clock_net(text)}
        if set(routed) != expected:
            sys.exit(f"the routed scratch design holds other nets than the ECO's signal nets: "
                     f"{sorted(set(routed) ^ expected)[:5]}")
        changed = [name for name in routed if routed[name] != statements[name]]
        statements.update(routed)
        with open(out_path, "w") as out:
            out.writelines(head)
            out.write(f"NETS {len(statements)} ;\n")
            out.writelines(statements.values())
            out.writelines(tail)
        print(f"hold_wires: {len(routed)} signal nets spliced into {out_path}, {len(changed)} of them with new wiring")
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
