"""The hand-off LEF of a level, from the layout tool's abstract and the merged GDS.

usage: views_lef.py RAW.lef MERGED.gds TECH.lef LAYER.map OUTPUT.lef REPORT [--keepout X0 Y0 X1 Y1]
       [--reserved LAYER PITCH HALF ...] [--macros PATTERN LAYER ...] [--open LAYER ...]
"""

import argparse
import math
import re

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("raw")
parser.add_argument("gds")
parser.add_argument("tech")
parser.add_argument("layer_map")
parser.add_argument("output")
parser.add_argument("report")
parser.add_argument("--keepout", nargs=4, type=float)
parser.add_argument("--reserved", nargs="*", default=[])
parser.add_argument("--open", nargs="*", default=[])
parser.add_argument("--macros", nargs="*", default=[])
arguments = parser.parse_args()

# layer rules from the technology LEF
tech = re.sub(r"#.*", "", open(arguments.tech).read())
rules = {}
for name, body in re.findall(r"^LAYER\s+(\w+)\s*\n(.*?)^END\s+\1\b", tech, re.M | re.S):
    width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
    table = re.search(r"SPACINGTABLE.*?\n\s*WIDTH\s+[\d.]+\s+([\d.]+)", body, re.S)
    spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
    direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
    if width and (table or spacing):
        rules[name] = {"width": float(width[1]), "spacing": float((table or spacing)[1]),
                       "direction": direction[1] if direction else ""}

# GDS layers of each metal: drawing, pin and fill
numbers = {}
for line in open(arguments.layer_map):
    fields = line.split()
    if len(fields) == 4 and not line.startswith("#") and re.search(r"NET|PIN|FILL", fields[1]) and fields[0] in rules:
        numbers.setdefault(fields[0], set()).add((int(fields[2]), int(fields[3])))

# the layout tool's abstract
text = open(arguments.raw).read()
head, rest = text.split("\n  OBS\n", 1)
body, tail = rest.split("\n  END\n", 1)
raw_rects = {}
layer = None
for line in body.splitlines():
    if match := re.match(r"\s*LAYER\s+(\w+)", line):
        layer = match[1]
    elif match := re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line):
        raw_rects.setdefault(layer, []).append(tuple(map(float, match.groups())))

size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", head, re.M)
width, height = float(size[1]), float(size[2])

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
dbu = layout.dbu


def box(x0, y0, x1, y1):
    return db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))


report = []
die = db.Region(box(0, 0, width, height))
keepout = db.Region(box(*arguments.keepout)) if arguments.keepout else db.Region()
level = die - keepout

# outlines of the macros that own whole layers
macros = db.Region()
if arguments.macros:
    targets = [cell.cell_index() for cell in layout.each_cell() if re.fullmatch(arguments.macros[0], cell.name)]
    iterator = top.begin_instances_rec()
    iterator.targets = targets
    while not iterator.at_end():
        placed = iterator.trans() * iterator.current_inst_element().specific_cplx_trans()
        macros.insert(iterator.inst_cell().bbox().transformed(placed))
        iterator.next()
    report.append(f"{macros.count()} macros matching {arguments.macros[0]} own {' '.join(arguments.macros[1:])}")

# pin shapes by layer, from the abstract
pins = {}
for section in re.findall(r"^  PIN .*?^  END \S+", head, re.M | re.S):
    layer = None
    for line in section.splitlines():
        if match := re.match(r"\s*LAYER\s+(\w+)", line):
            layer = match[1]
        elif match := re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line):
            pins.setdefault(layer, db.Region()).insert(box(*map(float, match.groups())))

obstructions = {}
for name, rects in raw_rects.items():
    region = db.Region()
    for rect in rects:
        region.insert(box(*rect))
    obstructions[name] = region & die

