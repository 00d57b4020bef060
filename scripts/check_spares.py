#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter, defaultdict

REGISTER = re.compile(r"^(SDF|DFF)")


def fail(messages):
    for message in messages[:40]:
        print(f"FAIL {message}")
    if len(messages) > 40:
        print(f"FAIL and {len(messages) - 40} more")
    sys.exit(1)


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail([f"cannot read {path}: {error}"])


def read_mix(path):
    """The group mix from the flow's settings: kind, master and count, and the tie cell."""
    text = read_text(path).replace("\\\n", " ")
    mix = re.search(r"^export SPARE_MIX\s*=\s*(.+)$", text, re.M)
    tie = re.search(r"^export SPARE_TIE\s*=\s*(\S+)\s*$", text, re.M)
    if not mix or not tie:
        fail([f"{path}: no SPARE_MIX or SPARE_TIE"])
    cells = {}
    for entry in mix.group(1).split():
        kind, master, count = entry.split(":")
        for index in range(int(count)):
            cells[f"{kind}{index}"] = master
    cells["tie"] = tie.group(1)
    return cells


def read_record(path):
    record = {"reach": None, "rows": None, "regions": {}, "groups": {}}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "reach" and len(words) == 2:
                record["reach"] = float(words[1])
            elif words[0] == "rows" and len(words) == 2:
                record["rows"] = int(words[1])
            elif words[0] == "region" and len(words) >= 6 and (len(words) - 2) % 4 == 0:
                values = [float(word) for word in words[2:]]
                record["regions"][words[1]] = [values[i:i + 4] for i in range(0, len(values), 4)]
            elif words[0] == "group" and len(words) == 5:
                record["groups"][words[1]] = {"region": words[2], "origin": (float(words[3]), float(words[4])), "cells": {}}
            elif words[0] == "cell" and len(words) == 4 and words[1] in record["groups"]:
                kind = words[2][len(words[1]) + 1:]
                record["groups"][words[1]]["cells"][kind] = (words[2], words[3])
            else:
                raise ValueError("unknown line")
        except ValueError as error:
            fail([f"{path}:{number}: cannot parse ({error}): {line}"])
    if record["reach"] is None or record["rows"] is None or not record["groups"]:
        fail([f"{path}: no reach, rows or group"])
    return record


