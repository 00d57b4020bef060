#!/usr/bin/env python3
# usage: abstract_pins.py LEF EDGE
# The abstract writes the block's own wires within EDGE um of its outline as
# obstruction, those of the signal pins' nets too. A wire of the parent that
# ends on a pin then sees that net's next shape as a foreign line end and
# breaks the end-of-line keep-out. Each obstruction shape on a pin's layer that
# touches the pin, directly or through other such shapes, and lies wholly
# within the edge strip, is the pin's own net and is moved into the pin.
import re
import sys
from collections import defaultdict

BUCKET = 1.0


def fail(message):
    sys.exit(f"abstract_pins.py: {message}")


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def buckets(rect):
    for column in range(int(rect[0] // BUCKET), int(rect[2] // BUCKET) + 1):
        for row in range(int(rect[1] // BUCKET), int(rect[3] // BUCKET) + 1):
            yield column, row


if len(sys.argv) != 3:
    fail("usage: abstract_pins.py LEF EDGE")
path, edge = sys.argv[1], float(sys.argv[2])
lines = open(path).read().split("\n")

# MACRO OUTLINE
size = next((re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line) for line in lines if re.match(r"\s*SIZE\s", line)), None)
if not size:
    fail(f"no SIZE in {path}")
width, height = float(size.group(1)), float(size.group(2))
inner = (edge, edge, width - edge, height - edge)

# PINS AND OBSTRUCTIONS
pins = {}
obstruction = []
section = None
pin = None
use = None
layer = None
obs_start = obs_end = None
for number, line in enumerate(lines):
    words = line.split()
    if not words:
        continue
    if words[0] == "PIN":
        pin, use, section = words[1], "SIGNAL", "pin"
        pins[pin] = {"use": use, "rects": [], "port_end": None}
    elif words[0] == "USE" and section == "pin":
        pins[pin]["use"] = words[1]
    elif words[0] == "END" and section == "pin" and len(words) == 1:
        pins[pin]["port_end"] = number
    elif words[0] == "END" and section == "pin" and len(words) == 2 and words[1] == pin:
        section = None
    elif words[0] == "OBS":
        section, obs_start = "obs", number
    elif words[0] == "END" and section == "obs":
        section, obs_end = None, number
    elif words[0] == "LAYER":
        layer = words[1]
    elif words[0] == "RECT":
        try:
            rect = tuple(float(value) for value in words[1:5])
        except ValueError:
            fail(f"{path}:{number + 1}: cannot read {line.strip()}")
        if section == "pin":
            pins[pin]["rects"].append((layer, rect))
        elif section == "obs":
            obstruction.append((layer, rect, number))
        else:
            fail(f"{path}:{number + 1}: shape outside a pin or the obstruction")
if obs_start is None or obs_end is None:
    fail(f"no obstruction section in {path}")

# CANDIDATES
# Only shapes within the edge strip; the closed inside and the shapes that
# reach into it stay obstruction.
index = defaultdict(list)
for position, (layer, rect, number) in enumerate(obstruction):
    inside = rect[0] < inner[2] and inner[0] < rect[2] and rect[1] < inner[3] and inner[1] < rect[3]
    if not inside:
        for key in buckets(rect):
            index[(layer, key)].append(position)

# CONNECTED SHAPES OF EACH PIN
moved = {}
for name, data in pins.items():
    if data["use"] != "SIGNAL":
        continue
    queue = list(data["rects"])
    while queue:
        layer, rect = queue.pop()
        for key in buckets(rect):
            for position in index.get((layer, key), []):
                other_layer, other, number = obstruction[position]
                if not touches(rect, other):
                    continue
                if position in moved:
                    # Two pins that reach one shape would be shorted in the block.
                    if moved[position] != name:
                        fail(f"shape at line {number + 1} touches both {moved[position]} and {name}")
                    continue
                moved[position] = name
                queue.append((other_layer, other))

# REWRITE
added = defaultdict(list)
for position, name in moved.items():
    layer, rect, _ = obstruction[position]
    if (layer, rect) not in pins[name]["rects"]:
        added[name].append((layer, rect))
dropped = {obstruction[position][2] for position in moved}
insert = {}
for name, shapes in added.items():
    text = []
    for layer in sorted({layer for layer, _ in shapes}):
        text.append(f"      LAYER {layer} ;")
        for shape_layer, rect in sorted(shapes):
            if shape_layer == layer:
                text.append("        RECT  " + " ".join(f"{value:g}" for value in rect) + " ;")
    insert[pins[name]["port_end"]] = text
output = []
for number, line in enumerate(lines):
    if number in insert:
        output.extend(insert[number])
    if number in dropped:
        continue
    output.append(line)

# An obstruction section with no shape left under a layer is still valid LEF.
open(path, "w").write("\n".join(output))
print(f"ABSTRACT PINS: {len(moved)} edge shapes moved into {len(added)} pins, "
      f"{len(obstruction) - len(moved)} obstruction shapes left")
