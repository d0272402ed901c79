#!/usr/bin/env python3
"""Counts the distinct 10 um windows that sign-off's DRC check ran on, over one or more sign-off runs.

With --eco START.def FINAL.def it also finds the windows that hold a cell that the ECO added or a
wire of a net whose routing it changed, and counts how many of those the runs drew. With --pins
FINAL.def it finds the windows that hold a pin on one of the notch's two edges (with --eco, only
those that the ECO changed as well), and counts how many of those the runs drew. With --same-gds
START.gds FINAL.gds as well, a window counts as changed only where the two streams' merged shapes
differ on some layer inside it (an XOR), since a rerouted net can keep the same metal.
"""

import argparse
import glob
import math
import os
import re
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


def read_def(path):
    """Units, die box, placed components (name: (master, x, y)) and each net's routing text."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA (.*);", text, re.M).group(1).replace("(", " ").replace(")", " ").split()]
    components = {}
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+) [^\n]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", section, re.M):
        components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    nets = {}
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for entry in section.split("\n    - ")[1:]:
        name = entry.split(None, 1)[0]
        routing = entry.find("+ ROUTED")
        nets[name] = entry[routing:] if routing >= 0 else ""
    if not components or not nets:
        raise ValueError(f"{path}: no components or no nets read")
    xs, ys = die[0::2], die[1::2]
    return units, (min(xs), min(ys), max(xs), max(ys)), components, nets


def wire_boxes(routing):
    """Boxes of the routed segments and vias of a net, in DEF units."""
    boxes = []
    for path in re.split(r"\+ ROUTED|\bNEW\b", routing):
        points = []
        x = y = None
        for match in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)", path):
            x = x if match.group(1) == "*" else int(match.group(1))
            y = y if match.group(2) == "*" else int(match.group(2))
            points.append((x, y))
        if len(points) == 1:
            boxes.append((points[0][0], points[0][1], points[0][0], points[0][1]))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            boxes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return boxes


def eco_windows(start_path, final_path, lef_paths):
    """Windows (column, row) that hold an added cell or a wire of a net whose routing changed."""
    sizes = {}
    for lef in lef_paths:
        with open(lef) as handle:
            for match in re.finditer(r"^MACRO (\S+).*?^\s*SIZE (\S+) BY (\S+) ;", handle.read(), re.M | re.S):
                sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    _, _, start_cells, start_nets = read_def(start_path)
    units, die, final_cells, final_nets = read_def(final_path)
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    columns, rows = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)

    def covered(box):
        x0, y0, x1, y1 = ((value - die[index % 2]) / units for index, value in enumerate(box))
        first_column, last_column = int(x0 // (width / columns)), int(min(x1, width - 1e-6) // (width / columns))
        first_row, last_row = int(y0 // (height / rows)), int(min(y1, height - 1e-6) // (height / rows))
        return {(column, row) for column in range(first_column, last_column + 1) for row in range(first_row, last_row + 1)}

    windows = set()
    # Fill is no logic: the stage puts the start's fill back where it is free and fills the gaps
    added = [name for name in final_cells if name not in start_cells and not final_cells[name][0].startswith("FILLER")]
    for name in added:
        master, x, y = final_cells[name]
        if master not in sizes:
            raise ValueError(f"no size for {master} in the LEF files")
        cell_width, cell_height = sizes[master]
        windows |= covered((x, y, x + cell_width * units, y + cell_height * units))
    changed = [name for name in final_nets if start_nets.get(name) != final_nets[name]]
    for name in changed:
        for box in wire_boxes(final_nets[name]):
            windows |= covered(box)
    return windows, len(added), len(changed), columns * rows


def notch_pin_windows(def_path):
    """Windows (column, row) that hold a pin within 1 um of the notch's inner edges, and the pin count."""
    with open(def_path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA (.*);", text, re.M).group(1).replace("(", " ").replace(")", " ").split()]
    xs, ys = die[0::2], die[1::2]
    box = (min(xs), min(ys), max(xs), max(ys))
    inner = [(x, y) for x, y in zip(xs, ys) if box[0] < x < box[2] and box[1] < y < box[3]]
    if len(inner) != 1:
        raise ValueError(f"{def_path}: no L-shaped DIEAREA")
    notch_x, notch_y = inner[0]
    width, height = (box[2] - box[0]) / units, (box[3] - box[1]) / units
    columns, rows = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    pattern = re.compile(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N")
    windows = set()
    pins = 0
    for match in pattern.finditer(section):
        a, b, c, d, x, y = (int(value) for value in match.groups())
        x0, y0, x1, y1 = x + a, y + b, x + c, y + d
        near_vertical = abs(x1 - notch_x) <= units and y0 >= notch_y
        near_horizontal = abs(y1 - notch_y) <= units and x0 >= notch_x
        if not (near_vertical or near_horizontal):
            continue
        pins += 1
        first_column, last_column = int(x0 / units // (width / columns)), int(min(x1 / units, width - 1e-6) // (width / columns))
        first_row, last_row = int(y0 / units // (height / rows)), int(min(y1 / units, height - 1e-6) // (height / rows))
        windows |= {(column, row) for column in range(first_column, last_column + 1) for row in range(first_row, last_row + 1)}
    if pins == 0:
        raise ValueError(f"{def_path}: no pin on the notch's edges")
    return windows, pins, columns * rows


def differing_windows(start_gds, final_gds, windows, columns, rows):
    """Those of the windows (column, row) in which the two GDS files' merged shapes differ on a layer."""
    layouts = []
    for path in (start_gds, final_gds):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    tops = [layout.top_cell() for layout in layouts]
    die = tops[0].dbbox()
    width, height = die.width() / columns, die.height() / rows
    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    differ = set()
    for column, row in sorted(windows):
        box = db.DBox(die.left + column * width, die.bottom + row * height,
                      die.left + (column + 1) * width, die.bottom + (row + 1) * height)
        for layer, datatype in keys:
            regions = []
            for layout, top in zip(layouts, tops):
                index = layout.find_layer(layer, datatype)
                region = db.Region() if index is None else db.Region(top.begin_shapes_rec_touching(index, box.to_itype(layout.dbu)))
                regions.append(region & db.Region(box.to_itype(layout.dbu)))
            if not (regions[0] ^ regions[1]).is_empty():
                differ.add((column, row))
                break
    return differ


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off run folders, each with drc/window*.gds")
    parser.add_argument("--eco", nargs=2, metavar=("START_DEF", "FINAL_DEF"),
                        help="count the windows of the cells that an ECO added and the nets whose routing it changed")
    parser.add_argument("--pins", metavar="FINAL_DEF", help="count the windows that hold a notch pin")
    parser.add_argument("--same-gds", nargs=2, metavar=("START_GDS", "FINAL_GDS"),
                        help="with --pins: count a window as changed only where the two streams differ in it")
    parser.add_argument("--lef", nargs="*", default=[], help="cell LEF files, for the added cells' sizes")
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
    windows = None
    if args.eco:
        windows, added, changed, eco_total = eco_windows(*args.eco, args.lef)
        if eco_total != total:
            print(f"FAIL the DEF gives {eco_total} windows, the runs {total}")
            return 1
        missing = sorted(windows - union)
        print(f"ECO windows: {len(windows)} hold one of {added} added cells or a wire of {changed} nets routed again; "
              f"{len(windows) - len(missing)} of them drawn, {len(missing)} not")
        if missing:
            print("not drawn: " + " ".join(f"{column},{row}" for column, row in missing))
    if args.pins:
        pin_windows, pins, pin_total = notch_pin_windows(args.pins)
        if pin_total != total:
            print(f"FAIL the DEF gives {pin_total} windows, the runs {total}")
            return 1
        what = "notch pin windows"
        if windows is not None:
            pin_windows &= windows
            what = "notch pin windows that the ECO changed"
        if args.same_gds:
            units, die, _, _ = read_def(args.pins)
            columns = math.ceil((die[2] - die[0]) / units / WINDOW_UM)
            rows = math.ceil((die[3] - die[1]) / units / WINDOW_UM)
            pin_windows = differing_windows(*args.same_gds, pin_windows, columns, rows)
            what = f"notch pin windows in which {os.path.basename(args.same_gds[1])} differs from the start's stream"
        missing = sorted(pin_windows - union)
        print(f"{what}: {len(pin_windows)} hold one of {pins} notch pins; {len(pin_windows) - len(missing)} of them drawn, "
              f"{len(missing)} not")
        if missing:
            print("not drawn: " + " ".join(f"{column},{row}" for column, row in missing))
    return 0


if __name__ == "__main__":
    sys.exit(main())