def read_lef(paths):
    """Width, height and signal pin directions of every MACRO."""
    masters = {}
    for path in paths:
        macro = pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                masters[macro] = {"size": None, "pins": {}}
            elif macro and words[0] == "SIZE":
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
                masters[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif macro and pin and words[0] == "DIRECTION":
                masters[macro]["pins"][pin]["direction"] = words[1]
            elif macro and pin and words[0] == "USE":
                masters[macro]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return masters


def read_def(path):
    """Components with master, status and place, and each net's connections and use."""
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        fail([f"{path}: no UNITS statement"])
    dbu = int(units.group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail([f"{path}: no COMPONENTS section"])
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail([f"{path}: cannot parse component: {statement.strip()[:100]}"])
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                place = (word, int(words[index + 2]) / dbu, int(words[index + 3]) / dbu, words[index + 5])
        components[words[1]] = (words[2], place)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail([f"{path}: no NETS section"])
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            fail([f"{path}: cannot parse net: {statement.strip()[:100]}"])
        head = statement.split("+", 1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        nets[words[1]] = {"pins": pins, "use": use.group(1) if use else "SIGNAL"}
    return components, nets


def read_scan_flops(path):
    flops = set()
    for line in read_text(path).splitlines():
        words = line.split()
        if words and words[0] == "flop":
            flops.add(words[1])
    if not flops:
        fail([f"{path}: no scan flop"])
    return flops


def centre(components, masters, name):
    master, place = components[name]
    width, height = masters[master]["size"]
    return place[1] + width / 2, place[2] + height / 2


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a routed level against their record.")
    parser.add_argument("def_file")
    parser.add_argument("record")
    parser.add_argument("--mix", required=True, help="the flow's spare settings (SPARE_MIX, SPARE_TIE)")
    parser.add_argument("--scan", required=True, help="the level's scan chain record")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--used", help="the edits of a metal-only change, whose spares may leave their tie net")
    args = parser.parse_args()

    # Pins that a metal-only change moved off the tie nets
    changed = {}
    if args.used:
        text = read_text(args.used)
        changed = {(instance, pin): net for instance, pin, net in
                   re.findall(r"\[list \{([^}]*)\} (\w+) \{([^}]*)\}\]", text)}
        if not changed:
            fail([f"{args.used}: no connection read"])
    used = {instance for instance, _ in changed}

    mix = read_mix(args.mix)
    record = read_record(args.record)
    masters = read_lef(args.lef)
    components, nets = read_def(args.def_file)
    scan_flops = read_scan_flops(args.scan)
    errors = []

    # Nets of each spare pin
    spare_names = {name for group in record["groups"].values() for name, _ in group["cells"].values()}
    pin_nets = {}
    for net_name, net in nets.items():
        for instance, pin in net["pins"]:
            if instance in spare_names:
                pin_nets[(instance, pin)] = net_name

    counts = defaultdict(Counter)
    flops = []
    missing = sorted(set(mix.values()) - set(masters))
    if missing:
        fail([f"spare master {master} is in no LEF given" for master in missing])
    row_height = masters[mix["tie"]]["size"][1]
    group_width = sum(masters[master]["size"][0] for master in mix.values())
    for group_name, group in sorted(record["groups"].items()):
        kinds = {kind: master for kind, (_, master) in group["cells"].items()}
        if kinds != mix:
            errors.append(f"{group_name}: cells {sorted(kinds.items())} are not the mix")
        boxes = record["regions"].get(group["region"], [])
        if group["region"] != "open" and not boxes:
            errors.append(f"{group_name}: region {group['region']} is not in the record")
        tie_name = group["cells"].get("tie", (None,))[0]
        tie_net = pin_nets.get((tie_name, "L")) if tie_name else None
        if tie_net is None:
            errors.append(f"{group_name}: tie cell {tie_name} drives no net")
        group_x, group_y = group["origin"]
        for kind, (name, master) in group["cells"].items():
            if name not in components:
                errors.append(f"{name}: not in the layout")
                continue
            placed_master, place = components[name]
            counts[group["region"]][master] += 1
            if placed_master != master:
                errors.append(f"{name}: is {placed_master}, recorded as {master}")
                continue
            if master not in masters:
                errors.append(f"{name}: master {master} is in no LEF given")
                continue
            if place is None or place[0] != "FIXED":
                errors.append(f"{name}: not fixed ({place})")
                continue
            width, height = masters[master]["size"]
            x1, y1 = place[1], place[2]
            if not any(abs(y1 - group_y - row * row_height) < 1e-3 for row in range(record["rows"])) or x1 < group_x - 1e-3 \
                    or x1 + width > group_x + group_width + 1e-3:
                errors.append(f"{name}: at ({x1:.3f}, {y1:.3f}), away from its group at ({group_x:.3f}, {group_y:.3f})")
            if boxes and not any(x1 >= b[0] - 1e-3 and y1 >= b[1] - 1e-3 and x1 + width <= b[2] + 1e-3
                                 and y1 + height <= b[3] + 1e-3 for b in boxes):
                errors.append(f"{name}: at ({x1:.3f}, {y1:.3f}), outside region {group['region']}")
            for pin, info in masters[master]["pins"].items():
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net_name = pin_nets.get((name, pin))
                if (name, pin) in changed:
                    if net_name != changed[(name, pin)]:
                        errors.append(f"{name}/{pin}: on {net_name}, not on {changed[(name, pin)]} as the change has it")
                    continue
                if kind == "tie" or info["direction"] == "OUTPUT":
                    if kind != "tie" and net_name is not None and len(nets[net_name]["pins"]) > 1:
                        errors.append(f"{name}/{pin}: output drives net {net_name}")
                    continue
                if net_name is None:
                    errors.append(f"{name}/{pin}: input is not connected")
                elif net_name != tie_net:
                    errors.append(f"{name}/{pin}: input on {net_name}, not on its tie net {tie_net}")
                if net_name is not None and nets[net_name]["use"] == "CLOCK":
                    errors.append(f"{name}/{pin}: on clock net {net_name}")
            if name in scan_flops:
                errors.append(f"{name}: on a scan chain")
            if REGISTER.match(master) and name not in used:
                flops.append(centre(components, masters, name))
        if tie_net is not None:
            strangers = [f"{i}/{p}" for i, p in nets[tie_net]["pins"] if i not in spare_names]
            if strangers:
                errors.append(f"{group_name}: tie net {tie_net} also reaches {', '.join(strangers[:3])}")

    # Reach: every register of the level to its nearest spare flip-flop
    furthest = (0.0, None)
    registers = 0
    for name, (master, place) in components.items():
        if name in spare_names or not REGISTER.match(master) or place is None:
            continue
        if master not in masters:
            errors.append(f"{name}: master {master} is in no LEF given")
            continue
        registers += 1
        x, y = centre(components, masters, name)
        nearest = min((abs(x - fx) + abs(y - fy) for fx, fy in flops), default=float("inf"))
        if nearest > furthest[0]:
            furthest = (nearest, name)
    if registers == 0:
        errors.append("no register in the layout")
    unknown = sorted(instance for instance in used if instance not in components)
    if unknown:
        errors.append(f"the change names cells that are not in the layout: {', '.join(unknown[:3])}")
    if furthest[0] > record["reach"] and not used:
        errors.append(f"register {furthest[1]} is {furthest[0]:.1f} um from a spare flip-flop, over {record['reach']:.1f} um")
    if errors:
        fail(errors)

    kinds = sorted({master for counter in counts.values() for master in counter})
    print("Region      Groups  " + "  ".join(kind.split("_")[0] for kind in kinds))
    for region in sorted(counts):
        groups = sum(1 for group in record["groups"].values() if group["region"] == region)
        print(f"{region:<12}{groups:>6}  " + "  ".join(f"{counts[region][kind]:>{len(kind.split('_')[0])}}" for kind in kinds))
    cells = sum(sum(counter.values()) for counter in counts.values())
    if used:
        taken = Counter(components[name][0] for name in used if name in spare_names)
        print("Taken by the change: " + ", ".join(f"{count} {master.split('_')[0]}" for master, count in sorted(taken.items())))
        print(f"PASS {len(record['groups'])} spare groups, {cells} cells, {len(used & spare_names)} wired as the change has "
              f"them, every other input tied, no other output loaded, clock net or scan chain; {registers} registers, "
              f"furthest {furthest[0]:.1f} um from a free spare flip-flop ({furthest[1]}), placed for {record['reach']:.1f} um")
        return
    print(f"PASS {len(record['groups'])} spare groups, {cells} cells, every input tied, no output loaded, none on a clock "
          f"net or scan chain; {registers} registers, furthest {furthest[0]:.1f} um from a spare flip-flop "
          f"({furthest[1]}), limit {record['reach']:.1f} um")


if __name__ == "__main__":
    main()
