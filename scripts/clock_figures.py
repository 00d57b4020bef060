#!/usr/bin/env python3

import argparse
import csv
import math
import sys

CORNERS = ("slow", "fast")
GROUPS = ("top", "lanes", "register_files")


def fail(message):
    print(f"CLOCK FIGURES FAIL: {message}")
    sys.exit(1)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value) or value <= 0.0:
        fail(f"{where}: {text} is no insertion delay")
    return value


def read_figures(paths):
    figures = {}
    boundary = {}
    for path in paths:
        try:
            handle = open(path, newline="")
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        with handle:
            rows = list(csv.reader(handle, delimiter="\t"))
        if not rows or rows[0][:3] != ["clock", "corner", "group"]:
            fail(f"{path} has no header line")
        for row in rows[1:]:
            if row and row[0] == "boundary_nets":
                if len(row) < 3 or row[1] not in CORNERS or not row[2].isdigit():
                    fail(f"{path}: unread line {row}")
                boundary[row[1]] = row[3:]
                continue
            if len(row) != 9 or row[1] not in CORNERS or row[2] not in GROUPS:
                fail(f"{path}: unread line {row}")
            clock, corner, group, count = row[:4]
            where = f"{path}: {clock} {corner} {group}"
            if not count.isdigit() or int(count) == 0:
                fail(f"{where}: no sinks")
            low, mean, high = (number(text, where) for text in row[4:7])
            if not low <= mean <= high:
                fail(f"{where}: minimum, mean and maximum out of order")
            figures[(clock, corner, group)] = {
                "count": int(count), "min": low, "mean": mean, "max": high,
                "earliest": row[7], "latest": row[8]}
    return figures, boundary


def spread(entry):
    return f"{entry['min']:.1f} / {entry['mean']:.1f} / {entry['max']:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--clocks", required=True, help="clock names, space-separated")
    parser.add_argument("--output", required=True)
    parser.add_argument("figures", nargs="+", help="one file of the timer's figures for each corner")
    arguments = parser.parse_args()

    figures, boundary = read_figures(arguments.figures)
    clocks = arguments.clocks.split()
    for corner in CORNERS:
        if corner not in boundary:
            fail(f"no figures of the {corner} corner")

    # TABLE ROWS
    rows = []
    for clock in clocks:
        for corner in CORNERS:
            top = figures.get((clock, corner, "top"))
            lanes = figures.get((clock, corner, "lanes"))
            files = figures.get((clock, corner, "register_files"))
            if top is None:
                fail(f"{clock} at {corner}: no register of the top")
            registers = [entry for entry in (top, lanes) if entry]
            count = sum(entry["count"] for entry in registers)
            low = min(entry["min"] for entry in registers)
            high = max(entry["max"] for entry in registers)
            mean = sum(entry["mean"] * entry["count"] for entry in registers) / count
            sinks = registers + ([files] if files else [])
            skew = max(entry["max"] for entry in sinks) - min(entry["min"] for entry in sinks)
            rows.append([
                f"``{clock}``",
                corner,
                f"{top['count']:,} + {lanes['count'] if lanes else 0:,}",
                spread({"min": low, "mean": mean, "max": high}),
                f"{files['count']}: {spread(files)}" if files else "none",
                f"{skew:.1f}",
                spread(top),
            ])

    missing = {(clock, corner) for clock in clocks for corner in CORNERS} - {
        (key[0], key[1]) for key in figures}
    if missing:
        fail(f"no figures for {sorted(missing)}")
    extra = {key[0] for key in figures} - set(clocks)
    if extra:
        fail(f"figures of clocks not asked for: {sorted(extra)}")

    # DOCUMENT
    crossing = sorted(set(boundary["slow"]) | set(boundary["fast"]))
    headers = [
        "Clock", "Corner", "Registers (top + lanes)", "To registers, min / mean / max (ps)",
        "To register files, count: min / mean / max (ps)", "Skew (ps)",
        "Top's own registers, min / mean / max (ps)"]
    lines = [
        f"Clock insertion delay of ``{arguments.level}``",
        "=" * (len(arguments.level) + 29),
        "",
        "Insertion delay from each clock port to the clock pins of its registers and",
        "register files, on the routed top with the eight routed lanes in place, each",
        "level with its own netlist and the flow's parasitics. The constraints are",
        "read in functional mode with clocks propagated and 5% OCV derates. A pin's",
        "figure lies midway between its early and late arrival of the rising edge,",
        "and it includes the port's modelled driver (``BUFx2``). The skew is the",
        "latest pin less the earliest, over the registers and register files of both",
        "levels. The port budgets count from the mean over the top's own registers",
        "of the clock (every edge-triggered register outside the lanes, without the",
        "clock gates), as the constraints take it with the lanes as timing views.",
        "The register files' figures rest on their typical-only view and are",
        "estimates.",
        "",
        f"The {len(crossing)} clock nets that cross a lane's edge (the ADC clock ports and",
        "the top's tree leaves that feed the lanes' clock pins) carry no wire delay",
        "here, on either side of the edge, because each level's parasitics hold only",
        "its own part of such a net and the timer joins neither part to the other.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    text = "\n".join(lines)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(text)
    print(f"CLOCK FIGURES: {len(clocks)} clocks at {len(CORNERS)} corners, written to {arguments.output}")


if __name__ == "__main__":
    main()
