#!/usr/bin/env python3
# usage: abstract_cuts.py LEF DEF TECH_LEF EDGE
# The abstract holds no cut layers, so the parent's router, dropping a via onto
# a pin or a wire near the block's edge, cannot see the block's own cuts beside
# it and breaks the cut spacing. Every cut of the block's routing and supply
# grid within EDGE um of its outline is written into the abstract's obstruction
# on its cut layer, each cut as it is: a row of cuts written as one shape would
# also close the gaps between them, where the parent's wires may pass.
import re
import sys
from collections import defaultdict


def fail(message):
    sys.exit(f"abstract_cuts.py: {message}")


if len(sys.argv) != 5:
    fail("usage: abstract_cuts.py LEF DEF TECH_LEF EDGE")
lef_path, def_path, tech_path, edge = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])

# CUT LAYERS
tech = open(tech_path).read()
cut_layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+CUT\s*;", tech, re.M))
if not cut_layers:
    fail(f"no cut layers in {tech_path}")

# VIAS OF THE TECHNOLOGY, in um about their origin
vias = {}
for match in re.finditer(r"^VIA\s+(\S+)[^\n]*\n(.*?)^END\s+\1", tech, re.M | re.S):
    cuts, layer = [], None
    for line in match.group(2).split("\n"):
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer in cut_layers:
            cuts.append((layer, tuple(float(value) for value in words[1:5])))
    vias[match.group(1)] = cuts

# DEF
text = open(def_path).read()
units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
if not units or not die:
    fail(f"no UNITS or DIEAREA in {def_path}")
dbu = float(units.group(1))
x0, y0, x1, y1 = (int(value) / dbu for value in die.groups())


def section(name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    return found.group(1) if found else ""


# VIAS OF THE DEF, in um about their origin
for statement in section("VIAS").split(";"):
    words = statement.replace("(", " ").replace(")", " ").split()
    if len(words) < 2 or words[0] != "-":
        continue
    name, fields = words[1], words[2:]
    cuts = []
    if "VIARULE" in fields:
        def value(key, count):
            if key not in fields:
                return None
            at = fields.index(key)
            return fields[at + 1:at + 1 + count]
        # ROWCOL is optional in DEF and means one cut when left out.
        size, layers, spacing, rowcol = value("CUTSIZE", 2), value("LAYERS", 3), value("CUTSPACING", 2), \
            value("ROWCOL", 2) or ["1", "1"]
        if None in (size, layers, spacing):
            fail(f"via {name}: cannot read {statement.strip()}")
        if "PATTERN" in fields:
            fail(f"via {name}: cut patterns are not read")
        origin = [int(v) for v in (value("ORIGIN", 2) or ["0", "0"])]
        cut_x, cut_y = (int(v) for v in size)
        space_x, space_y = (int(v) for v in spacing)
        rows, columns = (int(v) for v in rowcol)
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        for row in range(rows):
            for column in range(columns):
                left = origin[0] - width / 2 + column * (cut_x + space_x)
                bottom = origin[1] - height / 2 + row * (cut_y + space_y)
                cuts.append((layers[1], (left / dbu, bottom / dbu, (left + cut_x) / dbu, (bottom + cut_y) / dbu)))
    else:
        at = 0
        while at < len(fields):
            if fields[at] == "+":
                at += 1
                continue
            if fields[at] == "RECT":
                layer = fields[at + 1]
                coordinates = fields[at + 2:at + 6]
                if layer in cut_layers:
                    cuts.append((layer, tuple(int(v) / dbu for v in coordinates)))
                at += 6
                continue
            fail(f"via {name}: cannot read {fields[at]} in {statement.strip()}")
    vias[name] = cuts

# CUTS PLACED IN THE NETS
inner = (x0 + edge, y0 + edge, x1 - edge, y1 - edge)
found = defaultdict(set)
placed = 0
for name in ("SPECIALNETS", "NETS"):
    for statement in section(name).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        point = [None, None]
        at = 0
        while at < len(tokens):
            token = tokens[at]
            if token == "(":
                close = tokens.index(")", at)
                values = tokens[at + 1:close]
                numeric = all(re.fullmatch(r"-?\d+|\*", value) for value in values)
                # A connection ( INSTANCE PIN ) or a patch after RECT is no point of the route.
                if numeric and (at == 0 or tokens[at - 1] != "RECT"):
                    if len(values) not in (2, 3):
                        fail(f"{def_path}: cannot read ( {' '.join(values)} )")
                    for axis in (0, 1):
                        if values[axis] != "*":
                            point[axis] = int(values[axis])
                at = close + 1
                continue
            if token in vias and point[0] is not None:
                placed += 1
                px, py = point[0] / dbu, point[1] / dbu
                for layer, (a, b, c, d) in vias[token]:
                    cut = (round(px + a, 4), round(py + b, 4), round(px + c, 4), round(py + d, 4))
                    within = cut[0] >= inner[0] and cut[1] >= inner[1] and cut[2] <= inner[2] and cut[3] <= inner[3]
                    if not within:
                        found[layer].add(cut)
            elif token in ("DO", "STEP"):
                fail(f"{def_path}: via arrays in the nets are not read")
            at += 1
if placed == 0:
    fail(f"no vias found in the nets of {def_path}")

# SHAPES, one a cut
shapes = {layer: sorted(cuts) for layer, cuts in found.items()}

# REWRITE
lines = open(lef_path).read().split("\n")
if any(re.match(rf"\s*LAYER\s+{re.escape(layer)}\s*;", line) for line in lines for layer in cut_layers):
    fail(f"{lef_path} already holds cut shapes")
obs = [number for number, line in enumerate(lines) if line.split() == ["OBS"]]
if len(obs) != 1:
    fail(f"{lef_path}: expected one obstruction section, found {len(obs)}")
end = next((number for number in range(obs[0] + 1, len(lines)) if lines[number].split() == ["END"]), None)
if end is None:
    fail(f"{lef_path}: obstruction section has no END")
text_out = []
for layer in sorted(shapes):
    text_out.append(f"      LAYER {layer} ;")
    for shape in shapes[layer]:
        text_out.append("        RECT  " + " ".join(f"{value:.4f}".rstrip("0").rstrip(".") for value in shape) + " ;")
lines[end:end] = text_out
open(lef_path, "w").write("\n".join(lines))
counts = ", ".join(f"{layer} {len(found[layer])}" for layer in sorted(shapes))
print(f"ABSTRACT CUTS: {placed} vias read, cuts within {edge} um of the edge: {counts}")
