#!/usr/bin/env python3

import re
import sys

from defread import fail, read_def

USAGE = "usage: check_slvt.py DEF|NETLIST [LIMIT_PCT]"

CELL = re.compile(r"\w+_ASAP7_75t_(L|R|SL|SRAM)")


def masters_of_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text, re.MULTILINE)


def main(argv):
    if len(argv) not in (1, 2):
        fail(USAGE)
    limit = float(argv[1]) if len(argv) == 2 else 25.0
    if argv[0].endswith(".def"):
        masters = [master for master, _ in read_def(argv[0])["components"].values()]
    else:
        masters = masters_of_netlist(argv[0])
    # Fill, decap and tap cells carry no logic and are not counted.
    counts = {}
    physical = 0
    for master in masters:
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            physical += 1
            continue
        match = CELL.fullmatch(master)
        if match:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
        elif master.startswith(("DFF", "SDF", "INV", "BUF", "NAND", "NOR")):
            fail(f"cell {master} has no threshold suffix")
    total = sum(counts.values())
    if total == 0:
        fail(f"no standard cells in {argv[0]}")
    share = 100.0 * counts.get("SL", 0) / total
    summary = ", ".join(f"{vt} {counts.get(vt, 0)}" for vt in ("L", "R", "SL")) + f"; {physical} fill and tap cells left out"
    if share > limit:
        fail(f"SLVT {share:.1f}% of {total} cells ({summary}) is above {limit:.0f}%")
    print(f"PASS SLVT {share:.1f}% of {total} cells ({summary}), limit {limit:.0f}%")


if __name__ == "__main__":
    main(sys.argv[1:])
