#!/usr/bin/env python3
"""Counts the distinct 10 um windows that sign-off's DRC check ran on, over one or more sign-off runs."""

import argparse
import glob
import math
import os
import statistics
import sys

import klayout.db as db

WINDOW_UM = 10.0


def window_of(path):
    """Column and row of a window: the die is cut into ceil(size / 10 um) windows a side, and
    the window's own shapes are clipped to its box plus a small halo."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    columns = math.ceil(die.width() / WINDOW_UM)
    rows = math.ceil(die.height() / WINDOW_UM)
    centres = []
    for layer in layout.layer_indexes():
        box = top.dbbox_per_layer(layer)
        if not box.empty() and box.width() < 13.0 and box.height() < 13.0:
            centres.append(box.center())
    if not centres:
        raise ValueError(f"{path} has no layer clipped to a window")
    centre_x = statistics.median(point.x for point in centres)
    centre_y = statistics.median(point.y for point in centres)
    return int(centre_x // (die.width() / columns)), int(centre_y // (die.height() / rows)), columns * rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off run folders, each with drc/window*.gds")
    args = parser.parse_args()

    union = set()
    for run in args.runs:
        paths = glob.glob(os.path.join(run, "drc", "window*.gds"))
        if not paths:
            print(f"FAIL {run}: no DRC windows")
            return 1
        found = [window_of(path) for path in paths]
        total = found[0][2]
        windows = {(column, row) for column, row, _ in found}
        union |= windows
        print(f"{run}: {len(paths)} windows, {len(windows)} distinct")
    print(f"distinct windows over {len(args.runs)} runs: {len(union)} of {total}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
