#!/usr/bin/env python3
"""Holds a level's routed result to the landing rules: every macro placed
inside the die without overlap, both supplies connected to every cell, every
net with two or more pins routed, no router DRC violation, and no negative
slack in the flow's final timing report unless signoff/pending lists it.

usage: check_flow.py NAME FINAL_DEF REPORTS_DIR PENDING LEF..
"""

import re
import sys

from defread import fail, read_lef_sizes

MACROS = {"fakeregfile_64x64", "asrc_lane"}
failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


def pending_rows(path):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split(None, 1)
        if len(words) < 2:
            fail(f"{path}:{number}: a row needs a key and its reason: {text}")
        # Keys without a colon are the project's own checks, not sign-off's.
        rows.append(words[0])
    return rows


def listed(rows, name, check_name):
    # A row of the configuration's name also covers its variants (asrc covers asrc-b).
    names = {name, name.split("-")[0]}
    prefixes = [f"{each}:{check_name}" for each in names]
    return any(row == prefix or row.startswith(prefix + ":") for row in rows for prefix in prefixes)


def scan_def(path):
    """Die, macro placements, supply connections and routing state of nets."""
    die = None
    macros = []
    supplies = {}
    unrouted = []
    nets = 0
    section = None
    current = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", text)]
                if len(values) != 4:
                    fail(f"{path}:{number}: cannot parse: {text}")
                die = values
                continue
            if re.match(r"^(COMPONENTS|SPECIALNETS|NETS) \d+ ;$", text):
                section = text.split()[0]
                continue
            if text.startswith("END "):
                if section == "NETS" and current is not None:
                    fail(f"{path}:{number}: net {current['name']} has no ';'")
                section = None
                continue
            if section == "COMPONENTS" and text.startswith("- "):
                words = text.split()
                if len(words) < 3:
                    fail(f"{path}:{number}: cannot parse: {text}")
                if words[2] in MACROS:
                    match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                    macros.append((words[1], words[2], match and (int(match.group(2)), int(match.group(3)), match.group(4))))
            elif section == "SPECIALNETS" and text.startswith("- "):
                name = text.split()[1]
                supplies[name] = "( * " in text
            elif section == "NETS":
                if text.startswith("- "):
                    current = {"name": text.split()[1], "pins": 0, "routed": False}
                    nets += 1
                if current is not None:
                    current["pins"] += len(re.findall(r"\( *[^ ()]+ +[^ ()]+ *\)", text.split("+")[0] if "ROUTED" in text else text))
                    if "ROUTED" in text:
                        current["routed"] = True
                    if text.endswith(";"):
                        if current["pins"] >= 2 and not current["routed"]:
                            unrouted.append(current["name"])
                        current = None
    if die is None:
        fail(f"{path}: no DIEAREA")
    if nets == 0:
        fail(f"{path}: no nets")
    return die, macros, supplies, unrouted, nets


def violations(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found = re.findall(r"^\S+.*?(-?\d+\.\d+) \(VIOLATED\)$", text, re.MULTILINE)
    if not found and "No paths found." not in text and "(MET)" not in text:
        fail(f"{path}: neither violations nor 'No paths found.'")
    return [float(value) for value in found]


def main(argv):
    if len(argv) < 5:
        fail(__doc__.strip().splitlines()[-1])
    name, final_def, reports, pending, lefs = argv[0], argv[1], argv[2], argv[3], argv[4:]
    rows = pending_rows(pending)
    sizes = read_lef_sizes(lefs)[0]
    die, macros, supplies, unrouted, nets = scan_def(final_def)

    # MACROS
    boxes = []
    for instance, master, place in macros:
        check(place is not None, f"macro {instance} is not placed")
        if place is None:
            continue
        if master not in sizes:
            fail(f"macro {instance} has master {master}, which no LEF given has")
        width, height = (round(size * 1000) for size in sizes[master])
        x, y, orient = place
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        check(die[0] <= box[0] and die[1] <= box[1] and box[2] <= die[2] and box[3] <= die[3],
              f"macro {instance} lies outside the die")
        for other, other_box in boxes:
            overlap = min(box[2], other_box[2]) > max(box[0], other_box[0]) and min(box[3], other_box[3]) > max(box[1], other_box[1])
            check(not overlap, f"macros {instance} and {other} overlap")
        boxes.append((instance, box))

    # SUPPLIES
    for supply in ("VDD", "VSS"):
        check(supplies.get(supply) is True, f"supply {supply} is missing or not connected to every cell")

    # ROUTING
    check(not unrouted, f"{len(unrouted)} nets of {nets} are not routed, e.g. {', '.join(unrouted[:3])}")
    try:
        drc = open(f"{reports}/5_route_drc.rpt").read()
    except OSError as error:
        fail(f"cannot read the router's DRC report: {error}")
    markers = len(re.findall(r"violation type", drc, re.IGNORECASE))
    check(markers == 0 or listed(rows, name, "routing"), f"{markers} router DRC violations")

    # SLACK
    setup = violations(f"{reports}/6_final_timing.rpt.setup_violators")
    hold = violations(f"{reports}/6_final_timing.rpt.hold_violators")
    worst = min(setup + hold, default=0.0)
    check(not (setup or hold) or listed(rows, name, "slack"),
          f"negative slack on {len(setup)} setup and {len(hold)} hold endpoints (worst {worst:.2f} ps), not listed in {pending}")

    print(f"{name}: {len(macros)} macros, {nets} nets, {len(unrouted)} unrouted, {markers} DRC markers, "
          f"{len(setup)} setup and {len(hold)} hold violations (worst {worst:.2f} ps)")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS {name} routed result")


if __name__ == "__main__":
    main(sys.argv[1:])
