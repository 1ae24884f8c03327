#!/usr/bin/env python3
"""Coupling of chosen nets in two SPEF files, neighbour by neighbour.

Usage: trace_coupling.py BASE.spef ECO.spef CHANGED_NETS OUT NET [NET ...]
       trace_coupling.py --sinks BASE_LATENCIES ECO_LATENCIES ECO.def CORNER BASE.spef ECO.spef CHANGED_NETS OUT

The second form lists the clock sinks whose latency at CORNER (ss or ff) moved by more than 1 ps between the two
sink-latency files that scripts/clock_report writes, by clock net in the ECO's DEF, and then traces every net of
the clock network (USE CLOCK or a non-default rule in the DEF) whose capacitance changed by 0.1 fF or more.
For each net traced, reads its total and ground capacitance and its coupling capacitance to each other net in the base
release's and the ECO's extraction, and lists the neighbours whose coupling changed, largest change first. A
neighbour is marked 'eco' when the ECO changed its pins (CHANGED_NETS, one name a line, as the ECO's cell stage
writes it), 'new' when the base has no such net, and 'other' otherwise (its pins are the base's; its own wires or those around it moved).
A NET missing from either file, or a SPEF line that the parser cannot read, fails the script.
"""
import sys
from collections import defaultdict


def read_spef(path, wanted):
    """Returns {net: {'total': pF, 'ground': pF, 'coupling': {neighbour: pF}}} for the wanted nets, and the set of
    every net name in the file. A coupling node is either a net's own node (net:index) or a cell pin (inst:pin),
    which the *CONN sections tie to their nets."""
    names = {}
    nets = {}
    all_nets = set()
    pin_net = {}
    raw = defaultdict(list)
    section = None
    net = None
    in_map = False

    def unmap(token):
        if token.startswith('*'):
            key, sep, rest = token.partition(':')
            if key not in names:
                raise SystemExit(f'{path}: name {key} not in the name map')
            return names[key] + sep + rest
        return token

    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            line = line.strip()
            if not line or line.startswith('//'):
                continue
            if line == '*NAME_MAP':
                in_map = True
                continue
            if in_map:
                key = line.split(None, 1)[0]
                if key[1:].isdigit():
                    names[key] = line.split(None, 1)[1].replace('\\', '')
                    continue
                in_map = False
            if line.startswith('*D_NET'):
                fields = line.split()
                net = unmap(fields[1])
                all_nets.add(net)
                if net in wanted:
                    nets[net] = {'total': float(fields[2]), 'ground': 0.0, 'coupling': defaultdict(float)}
                section = None
                continue
            if line in ('*CONN', '*CAP', '*RES'):
                section = line[1:]
                continue
            if line.startswith('*END'):
                net = None
                section = None
                continue
            if net is None:
                continue
            if section == 'CONN':
                fields = line.split()
                if fields[0] in ('*I', '*P'):
                    pin_net[unmap(fields[1])] = net
                continue
            if section != 'CAP' or net not in wanted:
                continue
            fields = line.split()
            if len(fields) == 3:
                nets[net]['ground'] += float(fields[2])
            elif len(fields) == 4:
                raw[net].append((unmap(fields[1]), unmap(fields[2]), float(fields[3])))
            else:
                raise SystemExit(f'{path}:{number}: unread capacitance line: {line}')

    def net_of(node):
        if node in pin_net:
            return pin_net[node]
        owner = node.rsplit(':', 1)[0]
        if owner in all_nets:
            return owner
        raise SystemExit(f'{path}: coupling node {node} belongs to no net')

    for name, entries in raw.items():
        for first, second, value in entries:
            a, b = net_of(first), net_of(second)
            other = b if a == name else a
            nets[name]['coupling'][other] += value
    return nets, all_nets


LIMIT_PS = 1.0
NET_LIMIT_FF = 0.1


def read_latencies(path):
    sinks = {}
    corners = None
    for line in open(path):
        words = line.split()
        if line.startswith('#'):
            corners = words[3:6]
            continue
        if words:
            sinks[words[0].replace('\\', '')] = dict(zip(corners, map(float, words[2:])))
    if not sinks or corners is None:
        raise SystemExit(f'no sinks read from {path}')
    return sinks


