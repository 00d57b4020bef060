#!/usr/bin/env python3

import sys

from defread import fail, read_def, read_lef_sizes

USAGE = "usage: check_utilization.py DEF TARGET LEF.."


def utilization(design, sizes):
    die = design["die"]
    dbu = design["dbu"]
    area = 0.0
    for name, (master, place) in design["components"].items():
        if master not in sizes:
            fail(f"component {name} has master {master}, which no LEF given has")
        width, height = sizes[master]
        area += width * height
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / dbu / dbu
    if area == 0.0:
        fail("no components in the DEF")
    return area / die_area


def main(argv):
    if len(argv) < 3:
        fail(USAGE)
    design = read_def(argv[0])
    try:
        target = float(argv[1])
    except ValueError:
        fail(f"target {argv[1]} is not a number")
    sizes, _, _ = read_lef_sizes(argv[2:])
    value = utilization(design, sizes)
    if value > target:
        fail(f"{design['name']} utilization {100 * value:.1f}% is above {100 * target:.1f}%")
    print(f"PASS {design['name']} utilization {100 * value:.1f}% (target {100 * target:.1f}%)")


if __name__ == "__main__":
    main(sys.argv[1:])
