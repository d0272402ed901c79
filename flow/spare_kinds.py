#!/usr/bin/env python3
"""Spare mix of revision D, from the cells that ECO 1's and ECO 2's stages placed.

The cells of a change are the instances of a revision's final netlist that its start's netlist
lacks (B against A for ECO 1, C against B for ECO 2). They are grouped by where they serve: a
gather port (ECO 1), a lane's quantizer and packer, or the register block (ECO 2). Each cluster
holds one and a half times its group's cells of each kind, rounded up; a grid cluster holds one
cell of every kind. The written table is flow/spare_mix.tsv."""

import argparse
import math
import re
from collections import Counter, defaultdict

NEED = 1.5
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")

# Cells that no change placed but that a late change needs: hold and fan-out buffers, and the
# tie cell that every cluster's unused inputs share
EXTRA = {
    "lane": {"BUFx2_ASAP7_75t_R": 2},
    "gather": {"BUFx2_ASAP7_75t_R": 1},
    "csr": {"BUFx2_ASAP7_75t_R": 2, "BUFx8_ASAP7_75t_L": 2},
    "grid": {"BUFx2_ASAP7_75t_R": 1},
}


def instances(path):
    found = {}
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                found[match.group(2).lstrip("\\")] = match.group(1)
    if not found:
        raise SystemExit(f"spare_kinds: no instances read from {path}")
    return found


def added(start, revision):
    return {name: master for name, master in revision.items() if name not in start}


def group_of(name):
    port = re.match(r"eco1_port(\d+)_", name)
    if port:
        return "gather", int(port.group(1)) // 2
    if "csr" in name:
        return "csr", 0
    lane = re.match(r"eco2_lane(\d+)_", name) or re.match(r"gen_lane\[(\d+)\]\.", name)
    if lane:
        return "lane", int(lane.group(1))
    raise SystemExit(f"spare_kinds: no group for the change's cell {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="revision A's final netlist")
    parser.add_argument("--eco1", required=True, help="revision B's final netlist")
    parser.add_argument("--eco2", required=True, help="revision C's final netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = instances(args.base)
    eco1 = instances(args.eco1)
    eco2 = instances(args.eco2)
    changes = {"ECO 1": added(base, eco1), "ECO 2": added(eco1, eco2)}
    removed = [name for name in base if name not in eco1] + [name for name in eco1 if name not in eco2]
    if removed:
        raise SystemExit(f"spare_kinds: the ECOs removed {len(removed)} cells, such as {removed[:3]}")

    # Cells of each change by group and unit (lane or register block), then the largest unit
    per_unit = defaultdict(Counter)
    totals = defaultdict(Counter)
    for eco, cells in changes.items():
        for name, master in cells.items():
            group, unit = group_of(name)
            per_unit[(group, unit)][master] += 1
            totals[eco][master] += 1
    need = defaultdict(Counter)
    for (group, unit), counts in per_unit.items():
        for master, count in counts.items():
            need[group][master] = max(need[group][master], count)

    kinds = sorted(set(totals["ECO 1"]) | set(totals["ECO 2"]))
    rows = []
    for group in ("lane", "gather", "csr"):
        for master in sorted(need[group]):
            rows.append((group, master, need[group][master], math.ceil(NEED * need[group][master])))
        for master, count in sorted(EXTRA[group].items()):
            rows.append((group, master, 0, count))
    for master in kinds:
        rows.append(("grid", master, 0, 1))
    for master, count in sorted(EXTRA["grid"].items()):
        rows.append(("grid", master, 0, count))

    with open(args.out, "w") as table:
        table.write("# Spare mix of revision D, written by flow/spare_kinds.py from the final netlists of\n")
        table.write(f"# revisions A, B and C ({', '.join(f'{eco}: {len(cells)} cells added' for eco, cells in changes.items())}).\n")
        table.write(f"# need: the change's cells of the kind in one unit (a lane, a lane's two gather ports, the\n")
        table.write(f"# register block); spares: {NEED} times the need, rounded up, or a grid cluster's one of each.\n")
        table.write("# kinds used: " + ", ".join(f"{master} {totals['ECO 1'][master]}+{totals['ECO 2'][master]}"
                                              for master in kinds) + " (ECO 1 + ECO 2)\n")
        table.write("cluster\tmaster\tneed\tspares\n")
        for row in rows:
            table.write("\t".join(str(field) for field in row) + "\n")
    print(f"spare_kinds: {len(rows)} rows into {args.out}")


if __name__ == "__main__":
    main()
