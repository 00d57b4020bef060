#!/usr/bin/env python3

import argparse
import re
import sys

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
MAX_MESSAGES = 40


class DefError(Exception):
    pass


def fail(message):
    print(f"COMPARE PINS FAIL: {message}")
    sys.exit(1)


def rect(values):
    numbers = re.findall(r"-?\d+", values)
    if len(numbers) != 4:
        raise DefError(f"bad rectangle {values}")
    x1, y1, x2, y2 = (int(n) for n in numbers)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def transform(box, x, y, orient):
    """A shape of a pin, relative to its placement point, on the die."""
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    turned = {
        "N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "W": lambda a, b: (-b, a), "E": lambda a, b: (b, -a),
        "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b), "FW": lambda a, b: (b, a), "FE": lambda a, b: (-b, -a),
    }[orient]
    points = [turned(a, b) for a, b in corners]
    xs = [x + p[0] for p in points]
    ys = [y + p[1] for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


def statements(lines):
    """DEF statements of one section, each ending with ';'."""
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(" ".join(text).split())
            text = []
    if text:
        raise DefError(f"statement without ';': {' '.join(text)[:80]}")


def read_pin(statement):
    match = re.match(r"- (\S+) (.*);$", statement)
    if not match:
        raise DefError(f"cannot parse pin: {statement[:80]}")
    name, rest = match.group(1), match.group(2)
    pin = {"name": name, "use": "SIGNAL", "direction": None, "ports": []}
    port = None
    for option in re.split(r" ?\+ ", " " + rest)[1:]:
        words = option.split()
        key = words[0]
        if key == "NET":
            continue
        if key == "DIRECTION":
            pin["direction"] = words[1]
        elif key == "USE":
            pin["use"] = words[1]
        elif key == "SPECIAL":
            continue
        elif key == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif key == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer_match = re.fullmatch(r"LAYER (\S+)(?: (?:MASK|SPACING|DESIGNRULEWIDTH) \d+)? (\(.*\))", option.strip())
            if not layer_match:
                raise DefError(f"pin {name}: cannot parse shape '{option}'")
            port["shapes"].append((layer_match.group(1), rect(layer_match.group(2))))
        elif key in ("PLACED", "FIXED", "COVER"):
            place_match = re.fullmatch(r"\S+ \( (-?\d+) (-?\d+) \) (\S+)", option.strip())
            if not place_match or place_match.group(3) not in ORIENTATIONS or port is None:
                raise DefError(f"pin {name}: cannot parse placement '{option}'")
            port["place"] = (int(place_match.group(1)), int(place_match.group(2)), place_match.group(3))
        else:
            raise DefError(f"pin {name}: unknown option {key}")
    return pin


def read_blockage(statement):
    match = re.fullmatch(r"- (LAYER (\S+)|PLACEMENT)(.*?) RECT (\( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)) ;", statement)
    if not match:
        raise DefError(f"cannot parse blockage: {statement[:80]}")
    kind = "LAYER" if match.group(2) else "PLACEMENT"
    return (kind, match.group(2) or "", match.group(3).strip(), rect(match.group(4)))


def read_layout(path):
    """Units, die, pins and blockages of a DEF; other sections are skipped."""
    layout = {"path": path, "pins": {}, "blockages": []}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    section = None
    body = []
    try:
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        layout["units"] = int(words[3])
                    elif words[0] == "DIEAREA":
                        values = [int(v) for v in re.findall(r"-?\d+", line)]
                        if len(values) != 4:
                            raise DefError("the die is not a rectangle")
                        layout["die"] = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                    elif words[0] in ("PINS", "BLOCKAGES"):
                        section = words[0]
                        body = []
                elif words[0] == "END" and words[1:2] == [section]:
                    for statement in statements(body):
                        if section == "PINS":
                            pin = read_pin(statement)
                            if pin["name"] in layout["pins"]:
                                raise DefError(f"pin {pin['name']} appears twice")
                            layout["pins"][pin["name"]] = pin
                        else:
                            layout["blockages"].append(read_blockage(statement))
                    section = None
                else:
                    body.append(line)
    except (DefError, ValueError, IndexError) as error:
        fail(f"{path}: {error}")
    if section is not None:
        fail(f"{path}: no END {section}")
    for key in ("units", "die"):
        if key not in layout:
            fail(f"{path}: no {key.upper()} statement")
    if not layout["pins"]:
        fail(f"{path}: no pins")
    return layout


def boxes(pin):
    """Every shape of the pin on the die, as (layer, box)."""
    result = []
    for port in pin["ports"]:
        if port["place"] is None:
            return None
        x, y, orient = port["place"]
        result.extend((layer, transform(box, x, y, orient)) for layer, box in port["shapes"])
    return result


def side(pin, die):
    shapes = boxes(pin)
    if not shapes:
        return "unplaced"
    found = set()
    for _, box in shapes:
        if box[0] == die[0]:
            found.add("west")
        if box[2] == die[2]:
            found.add("east")
        if box[1] == die[1]:
            found.add("south")
        if box[3] == die[3]:
            found.add("north")
    if len(found) != 1:
        return "inside" if not found else "corner"
    return found.pop()


def microns(value, units):
    return f"{value / units:.3f}"


def describe(shapes, units):
    return ", ".join(f"{layer} ({' '.join(microns(v, units) for v in box)})" for layer, box in shapes)


def label(blockage, units):
    kind, layer, options, box = blockage
    words = [kind, layer, options, "(" + " ".join(microns(v, units) for v in box) + ")"]
    return " ".join(word for word in words if word)


def main():
    parser = argparse.ArgumentParser(description="Compare the pins and keep-out of a revised layout with its base.")
    parser.add_argument("base", help="final DEF of the base revision")
    parser.add_argument("revised", help="final DEF of the revision that gives up a strip at the north edge")
    parser.add_argument("--strip", type=float, required=True, help="share of the base height that the revision gives up")
    args = parser.parse_args()

    base = read_layout(args.base)
    revised = read_layout(args.revised)
    units = base["units"]
    failures = []

    # DIE
    if revised["units"] != units:
        fail(f"DEF units differ: {units} and {revised['units']}")
    die_a, die_b = base["die"], revised["die"]
    if (die_a[0], die_a[1], die_a[2]) != (die_b[0], die_b[1], die_b[2]):
        failures.append(f"west, south or east edge of the die moved: {describe([('die', die_a)], units)} against "
                        f"{describe([('die', die_b)], units)}")
    height_a = die_a[3] - die_a[1]
    height_b = die_b[3] - die_b[1]
    if height_b > (1.0 - args.strip) * height_a:
        failures.append(f"the revised die is {microns(height_b, units)} um high, more than {100 * (1.0 - args.strip):.0f}% "
                        f"of {microns(height_a, units)} um")

    # PINS
    signal_a = {n: p for n, p in base["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    signal_b = {n: p for n, p in revised["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(signal_a) - set(signal_b)):
        failures.append(f"pin {name} is missing from the revised layout")
    for name in sorted(set(signal_b) - set(signal_a)):
        failures.append(f"pin {name} is not in the base layout")

    counts = {"west": 0, "east": 0, "south": 0, "north": 0}
    north_a = []
    north_b = []
    for name in sorted(set(signal_a) & set(signal_b)):
        pin_a, pin_b = signal_a[name], signal_b[name]
        edge_a = side(pin_a, die_a)
        edge_b = side(pin_b, die_b)
        if edge_a not in counts:
            failures.append(f"pin {name} is not on one edge of the base die ({edge_a})")
            continue
        if edge_b != edge_a:
            failures.append(f"pin {name} is on the {edge_b} edge of the revised die, not the {edge_a}")
            continue
        if pin_a["direction"] != pin_b["direction"]:
            failures.append(f"pin {name} is {pin_b['direction']}, not {pin_a['direction']}")
        counts[edge_a] += 1
        if edge_a != "north":
            if boxes(pin_a) != boxes(pin_b) or pin_a["ports"] != pin_b["ports"]:
                failures.append(f"{edge_a} pin {name} moved or changed: {describe(boxes(pin_a), units)} against "
                                f"{describe(boxes(pin_b), units)}")
            continue

        # North pins keep their layer, shape and x, on the new edge.
        shapes_a = [(layer, box) for port in pin_a["ports"] for layer, box in port["shapes"]]
        shapes_b = [(layer, box) for port in pin_b["ports"] for layer, box in port["shapes"]]
        if shapes_a != shapes_b or [p["place"][2] for p in pin_a["ports"]] != [p["place"][2] for p in pin_b["ports"]]:
            failures.append(f"north pin {name} changed layer or shape: {describe(boxes(pin_a), units)} against "
                            f"{describe(boxes(pin_b), units)}")
        x_a = [(layer, box[0], box[2]) for layer, box in boxes(pin_a)]
        x_b = [(layer, box[0], box[2]) for layer, box in boxes(pin_b)]
        if x_a != x_b:
            failures.append(f"north pin {name} moved in x: {describe(boxes(pin_a), units)} against "
                            f"{describe(boxes(pin_b), units)}")
        north_a.append((min(box[0] for _, box in boxes(pin_a)), name))
        north_b.append((min(box[0] for _, box in boxes(pin_b)), name))

    order_a = [name for _, name in sorted(north_a)]
    order_b = [name for _, name in sorted(north_b)]
    if order_a != order_b:
        first = next(i for i, (a, b) in enumerate(zip(order_a, order_b)) if a != b)
        failures.append(f"north pins are out of order from position {first} on, west to east: "
                        f"{' '.join(order_b[first:first + 4])} in place of {' '.join(order_a[first:first + 4])}")

    # KEEP-OUT
    # Blockages that start at the die's south-west corner, as the floorplan
    # draws the keep-out.
    def keepout(layout):
        die = layout["die"]
        return sorted(b for b in layout["blockages"] if b[3][0] == die[0] and b[3][1] == die[1])

    keepout_a = keepout(base)
    keepout_b = keepout(revised)
    if not any(kind == "PLACEMENT" and "SOFT" not in options for kind, _, options, _ in keepout_a):
        failures.append("the base layout has no hard placement blockage at the south-west corner")
    for blockage in keepout_a:
        if blockage not in keepout_b:
            failures.append(f"keep-out blockage {label(blockage, units)} is missing from the revised layout or changed")
    for blockage in keepout_b:
        if blockage not in keepout_a:
            failures.append(f"keep-out blockage {label(blockage, units)} is not in the base layout")

    for message in failures[:MAX_MESSAGES]:
        print(f"COMPARE PINS FAIL: {message}")
    if len(failures) > MAX_MESSAGES:
        print(f"COMPARE PINS FAIL: and {len(failures) - MAX_MESSAGES} more")
    if failures:
        sys.exit(1)
    print(f"COMPARE PINS PASS: {counts['west']} west, {counts['east']} east and {counts['south']} south pins equal, "
          f"{counts['north']} north pins in order at the same x on the new edge; keep-out blockages equal: "
          f"{', '.join(label(b, units) for b in keepout_a)}; die height {microns(height_a, units)} to {microns(height_b, units)} um")


if __name__ == "__main__":
    main()