def sink_nets(base_path, eco_path, def_path, corner):
    """{clock net: [(change in ps, sink), ...]} for the sinks that moved by more than LIMIT_PS, and the names of
    every net of the clock network (USE CLOCK or a non-default rule) in the ECO's DEF."""
    base, eco = read_latencies(base_path), read_latencies(eco_path)
    moved = {}
    for sink, values in eco.items():
        if sink not in base:
            raise SystemExit(f'sink {sink} is not in {base_path}')
        change = values[corner] - base[sink][corner]
        if abs(change) > LIMIT_PS:
            moved[sink] = change
    pins = {tuple(sink.rsplit('/', 1)): sink for sink in moved}
    nets = defaultdict(list)
    clock_nets = set()
    found = set()
    in_nets = False
    net = None
    with open(def_path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == 'NETS':
                in_nets = True
                continue
            if words[:2] == ['END', 'NETS']:
                break
            if not in_nets:
                continue
            if words[0] == '-':
                net = words[1].replace('\\', '')
                words = words[2:]
            if 'USE CLOCK' in line or 'NONDEFAULTRULE' in line:
                clock_nets.add(net)
            for index in range(len(words) - 3):
                if words[index] == '(' and words[index + 3] == ')':
                    key = (words[index + 1].replace('\\', ''), words[index + 2])
                    if key in pins:
                        nets[net].append((moved[pins[key]], pins[key]))
                        found.add(pins[key])
    missing = set(moved) - found
    if missing:
        raise SystemExit(f'{len(missing)} moved sinks have no net in {def_path}, such as {sorted(missing)[0]}')
    if not clock_nets:
        raise SystemExit(f'no clock net found in {def_path}')
    return nets, clock_nets


def main():
    if len(sys.argv) > 1 and sys.argv[1] == '--sinks':
        if len(sys.argv) != 10:
            raise SystemExit(__doc__)
        base_lat, eco_lat, def_path, corner, base_path, eco_path, changed_path, out_path = sys.argv[2:]
        by_net, clock_nets = sink_nets(base_lat, eco_lat, def_path, corner)
        order = sorted(by_net, key=lambda n: -max(abs(c) for c, _ in by_net[n]))
        header = [f'{corner}: {sum(len(v) for v in by_net.values())} sinks moved by more than {LIMIT_PS} ps, '
                  f'on {len(order)} clock nets']
        for net in order:
            changes = [c for c, _ in by_net[net]]
            header.append(f'  {net}: {len(changes)} sinks, {min(changes):+.2f} to {max(changes):+.2f} ps')
        header.append(f'clock nets whose capacitance changed by {NET_LIMIT_FF} fF or more, of {len(clock_nets)}, '
                      'largest change first, with their neighbours:')
        run(base_path, eco_path, changed_path, out_path, sorted(clock_nets), header, NET_LIMIT_FF)
        return
    if len(sys.argv) < 6:
        raise SystemExit(__doc__)
    run(*sys.argv[1:5], sys.argv[5:], [])


def run(base_path, eco_path, changed_path, out_path, order, header, net_limit=None):
    wanted = set(order)
    changed = {line.strip().replace('\\', '') for line in open(changed_path) if line.strip()}
    base, base_nets = read_spef(base_path, wanted)
    eco, _ = read_spef(eco_path, wanted)
    lines = list(header)
    for net in order:
        if net not in base or net not in eco:
            raise SystemExit(f'{net}: not in {"the base" if net not in base else "the ECO"} extraction')
    if net_limit is not None:
        order = [n for n in order if abs(eco[n]['total'] - base[n]['total']) * 1000 >= net_limit]
        order.sort(key=lambda n: -abs(eco[n]['total'] - base[n]['total']))
        lines.append(f'  {len(order)} nets')
    for net in order:
        b, e = base[net], eco[net]
        lines.append(f'net {net}')
        lines.append(f'  total {b["total"] * 1000:.3f} -> {e["total"] * 1000:.3f} fF, ground {b["ground"] * 1000:.3f} -> '
                     f'{e["ground"] * 1000:.3f} fF, coupling {sum(b["coupling"].values()) * 1000:.3f} -> '
                     f'{sum(e["coupling"].values()) * 1000:.3f} fF')
        neighbours = set(b['coupling']) | set(e['coupling'])
        deltas = sorted(((e['coupling'].get(n, 0.0) - b['coupling'].get(n, 0.0), n) for n in neighbours),
                        key=lambda item: -abs(item[0]))
        for delta, neighbour in deltas:
            if abs(delta) < 1e-6:
                continue
            kind = 'new' if neighbour not in base_nets else 'eco' if neighbour in changed else 'other'
            lines.append(f'  {delta * 1000:+8.3f} fF  {b["coupling"].get(neighbour, 0.0) * 1000:7.3f} -> '
                         f'{e["coupling"].get(neighbour, 0.0) * 1000:7.3f}  {kind:5}  {neighbour}')
    with open(out_path, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    print('\n'.join(lines[:len(header) + (1 if net_limit is not None else 0)]))
    print(f'wrote {out_path}')


if __name__ == '__main__':
    main()
