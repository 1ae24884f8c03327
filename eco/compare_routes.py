#!/usr/bin/env python3
"""Nets whose wiring differs between the base's DEF and the ECO's:
compare_routes.py BASE.def ECO.def REPORT [CHANGED_NETS [--listed-only]]

Fails when a clock net's wiring changed or a base net was removed. The nets rerouted that CHANGED_NETS does not
list are reported, and with --listed-only they fail the comparison too."""
import argparse
import sys


def nets(path):
    """Each regular net's wiring and use, by name."""
    found = {}
    with open(path) as file:
        inside = False
        name = None
        text = []
        for line in file:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                text = [stripped]
            else:
                text.append(stripped)
            if stripped.endswith(";"):
                statement = " ".join(text)
                wiring = statement[statement.find("+ ROUTED"):] if "+ ROUTED" in statement else ""
                found[name] = ("+ USE CLOCK" in statement, wiring)
    if not found:
        sys.exit(f"no NETS section read from {path}")
    return found


parser = argparse.ArgumentParser()
parser.add_argument("base_path")
parser.add_argument("eco_path")
parser.add_argument("report_path")
parser.add_argument("changed_nets", nargs="?")
parser.add_argument("--listed-only", action="store_true")
args = parser.parse_args()
if args.listed_only and not args.changed_nets:
    parser.error("--listed-only needs the file of changed nets")
base_path, eco_path, report_path = args.base_path, args.eco_path, args.report_path
listed = set(open(args.changed_nets).read().split()) if args.changed_nets else set()
base = nets(base_path)
eco = nets(eco_path)
rerouted = sorted(name for name in base if name in eco and base[name][1] != eco[name][1])
added = sorted(set(eco) - set(base))
removed = sorted(set(base) - set(eco))
clocks = [name for name in rerouted if base[name][0] or eco[name][0]]
unlisted = [name for name in rerouted if (listed or args.listed_only) and name not in listed]

with open(report_path, "w") as out:
    out.write(f"base nets {len(base)}, ECO nets {len(eco)}\n")
    out.write(f"nets added {len(added)}, removed {len(removed)}, base nets rerouted {len(rerouted)}\n")
    out.write(f"clock nets rerouted {len(clocks)}: {' '.join(clocks[:20])}\n")
    out.write(f"rerouted but not changed by the ECO {len(unlisted)}: {' '.join(unlisted[:20])}\n")
print(open(report_path).read(), end="")
if clocks or removed:
    sys.exit("compare_routes: the ECO rerouted clock nets or removed nets")
if args.listed_only and unlisted:
    sys.exit(f"compare_routes: {len(unlisted)} rerouted nets are not in {args.changed_nets}: {' '.join(unlisted[:10])}")
