#!/usr/bin/env python3
"""Checks the pin order of a hand-off abstract against the rule of doc/integration.rst (Pin order).

Each pin is taken to its edge of the L by the centre of its shape, and the pins of each edge,
sorted along it, must give the sequence that the rule gives for the lane count: readout lanes from
south to north (lane 7 first, ro_close between lanes 4 and 3), APB, scan, rst_n and clk from west to
east on the south edge, the decoder's address and the read data of the north map row going north on
the vertical notch edge, and round status and the other lanes' read data going east on the
horizontal one. Usage: handoff_pin_order.py --lef ABSTRACT --cell NAME --lanes N
"""

import argparse
import re
import sys

EDGE_UM = 0.5


def bits(name, first, last):
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def expected(lanes):
    west = []
    for lane in range(7, -1, -1):
        if lane == 3:
            west.append("ro_close")
        west += bits("ro_index", 5 * lane, 5 * lane + 4) + bits("ro_llr", 8 * lane, 8 * lane + 7) + [f"ro_valid[{lane}]"]
    south = (bits("paddr", 15, 0) + ["psel", "penable", "pwrite", "presetn", "pclk", "pready", "pslverr"]
             + bits("pwdata", 31, 0) + bits("prdata", 31, 0) + ["scan_en"] + bits("scan_in", 11, 0)
             + bits("scan_out", 11, 0) + ["rst_n", "clk"])
    north_count = lanes // 2
    vertical = ["dec_ren"] + bits("dec_raddr", 0, 6) + bits("dec_rdata", 0, 64 * north_count - 1)
    horizontal = (["dec_round_done", "dec_round_slot[0]", "dec_round_slot[1]"]
                  + bits("dec_rdata", 64 * north_count, 64 * lanes - 1))
    return {"west": west, "south": south, "notch, vertical": vertical, "notch, horizontal": horizontal}


def read_abstract(path, cell):
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"FAIL pin order: {error}")
    macro = re.search(rf"^MACRO {re.escape(cell)}\s*$(.*?)^END {re.escape(cell)}\s*$", text, re.M | re.S)
    if not macro:
        raise SystemExit(f"FAIL pin order: no macro {cell} in {path}")
    body = macro.group(1)
    overlap = re.search(r"LAYER OVERLAP\s*;\s*POLYGON\s+([-0-9.\s]+);", body)
    if not overlap:
        raise SystemExit(f"FAIL pin order: no OVERLAP polygon of the L in {path}")
    points = [float(value) for value in overlap.group(1).split()]
    corners = list(zip(points[0::2], points[1::2]))
    xs = sorted({x for x, _ in corners})
    ys = sorted({y for _, y in corners})
    if len(corners) != 6 or len(xs) != 3 or len(ys) != 3:
        raise SystemExit(f"FAIL pin order: the OVERLAP polygon of {path} is not an L")
    notch_x, notch_y = xs[1], ys[1]
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        name, pin_body = pin.groups()
        if re.search(r"USE (POWER|GROUND)", pin_body):
            continue
        rects = re.findall(r"RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)", pin_body)
        if not rects:
            raise SystemExit(f"FAIL pin order: pin {name} has no shape in {path}")
        x0, y0, x1, y1 = (float(value) for value in rects[0])
        pins[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return pins, notch_x, notch_y


def edge_of(x, y, notch_x, notch_y):
    if x < EDGE_UM:
        return "west", y
    if y < EDGE_UM:
        return "south", x
    if abs(x - notch_x) < EDGE_UM and y > notch_y:
        return "notch, vertical", y
    if abs(y - notch_y) < EDGE_UM and x > notch_x:
        return "notch, horizontal", x
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--lanes", type=int, required=True)
    args = parser.parse_args()

    pins, notch_x, notch_y = read_abstract(args.lef, args.cell)
    found = {edge: [] for edge in expected(args.lanes)}
    stray = []
    for name, (x, y) in pins.items():
        edge, along = edge_of(x, y, notch_x, notch_y)
        if edge is None:
            stray.append(name)
        else:
            found[edge].append((along, name))

    failed = passed = 0
    if stray:
        failed += 1
        print(f"FAIL pin order: {len(stray)} pins on no edge of the L, such as {sorted(stray)[0]}")
    for edge, names in expected(args.lanes).items():
        order = [name for _, name in sorted(found[edge])]
        if order == names:
            print(f"PASS pin order, {edge}: {len(order)} pins in the documented order, {order[0]} to {order[-1]}")
            passed += 1
            continue
        failed += 1
        place = next((index for index, (got, want) in enumerate(zip(order, names)) if got != want),
                     min(len(order), len(names)))
        got = order[place] if place < len(order) else "nothing"
        want = names[place] if place < len(names) else "nothing"
        print(f"FAIL pin order, {edge}: {len(order)} pins against {len(names)}; pin {place} is {got}, the rule gives {want}")
    print(f"handoff_pin_order: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
