#!/usr/bin/env python3

import sys

from defread import fail, read_def, read_lef_sizes

USAGE = "usage: check_utilization.py DEF TARGET LEF.."

# Spare cells are put in for later changes, and the target holds for the logic
SPARE_PREFIX = "spare_"


def utilization(design, sizes):
    die = design["die"]
    dbu = design["dbu"]
    area = 0.0
    spare_area = 0.0
    for name, (master, place) in design["components"].items():
        if master not in sizes:
            fail(f"component {name} has master {master}, which no LEF given has")
        width, height = sizes[master]
        if name.startswith(SPARE_PREFIX):
            spare_area += width * height
        else:
            area += width * height
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / dbu / dbu
    if area == 0.0:
        fail("no components in the DEF")
    return area / die_area, (area + spare_area) / die_area


def main(argv):
    if len(argv) < 3:
        fail(USAGE)
    design = read_def(argv[0])
    try:
        target = float(argv[1])
    except ValueError:
        fail(f"target {argv[1]} is not a number")
    sizes, _, _ = read_lef_sizes(argv[2:])
    value, with_spares = utilization(design, sizes)
    if value > target:
        fail(f"{design['name']} utilization {100 * value:.1f}% is above {100 * target:.1f}%")
    print(f"PASS {design['name']} utilization {100 * value:.1f}% (target {100 * target:.1f}%), "
          f"{100 * with_spares:.1f}% with spare cells")


if __name__ == "__main__":
    main(sys.argv[1:])
