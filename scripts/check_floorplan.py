#!/usr/bin/env python3

import math
import os
import re
import sys
import tomllib

from defread import covers, fail, overlaps, read_def, read_lef_sizes
from check_utilization import utilization

USAGE = "usage: check_floorplan.py DEF CONFIG LIMITS OUTLINE LEF.. [--reference DEF] [--routed]"

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


def read_config(path):
    settings = {}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    lines = re.sub(r"\\\n", " ", text).splitlines()
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        included = re.fullmatch(r"include\s+\$\(FLOW_DIR\)/(\S+)", text)
        if included:
            flow_dir = os.path.dirname(os.path.dirname(os.path.abspath(path)))
            settings.update(read_config(os.path.join(flow_dir, included.group(1))))
            continue
        match = re.fullmatch(r"export\s+(\w+)\s*(\?=|=|\+=)\s*(.*)", text)
        if not match:
            fail(f"{path}:{number}: cannot parse: {text}")
        settings[match.group(1)] = match.group(3).strip()
    return settings


def layer_index(name):
    if name not in LAYERS:
        fail(f"unknown layer {name}")
    return LAYERS.index(name)


def pin_box(pin):
    x, y, orient = pin["place"]
    if orient != "N" or not pin["layers"]:
        fail(f"pin with orientation {orient} or without a shape")
    (x1, y1), (x2, y2) = pin["layers"][0][1]
    return (x + x1, y + y1, x + x2, y + y2)


def side(pin, die):
    box = pin_box(pin)
    if box[0] == die[0]:
        return "west"
    if box[2] == die[2]:
        return "east"
    if box[1] == die[1]:
        return "south"
    if box[3] == die[3]:
        return "north"
    return "inside"


def expected_lane_side(name):
    if re.fullmatch(r"adc_clk|adc_data\[\d+\]", name):
        return "west"
    if re.fullmatch(r"eq_valid|eq_data\[\d+\]", name):
        return "east"
    return "north"


def expected_top_side(name):
    match = re.fullmatch(r"adc(\d)_(clk|data\[\d+\])", name)
    if match:
        return "west", int(match.group(1))
    match = re.fullmatch(r"eq(\d)_(valid|data\[\d+\])", name)
    if match:
        return "east", int(match.group(1))
    if re.fullmatch(r"scan_en|test_mode|scan_(in|out)\[\d+\]", name):
        return "south", None
    if re.fullmatch(r"s_axi_\w+(\[\d+\])?|core_clk|axi_clk|core_rst_n|axi_rst_n|adc\d_rst_n", name):
        return "north", None
    fail(f"port {name} has no side in the specification")


