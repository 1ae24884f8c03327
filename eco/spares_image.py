#!/usr/bin/env python3
"""Picture of the ECO's cells in a routed DEF: spares_image.py FINAL.def OUT.png LEF..

Macros are dark grey, the base's standard cells light grey, the spare groups blue, the cells of the FILL logic red
and spares that drive a net (used by a later change) green with a 2 um margin, at 3 pixels per um."""
import re
import struct
import sys
import zlib

def_path, png_path = sys.argv[1:3]
sizes = {}
for path in sys.argv[3:]:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
x0, y0, x1, y1 = (int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups())
scale = 3
width, height = int(x1 * scale) + 1, int(y1 * scale) + 1
pixels = [bytearray(b"\xff\xff\xff" * width) for _ in range(height)]


def fill(left, bottom, right, top, colour):
    for row in range(max(0, int(bottom * scale)), min(height, int(top * scale) + 1)):
        line = pixels[height - 1 - row]
        for column in range(max(0, int(left * scale)), min(width, int(right * scale) + 1)):
            line[3 * column:3 * column + 3] = colour


components = re.findall(r"^\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M)
nets = text[text.index("\nNETS "):]
used = set(re.findall(r"\( (spare_\d+_\d+) Y \)", nets))
counts = {"spare": 0, "fill": 0, "used": 0}
layers = [[], [], [], [], []]
for name, cell, x, y, orient in components:
    if cell.startswith(("FILLER", "TAPCELL")) or cell not in sizes:
        continue
    w, h = sizes[cell]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    box = (int(x) / units, int(y) / units, int(x) / units + w, int(y) / units + h)
    if name in used:
        layers[4].append(((box[0] - 2, box[1] - 2, box[2] + 2, box[3] + 2), b"\x10\xb0\x30"))
        counts["used"] += 1
    elif name.startswith("spare_"):
        layers[2].append((box, b"\x20\x50\xe0"))
        counts["spare"] += 1
    elif name.startswith("eco_fill"):
        layers[3].append((box, b"\xe0\x10\x10"))
        counts["fill"] += 1
    elif w > 5:
        layers[0].append((box, b"\x70\x70\x70"))
    else:
        layers[1].append((box, b"\xd8\xd8\xd8"))
for layer in layers:
    for box, colour in layer:
        fill(*box, colour)
raw = b"".join(b"\x00" + bytes(line) for line in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(png_path, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
              + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print(f"{png_path}: {counts['spare']} other spare cells, {counts['used']} used, {counts['fill']} cells of the FILL logic")