# reserved corridors
#
# The pins and the obstructions on Metal1 to Metal3 stay the layout tool's. A reserved layer is
# obstructed except for a corridor of the given half-width along each line, wherever the GDS holds
# no metal in it; the outlines of the macros that --macros names count as metal on the layers that
# it lists. The obstruction gets the layer's width as its design rule width, so that a router
# spaces its wires from it as from a narrow wire. --open drops a layer's obstruction.
reserved = {name: (float(pitch), float(half)) for name, pitch, half in
            zip(arguments.reserved[0::3], arguments.reserved[1::3], arguments.reserved[2::3])}
for name, (pitch, half) in reserved.items():
    rule = rules[name]
    vertical = rule["direction"] == "VERTICAL"
    length = width if vertical else height
    corridors = db.Region()
    lines = []
    for index in range(0, int(math.floor(length / pitch + 1e-6)) + 1):
        centre = index * pitch
        lines.append(centre)
        if vertical:
            corridors.insert(box(centre - half, 0, centre + half, height))
        else:
            corridors.insert(box(0, centre - half, width, centre + half))
    corridors &= level

    metal = db.Region()
    for number, datatype in numbers[name]:
        index = layout.find_layer(number, datatype)
        if index is not None:
            metal.insert(top.begin_shapes_rec(index))
    if name in arguments.macros[1:]:
        metal += macros
    closed = db.Region()
    margin = round(rule["spacing"] / dbu)
    for polygon in (corridors & metal).each():
        extent = polygon.bbox()
        if vertical:
            centre = round(extent.center().x * dbu / pitch) * pitch
            closed.insert(db.Box(round((centre - half) / dbu), extent.bottom - margin, round((centre + half) / dbu), extent.top + margin))
        else:
            centre = round(extent.center().y * dbu / pitch) * pitch
            closed.insert(db.Box(extent.left - margin, round((centre - half) / dbu), extent.right + margin, round((centre + half) / dbu)))
    opened = corridors - closed
    blocked = level - opened
    if name in pins:
        blocked -= pins[name].sized(margin)
    obstructions[name] = blocked
    total = corridors.area() * dbu * dbu
    free = opened.area() * dbu * dbu
    report.append(f"{name}: {len(lines)} reserved lines every {pitch} um, corridors {2 * half:.3f} um wide, "
                  f"{100.0 * free / total:.2f}% of their area open, {closed.count()} closed pieces")

for name in arguments.open:
    obstructions.pop(name, None)
    report.append(f"{name}: no obstruction, open between its pins")

# cipher keep-out on every layer up to TopMetal1, and the L as the outline for placement
if arguments.keepout:
    for name in [name for name in rules if name.startswith("Metal") or name == "TopMetal1"]:
        obstructions[name] = obstructions.get(name, db.Region()) | keepout
    report.append(f"cipher keep-out {' '.join(f'{value:g}' for value in arguments.keepout)} obstructed on Metal1 to TopMetal1")


def um(value):
    return f"{value * dbu:.3f}".rstrip("0").rstrip(".")


order = [name for name in rules if name in obstructions]
out = ["  OBS"]
if arguments.keepout:
    out.append("    LAYER OVERLAP ;")
    for piece in level.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
        extent = piece.bbox()
        out.append(f"      RECT {um(extent.left)} {um(extent.bottom)} {um(extent.right)} {um(extent.top)} ;")
for name in order:
    mode = db.Polygon.TD_vtrapezoids if rules[name]["direction"] == "VERTICAL" else db.Polygon.TD_htrapezoids
    pieces = obstructions[name].merged().decompose_trapezoids_to_region(mode)
    rule = f" DESIGNRULEWIDTH {rules[name]['width']:g}" if name in reserved else ""
    out.append(f"    LAYER {name}{rule} ;")
    for piece in pieces.each():
        extent = piece.bbox()
        out.append(f"      RECT {um(extent.left)} {um(extent.bottom)} {um(extent.right)} {um(extent.top)} ;")
    report.append(f"{name}: {pieces.count()} obstruction rectangles")
out.append("  END")

with open(arguments.output, "w") as lef:
    lef.write(head + "\n" + "\n".join(out) + "\n" + tail)
with open(arguments.report, "w") as file:
    file.write("\n".join(report) + "\n")
print("\n".join(report))
