#!/usr/bin/env python3
"""Layers of two GDS files that differ, by XOR:
mask_xor.py OLD.gds NEW.gds REPORT --allow NAME.. [--tech LYT] [--threads N] [--tile-um UM]"""
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("old")
parser.add_argument("new")
parser.add_argument("report")
parser.add_argument("--allow", nargs="*", default=[], metavar="NAME")
parser.add_argument("--tech", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                   "platforms/asap7/KLayout/asap7.lyt"))
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile-um", type=float, default=50.0)
args = parser.parse_args()
started = time.time()

# Layer names of the kit: the descriptions of its layer properties, then the names of its DEF layer map, which
# are those the flow writes (M1, M1.PIN, M1.LABEL, V0 and so on)
try:
    tech = ElementTree.parse(args.tech).getroot()
    properties = ElementTree.parse(os.path.join(os.path.dirname(args.tech), tech.findtext("layer-properties_file")))
except (OSError, TypeError, ElementTree.ParseError) as error:
    sys.exit(f"mask_xor: cannot read the layer names of {args.tech}: {error}")
names = {}
for entry in properties.getroot().iter("properties"):
    source = re.fullmatch(r"(\d+)/(\d+)@\d+", entry.findtext("source") or "")
    if source:
        names[tuple(map(int, source.groups()))] = re.sub(r"^\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "")
layer_map = tech.findtext("reader-options/lefdef/layer-map") or ""
for name, layer, datatype in re.findall(r"'([^':]+?) : (\d+)/(\d+)'", layer_map):
    names[(int(layer), int(datatype))] = name
unknown = sorted(set(args.allow) - set(names.values()))
if unknown:
    sys.exit(f"mask_xor: --allow names no layer of {args.tech}: {' '.join(unknown)}")


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"mask_xor: cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        sys.exit(f"mask_xor: {path} has {len(layout.top_cells())} top cells")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, layers


def texts(layout, layers, key):
    if key not in layers:
        return Counter()
    found = db.Texts(layout.top_cell().begin_shapes_rec(layers[key]))
    return Counter((text.string, text.x, text.y) for text in found.each())


old, old_layers = read(args.old)
new, new_layers = read(args.new)
if old.dbu != new.dbu:
    sys.exit(f"mask_xor: the database units differ: {old.dbu} and {new.dbu}")
keys = sorted(set(old_layers) | set(new_layers))
read_seconds = time.time() - started

# XOR of every layer in one pass over tiles, flat within each tile
tiles = db.TilingProcessor()
tiles.threads = args.threads
tiles.tile_size(args.tile_um, args.tile_um)
tiles.dbu = old.dbu
results = {}
for number, key in enumerate(keys):
    for prefix, layout, layers in (("old", old, old_layers), ("new", new, new_layers)):
        if key in layers:
            tiles.input(f"{prefix}{number}", layout.top_cell().begin_shapes_rec(layers[key]))
        else:
            tiles.input(f"{prefix}{number}", db.Region())
    results[key] = db.Region()
    tiles.output(f"xor{number}", results[key])
    tiles.queue(f"_output(xor{number}, old{number} ^ new{number})")
try:
    tiles.execute("mask XOR")
except RuntimeError as error:
    sys.exit(f"mask_xor: the XOR stopped: {error}")

# Pieces that the tiles cut apart are joined again before they are counted
polygons = {key: region.merged().count() for key, region in results.items()}
xor_seconds = time.time() - started - read_seconds


# Labels, which the XOR does not see: string and place, flat
labelled = {key for layout, layers in ((old, old_layers), (new, new_layers)) for key, index in layers.items()
            if any(next(iter(cell.shapes(index).each(db.Shapes.STexts)), None) for cell in layout.each_cell())}
labels = {}
for key in sorted(labelled):
    old_texts = texts(old, old_layers, key)
    new_texts = texts(new, new_layers, key)
    labels[key] = sum(((old_texts - new_texts) + (new_texts - old_texts)).values())
text_seconds = time.time() - started - read_seconds - xor_seconds

# Report of the layers that differ
differ = [key for key in keys if polygons[key] or labels.get(key)]
held = [key for key in differ if names.get(key) not in args.allow]
lines = [f"{args.old} against {args.new}: {len(keys)} layers, {len(differ)} differ, {len(held)} of them outside "
         f"the allowed set ({' '.join(args.allow) or 'none'})",
         f"read {read_seconds:.0f} s, XOR {xor_seconds:.0f} s in tiles of {args.tile_um:g} um on {args.threads} "
         f"threads, labels {text_seconds:.0f} s",
         f"{'layer':9s} {'name':16s} {'polygons':>9s} {'labels':>7s}"]
for key in differ:
    status = "not allowed" if key in held else "allowed"
    lines.append(f"{f'{key[0]}/{key[1]}':9s} {names.get(key, 'unnamed'):16s} {polygons[key]:9d} "
                 f"{labels.get(key, 0):7d}  {status}")
with open(args.report, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
if held:
    listed = ", ".join(f"{key[0]}/{key[1]} {names.get(key, 'unnamed')}" for key in held)
    sys.exit(f"mask_xor: {len(held)} layers outside the allowed set differ: {listed}")
