#!/usr/bin/env python3
"""Setup and hold through the cells of the change, and the clock leaves that
its flops joined, before and after, from the reports of eco_timing.tcl."""

import math
import sys
from pathlib import Path


def number(text):
    try:
        return float(text)
    except ValueError:
        return math.inf


def read(path):
    if not path.exists():
        sys.exit(f'ECO TIMING FAIL: {path} is missing')
    cells, leaves = {}, {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] == 'cell' and len(words) == 4:
            cells[words[1]] = (number(words[2]), number(words[3]))
        elif words[0] == 'leaf' and len(words) == 5:
            leaves[words[1]] = (int(words[2]), float(words[3]), float(words[4]))
        else:
            sys.exit(f'ECO TIMING FAIL: unread line in {path}: {line}')
    return cells, leaves


def main():
    folder = Path(sys.argv[1])
    cells, leaves = read(folder / 'timing_eco.txt')
    _, base_leaves = read(folder / 'timing_base.txt')
    status = 0
    for index, kind in ((0, 'setup'), (1, 'hold')):
        timed = {pin: values[index] for pin, values in cells.items() if math.isfinite(values[index])}
        if not timed:
            print(f'ECO TIMING FAIL: no pin of the change is timed for {kind}')
            status = 1
            continue
        worst = min(timed, key=timed.get)
        print(f'{kind}: {len(timed)} pins of the change timed, worst {timed[worst]:+.1f} ps at {worst}, '
              f'{len(cells) - len(timed)} untimed')
        if timed[worst] < 0:
            status = 1
    for leaf in sorted(leaves):
        sinks, load, slew = leaves[leaf]
        if leaf not in base_leaves:
            print(f'ECO TIMING FAIL: leaf {leaf} not in the base report')
            status = 1
            continue
        before = base_leaves[leaf]
        print(f'leaf {leaf}: sinks {before[0]} -> {sinks}, load {before[1]:.1f} -> {load:.1f} fF, '
              f'worst sink slew {before[2]:.1f} -> {slew:.1f} ps')
    sys.exit(status)


if __name__ == '__main__':
    main()