def main(argv):
    reference = None
    # The router's final DEF no longer carries the routing blockages, so on a
    # routed layout only its cells and wires are held out of the keep-out.
    routed = "--routed" in argv
    argv = [word for word in argv if word != "--routed"]
    if "--reference" in argv:
        position = argv.index("--reference")
        reference = argv[position + 1]
        argv = argv[:position] + argv[position + 2:]
    if len(argv) < 5:
        fail(USAGE)
    def_path, config_path, limits_path, outline = argv[0], argv[1], argv[2], argv[3]
    lefs = argv[4:]
    design = read_def(def_path)
    settings = read_config(config_path)
    try:
        limits = tomllib.load(open(limits_path, "rb"))
        top_layer = limits["routing"]["top_layer"]
        supply_layer = limits["routing"]["top_supply_layer"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read the routing limits in {limits_path}: {error}")
    sizes, lef_pins, lef_vias = read_lef_sizes(lefs)
    dbu = design["dbu"]
    die = design["die"]
    level = design["name"]
    if level not in ("asrc_lane", "asrc"):
        fail(f"unknown level {level}")

    # ROUTING LAYERS
    check(layer_index(settings.get("MAX_ROUTING_LAYER", "M9")) <= layer_index(top_layer),
          f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')} is above {top_layer}")
    for name, pin in design["pins"].items():
        for layer, _ in pin["layers"]:
            limit = supply_layer if pin["use"] in ("POWER", "GROUND") else top_layer
            check(layer_index(layer) <= layer_index(limit), f"pin {name} on {layer}, above {limit}")
    for net, layer, box, section in design["wires"]:
        limit = supply_layer if section == "SPECIALNETS" else top_layer
        layers = [layer]
        if layer.startswith("via:"):
            via = layer[4:]
            if via in design["vias"]:
                layers = [l for l in design["vias"][via] if l in LAYERS]
            elif via in lef_vias:
                layers = [l for l in lef_vias[via] if l in LAYERS]
            else:
                fail(f"via {via} of net {net} is in no VIAS section or LEF")
        for name in layers:
            check(layer_index(name) <= layer_index(limit), f"net {net} has a wire on {name}, above {limit}")

    # PIN SIDES AND ORDER
    signal_pins = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    if not signal_pins:
        fail("no signal pins in the DEF")
    lane_span = {}
    for name, pin in signal_pins.items():
        if pin["place"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        actual = side(pin, die)
        if level == "asrc_lane":
            check(actual == expected_lane_side(name), f"pin {name} on the {actual} edge, not the {expected_lane_side(name)}")
        else:
            wanted, lane = expected_top_side(name)
            check(actual == wanted, f"pin {name} on the {actual} edge, not the {wanted}")
            if lane is not None:
                low, high = lane_span.get((wanted, lane), (None, None))
                y = pin["place"][1]
                lane_span[(wanted, lane)] = (y if low is None else min(low, y), y if high is None else max(high, y))
    for edge in ("west", "east"):
        for lane in range(7):
            if (edge, lane) in lane_span and (edge, lane + 1) in lane_span:
                check(lane_span[(edge, lane)][1] < lane_span[(edge, lane + 1)][0],
                      f"{edge} pins of lane {lane} are not all south of lane {lane + 1}'s")

    # MACROS
    components = design["components"]
    if level == "asrc_lane":
        macros = {n: c for n, c in components.items() if c[0] == "fakeregfile_64x64"}
        check(len(macros) == 3, f"{len(macros)} register files, not 3")
        boxes = {}
        for name, (master, place) in macros.items():
            if place is None:
                failures.append(f"macro {name} is not placed")
                continue
            width, height = sizes[master]
            x, y, orient = place
            upright = orient in ("N", "S", "FN", "FS")
            check(upright, f"macro {name} is turned ({orient}), not upright")
            pin_x = [box[0] for boxes_of in lef_pins[master].values() for box in boxes_of]
            pins_west = max(pin_x) < width / 2
            faces_east = (orient in ("FN", "S")) == pins_west
            check(faces_east, f"macro {name} ({orient}) has its pin edge facing west")
            boxes[name] = (x, y, x + round(width * dbu), y + round(height * dbu))
        for name, box in boxes.items():
            channel = (box[2], box[1], box[2] + round(6.0 * dbu), box[3])
            for other, other_box in boxes.items():
                check(other == name or not overlaps(channel, other_box),
                      f"macro {other} lies in the 6 um channel at the pin edge of {name}")
        target = float(settings["LANE_UTILIZATION"])
        value, with_spares = utilization(design, sizes)
        print(f"lane utilization {100 * value:.1f}% (target {100 * target:.0f}%), {100 * with_spares:.1f}% with spare cells")
        check(value <= target, f"lane utilization {100 * value:.1f}% is above {100 * target:.0f}%")
    else:
        lanes = sorted((components[f"u_lane{n}"][1][1], n) for n in range(8) if f"u_lane{n}" in components)
        check(len(lanes) == 8, f"{len(lanes)} lanes, not 8")
        check([n for _, n in lanes] == list(range(8)), "lanes are not stacked in order from the south")
        for n in range(8):
            place = components.get(f"u_lane{n}", (None, None))[1]
            check(place is not None and place[2] == "N", f"u_lane{n} is not placed upright")

        # KEEP-OUT
        height_a = (die[3] - die[1]) / dbu
        if outline == "B":
            height_a /= 1.0 - float(settings["NORTH_RESERVE"])
        # Cells, pins and wires are held out of the keep-out as the flow draws
        # it, rounded up to whole sites and rows. The blockages only need to
        # cover the specification's box, less the placer's 0.6 um snap.
        width = float(settings["KEEPOUT_WIDTH"]) * (die[2] - die[0]) / dbu
        height = float(settings["KEEPOUT_HEIGHT"]) * height_a
        site_width, row_height = 0.054, 0.27
        drawn_width = site_width * math.ceil(round(width / site_width, 6))
        drawn_height = row_height * math.ceil(round(height / row_height, 6))
        keepout = (die[0], die[1], die[0] + round(drawn_width * dbu), die[1] + round(drawn_height * dbu))
        covered = (die[0], die[1], die[0] + round((width - 0.6) * dbu), die[1] + round((height - 0.6) * dbu))
        print(f"keep-out {width:.3f} x {height:.3f} um, {drawn_width:.3f} x {drawn_height:.3f} um as drawn")
        check(any(kind == "PLACEMENT" and not soft and covers(box, covered) for kind, _, box, soft in design["blockages"]),
              "no hard placement blockage covers the keep-out")
        for layer in () if routed else ("M1", "M2", "M3", "M4", "M5", "M6"):
            check(any(kind == "LAYER" and name == layer and covers(box, covered) for kind, name, box, _ in design["blockages"]),
                  f"no {layer} routing blockage covers the keep-out")
        for name, (master, place) in components.items():
            if place is None:
                continue
            if master not in sizes:
                fail(f"component {name} has master {master}, which no LEF given has")
            w, h = sizes[master]
            box = (place[0], place[1], place[0] + round(w * dbu), place[1] + round(h * dbu))
            check(not overlaps(box, keepout), f"cell {name} lies in the keep-out")
        for net, layer, box, _ in design["wires"]:
            layers = [layer]
            if layer.startswith("via:"):
                layers = list(design["vias"].get(layer[4:], lef_vias.get(layer[4:], set())))
            if any(l in ("M1", "M2", "M3", "M4", "M5", "M6") for l in layers):
                check(not overlaps(box, keepout), f"net {net} has an M1 to M6 wire in the keep-out")
        for name, pin in signal_pins.items():
            if pin["place"]:
                check(not overlaps(pin_box(pin), keepout), f"pin {name} lies in the keep-out")

    # REVISION B AGAINST A
    if reference:
        base = read_def(reference)
        for name, pin in signal_pins.items():
            wanted = expected_top_side(name)[0] if level == "asrc" else expected_lane_side(name)
            other = base["pins"].get(name)
            if other is None:
                failures.append(f"pin {name} is missing from {reference}")
            elif wanted != "north":
                check(pin["place"][:2] == other["place"][:2], f"pin {name} moved from {other['place'][:2]} to {pin['place'][:2]}")
        north = sorted((p["place"][0], n) for n, p in signal_pins.items() if side(p, die) == "north")
        base_north = sorted((p["place"][0], n) for n, p in base["pins"].items()
                            if p["use"] not in ("POWER", "GROUND") and p["place"] and side(p, base["die"]) == "north")
        check([n for _, n in north] == [n for _, n in base_north], "north pins are not in the order of the reference")

    for message in failures[:40]:
        print(f"FAIL {message}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    if failures:
        sys.exit(1)
    print(f"PASS {level} floorplan: {len(signal_pins)} pins, {len(components)} components")


if __name__ == "__main__":
    main(sys.argv[1:])
