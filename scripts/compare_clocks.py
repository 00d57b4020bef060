#!/usr/bin/env python3

import argparse
import csv
import math
import sys

CORNERS = {"slow": "SS", "fast": "FF"}


def fail(message):
    print(f"COMPARE CLOCKS FAIL: {message}")
    sys.exit(1)


def top_means(folder):
    means = {}
    for corner in CORNERS:
        path = f"{folder}/clock_figures_{corner}.tsv"
        try:
            with open(path, newline="") as handle:
                rows = list(csv.reader(handle, delimiter="\t"))
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        if not rows or rows[0][:6] != ["clock", "corner", "group", "count", "min", "mean"]:
            fail(f"{path} has no header line")
        for row in rows[1:]:
            if row and row[0] == "boundary_nets":
                continue
            if len(row) != 9 or row[1] != corner:
                fail(f"{path}: unread line {row}")
            if row[2] != "top":
                continue
            try:
                mean = float(row[5])
            except ValueError:
                fail(f"{path}: '{row[5]}' is not a number")
            if not math.isfinite(mean) or mean <= 0.0:
                fail(f"{path}: {row[5]} is no insertion delay")
            means[(row[0], corner)] = mean
    return means


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clocks", required=True, help="clock names, space-separated")
    parser.add_argument("--tolerance", required=True, type=float, help="ps at every corner")
    parser.add_argument("reference", help="folder of the reference revision's clock figures")
    parser.add_argument("revision", help="folder of the compared revision's clock figures")
    arguments = parser.parse_args()
    if not arguments.tolerance > 0.0:
        fail(f"tolerance {arguments.tolerance} ps")

    reference = top_means(arguments.reference)
    revision = top_means(arguments.revision)
    failures = []
    print(f"{'clock':10} {'corner':6} {'reference':>10} {'revision':>10} {'difference':>11}")
    for clock in arguments.clocks.split():
        for corner, letters in CORNERS.items():
            key = (clock, corner)
            if key not in reference or key not in revision:
                fail(f"no mean arrival of {clock} at the top's registers at {corner}")
            difference = revision[key] - reference[key]
            print(f"{clock:10} {letters:6} {reference[key]:10.1f} {revision[key]:10.1f} {difference:+11.1f}")
            if abs(difference) > arguments.tolerance:
                failures.append(f"{clock} at {letters} arrives {difference:+.1f} ps from the reference, "
                                f"beyond {arguments.tolerance:.1f} ps")
    for message in failures:
        print(f"FAIL {message}")
    if failures:
        sys.exit(1)
    print(f"COMPARE CLOCKS PASS: {len(arguments.clocks.split())} clocks within {arguments.tolerance:.1f} ps "
          f"at {' and '.join(CORNERS.values())}")


if __name__ == "__main__":
    main()
