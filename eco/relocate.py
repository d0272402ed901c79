#!/usr/bin/env python3
"""Writes a revision's or a level's design.json, with RTL, bench and model read from its patched copy
and, for a level with its own clock or lane count, that clock's period and the bench's defines."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="a clock's period and target in ns, for a level with its own clock")
    parser.add_argument("--sdc", action="append", default=[], help="the level's mode SDC, for the flow entry")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="a bench define that the level sets, in place of the block's")
    args = parser.parse_args()

    with open(args.design) as source:
        design = json.load(source)

    def moved(path):
        return f"{args.prefix}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])

    for setting in args.clock:
        port, period = setting.split("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1:
            raise SystemExit(f"relocate: no clock {port} in {args.design}")
        clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)
    for setting in args.define:
        name = setting.split("=")[0]
        defines = design["bench"]["defines"]
        if not any(define.split("=")[0] == name for define in defines):
            raise SystemExit(f"relocate: no bench define {name} in {args.design}")
        design["bench"]["defines"] = [setting if define.split("=")[0] == name else define for define in defines]
    if args.sdc:
        design["flow"]["sdc"] = args.sdc

    with open(args.out, "w") as target:
        json.dump(design, target, indent=2)
        target.write("\n")


if __name__ == "__main__":
    main()
