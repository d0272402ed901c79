#!/usr/bin/env python3
"""Copy of a hand-off stream with one standard-cell instance of its top moved by one site, which the
check of a metal-only revision's layers must reject, since the move changes the base layers."""

import argparse
import sys

import klayout.db as db


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--site", type=float, default=0.054, help="site width in um")
    args = parser.parse_args(argv)

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()

    # The first instance of a logic cell (a NAND2, say), not of a filler, tap or macro
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(("NAND2", "NOR2", "INV")) and "ASAP7" in name:
            break
    else:
        print(f"no logic cell instance in the top of {args.source}")
        return 1
    before = instance.dcplx_trans
    instance.transform(db.DTrans(args.site, 0.0))
    print(f"moved an instance of {instance.cell.name} from {before} by one site ({args.site} um) to {instance.dcplx_trans}")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
