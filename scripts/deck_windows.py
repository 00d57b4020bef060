#!/usr/bin/env python3
"""Windows of the die that the deck checked, over one or more sign-off runs."""

import glob
import math
import sys

import klayout.db as db

DIE_LAYER = (235, 0)
WINDOW = 10.0


# A window's GDS holds the shapes around one window of the die. Its index comes
# from the centre of the layer with most shapes among those clipped to it, on
# a grid of ceil(size / 10 um) columns and rows over the die on 235/0.
def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = db.DBox()
    for shape in top.shapes(layout.find_layer(*DIE_LAYER)).each():
        die += shape.dbbox()
    if die.empty():
        sys.exit(f"FAIL {path}: no die box on {DIE_LAYER[0]}/{DIE_LAYER[1]}")
    columns, rows = math.ceil(die.width() / WINDOW), math.ceil(die.height() / WINDOW)
    pitch_x, pitch_y = die.width() / columns, die.height() / rows
    best = None
    for layer in layout.layer_indexes():
        box = db.DBox()
        count = 0
        for shape in top.shapes(layer).each():
            box += shape.dbbox()
            count += 1
        if box.empty() or box.width() > 2 * pitch_x or box.height() > 2 * pitch_y:
            continue
        if best is None or count > best[0]:
            best = (count, box)
    if best is None:
        sys.exit(f"FAIL {path}: no layer is clipped to one window")
    centre = best[1].center()
    return (int(centre.x // pitch_x), int(centre.y // pitch_y)), columns * rows


def changed_windows(boxes_path, gds_path):
    """Windows that hold a shape that a metal-only change added or removed."""
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    die = db.DBox()
    for shape in top.shapes(layout.find_layer(*DIE_LAYER)).each():
        die += shape.dbbox()
    if die.empty():
        sys.exit(f"FAIL {gds_path}: no die box on {DIE_LAYER[0]}/{DIE_LAYER[1]}")
    columns, rows = math.ceil(die.width() / WINDOW), math.ceil(die.height() / WINDOW)
    pitch_x, pitch_y = die.width() / columns, die.height() / rows
    windows = set()
    with open(boxes_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 6:
                sys.exit(f"FAIL {boxes_path}: unread line {line.strip()}")
            x1, y1, x2, y2 = (float(word) for word in words[2:])
            for column in range(int(x1 // pitch_x), int(min(x2, die.right - 1e-6) // pitch_x) + 1):
                for row in range(int(y1 // pitch_y), int(min(y2, die.top - 1e-6) // pitch_y) + 1):
                    windows.add((column, row))
    if not windows:
        sys.exit(f"FAIL {boxes_path}: no changed shape")
    return windows


def main(arguments):
    changed = None
    if arguments[:1] == ["--changed"]:
        if len(arguments) < 3:
            sys.exit("usage: deck_windows.py [--changed BOXES GDS] DRC_FOLDER..")
        changed = changed_windows(arguments[1], arguments[2])
        arguments = arguments[3:]
    folders = arguments
    if not folders:
        sys.exit("usage: deck_windows.py [--changed BOXES GDS] DRC_FOLDER..")
    union = set()
    total = None
    for folder in folders:
        paths = sorted(glob.glob(f"{folder}/window*.gds"))
        if not paths:
            sys.exit(f"FAIL {folder}: no window GDS")
        windows = set()
        for path in paths:
            window, total = window_of(path)
            windows.add(window)
        if len(windows) != len(paths):
            sys.exit(f"FAIL {folder}: {len(paths)} window files give {len(windows)} windows")
        union |= windows
        print(f"{folder}: {len(windows)} windows")
    print(f"{len(union)} of {total} windows checked over {len(folders)} runs")
    if changed is not None:
        reached = sorted(changed & union)
        unreached = sorted(changed - union)
        print(f"{len(changed)} windows hold changed shapes; {len(reached)} were checked, {len(unreached)} were not")
        print("checked: " + " ".join(f"{c},{r}" for c, r in reached))
        print("not checked: " + " ".join(f"{c},{r}" for c, r in unreached))


if __name__ == "__main__":
    main(sys.argv[1:])
