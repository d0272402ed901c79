#!/usr/bin/env python3
"""Copy of a hand-off stream with one shape of its top cell moved, which the stream comparison must reject."""

import argparse
import sys

import klayout.db as db


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--shift", type=float, default=0.1, help="um to the east")
    args = parser.parse_args(argv)

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()

    # The first box or polygon of the top on its lowest layer that has one
    for index in sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype)):
        shapes = [shape for shape in top.shapes(index).each() if shape.is_box() or shape.is_polygon()]
        if shapes:
            break
    else:
        print(f"no box or polygon in the top cell of {args.source}")
        return 1
    shape = shapes[0]
    before = str(shape.dbox if shape.is_box() else shape.dpolygon)
    shape.transform(db.DTrans(args.shift, 0.0))
    print(f"moved {before} on {layout.get_info(index)} by {args.shift} um to {shape.dbox if shape.is_box() else shape.dpolygon}")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
