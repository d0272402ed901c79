#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist."""

import argparse
import re
import sys
from pathlib import Path

from gate_netlist import Netlist

CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
# Physical cells carry no logic, so they do not count toward the share
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    if not Path(args.netlist).is_file():
        print(f"FAIL netlist: {args.netlist} not found")
        print("slvt_share: 0 passed, 1 failed")
        return 1
    counts = Netlist(args.netlist).masters()

    by_vt = {"R": 0, "L": 0, "SL": 0}
    excluded = {}
    others = {}
    for master, count in counts.items():
        match = CELL.match(master)
        if match and PHYSICAL.match(master):
            excluded[master] = count
        elif match:
            by_vt[match.group(1)] += count
        else:
            others[master] = count
    cells = sum(by_vt.values())

    print(f"netlist: {args.netlist}")
    print("counted: standard cells; left out: macros and the physical cells listed")
    for master, count in sorted(excluded.items()):
        print(f"  left out {count} {master}")
    for master, count in sorted(others.items()):
        print(f"  left out {count} {master}")
    for vt, count in by_vt.items():
        share = 100.0 * count / cells if cells else 0.0
        print(f"  {VT_NAMES[vt]:5s} {count:7d} {share:6.2f} %")

    if cells == 0:
        print("FAIL slvt_share: no standard cells found")
        print("slvt_share: 0 passed, 1 failed")
        return 1
    share = 100.0 * by_vt["SL"] / cells
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} slvt_share: {by_vt['SL']} of {cells} cells are SLVT, {share:.2f} % (limit {args.limit:g} %)")
    print(f"slvt_share: {int(verdict == 'PASS')} passed, {int(verdict == 'FAIL')} failed")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
