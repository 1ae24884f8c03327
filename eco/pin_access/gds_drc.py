"""Streams the routed trial top to GDS, merges in the block's GDS and runs the kit's KLayout deck on bands around
the routed copy's pins, once with the top's wires and once with the block alone."""
import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--deck", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--block", required=True)
parser.add_argument("--abstract", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--copy", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--band", type=float, default=2.0, help="um on either side of the copy's edge")
parser.add_argument("--frame", type=float, default=1.0, help="um of context around each band")
parser.add_argument("--cores", default="0-3", help="CPUs that the deck may use")
args = parser.parse_args()
out = Path(args.out).resolve()
out.mkdir(parents=True, exist_ok=True)
summary_file = out / "gds_drc.json"
summary_file.unlink(missing_ok=True)

# Trial top on its own, with the copies as empty cells of the block's name. The platform's technology gives the
# layer map; its LEF paths count from the DEF's folder, so they are given in full.
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
options.lefdef_config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
layout.write(str(out / "top.gds"))
block_cell = layout.cell(args.design)
if block_cell is None or not block_cell.is_empty():
    sys.exit(f"the trial top has no empty cell {args.design} for the block's layout")

# Block's layout into the copies' cell
started = time.time()
layout.read(args.block)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)
if layout.cell(args.design).is_empty():
    sys.exit(f"{args.block} has no cell {args.design}")
print(f"merged {args.block} in {time.time() - started:.0f} s")

# Bands along the routed copy's edges, over the pins on each edge
placement = None
for item in Path(args.def_file).read_text().split("END COMPONENTS")[0].split(";"):
    found = re.search(rf"- {re.escape(args.copy)} {re.escape(args.design)} .*\( (-?\d+) (-?\d+) \) N\b", item)
    if found:
        placement = (int(found.group(1)), int(found.group(2)))
if placement is None:
    sys.exit(f"{args.copy} is not placed as N in {args.def_file}")
abstract = Path(args.abstract).read_text()
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", abstract)
width, height = (float(value) for value in size.groups())
pins = []
for name, body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", abstract, re.S | re.M):
    if not re.search(r"USE\s+(POWER|GROUND)", body):
        pins += [tuple(float(value) for value in rect) for rect in
                 re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)]
x0, y0 = placement[0] / 1000, placement[1] / 1000
band = args.band
edges = {
    "west": [pin for pin in pins if pin[0] < band],
    "east": [pin for pin in pins if pin[2] > width - band],
    "south": [pin for pin in pins if pin[1] < band],
    "north": [pin for pin in pins if pin[3] > height - band],
}
boxes = []
for edge, found in edges.items():
    if not found:
        continue
    low = min(pin[1] if edge in ("west", "east") else pin[0] for pin in found) - band
    high = max(pin[3] if edge in ("west", "east") else pin[2] for pin in found) + band
    if edge == "west":
        box = (-band, low, band, high)
    elif edge == "east":
        box = (width - band, low, width + band, high)
    elif edge == "south":
        box = (low, -band, high, band)
    else:
        box = (low, height - band, high, height + band)
    boxes.append(db.DBox(x0 + box[0], y0 + box[1], x0 + box[2], y0 + box[3]))
print("bands: " + ", ".join(f"({box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f})" for box in boxes))

# The same bands of the copies alone, without the top's wires and vias
block_only = layout.create_cell("block_only")
for inst in top.each_inst():
    if inst.cell.name == args.design:
        block_only.insert(inst.cell_inst)


# Each band is cut out with a frame around it, and only markers inside the band count, so that shapes cut at the
# frame's edge raise none. The clip is flattened, so that every marker is in the top's coordinates.
def clip(cell, name):
    target = db.Layout()
    target.dbu = layout.dbu
    for index in layout.layer_indexes():
        target.insert_layer_at(index, layout.get_info(index))
    clip_top = target.create_cell(name)
    framed = [box.enlarged(args.frame, args.frame).to_itype(layout.dbu) for box in boxes]
    for index in layout.multi_clip_into(cell.cell_index(), target, framed):
        clip_top.insert(db.CellInstArray(index, db.Trans()))
    clip_top.flatten(-1, True)
    path = out / f"{name}.gds"
    target.write(str(path))
    return path


def marker_box(value):
    for test, get in (("is_polygon", "polygon"), ("is_box", "box"), ("is_edge", "edge"),
                      ("is_edge_pair", "edge_pair"), ("is_path", "path")):
        if getattr(value, test)():
            return getattr(value, get)().bbox()
    return None


def run_deck(gds, name):
    report = out / f"{name}.lyrdb"
    report.unlink(missing_ok=True)
    log = out / f"{name}_drc.log"
    started = time.time()
    with open(log, "w") as stream:
        status = subprocess.run(["taskset", "-c", args.cores, "klayout", "-b", "-r", args.deck, "-rd",
                                 f"in_gds={gds}", "-rd", f"report_file={report}"], stdout=stream,
                                stderr=subprocess.STDOUT).returncode
    if status or not report.exists():
        sys.exit(f"the DRC deck failed on {gds} (exit {status}), see {log}")
    database = rdb.ReportDatabase()
    database.load(str(report))
    markers = {}
    for category in database.each_category():
        for item in database.each_item_per_category(category.rdb_id()):
            values = list(item.each_value())
            places = [marker_box(value) for value in values]
            if all(place is not None and not any(band.contains(place.p1) and band.contains(place.p2)
                                                 for band in boxes) for place in places):
                continue
            markers.setdefault(category.name(), {})[" ".join(str(value) for value in values)] = places
    print(f"{name}: {sum(len(found) for found in markers.values())} markers in {time.time() - started:.0f} s")
    return markers


merged = run_deck(clip(top, "clip_merged"), "clip_merged")
alone = run_deck(clip(block_only, "clip_block"), "clip_block")

# Markers that only the top's wires raise, and of them those that reach the copy's outline, where the top's shapes
# meet the block's
outline = db.DBox(x0, y0, x0 + width, y0 + height)
added = {}
at_block = {}
examples = []
for rule, found in merged.items():
    for text, places in found.items():
        if text in alone.get(rule, {}):
            continue
        added[rule] = added.get(rule, 0) + 1
        if any(place is None or place.touches(outline) for place in places):
            at_block[rule] = at_block.get(rule, 0) + 1
        if len(examples) < 20:
            examples.append(f"{rule} {text}")
rules = len(re.findall(r"\.output\(", Path(args.deck).read_text()))
summary = {
    "bands": [[box.left, box.bottom, box.right, box.top] for box in boxes],
    "deck": args.deck,
    "deck_checks": rules,
    "frame": args.frame,
    "merged_markers": sum(len(found) for found in merged.values()),
    "block_markers": sum(len(found) for found in alone.values()),
    "merged_by_rule": {rule: len(found) for rule, found in sorted(merged.items())},
    "block_by_rule": {rule: len(found) for rule, found in sorted(alone.items())},
    "added": added,
    "added_at_block": at_block,
    "added_examples": examples,
}
summary_file.write_text(json.dumps(summary, indent=1) + "\n")
print(f"wrote {summary_file}: {summary['merged_markers']} markers with the top's wires, "
      f"{summary['block_markers']} with the block alone, {sum(added.values())} added, "
      f"{sum(at_block.values())} of them at the copy's outline")
