#!/usr/bin/env python3
"""Writes what a level costs against its reference (the 1.25 GHz speed grade and the eight-lane
derivative against revision C, revision D against B and E against C), from one build: standard
cells by threshold voltage and SRAM macros (the final DEF's components, fillers and taps left out),
cell and macro area, leakage and the power of the workload at TT, and IR drop (each sign-off run's
report.json). A figure that is missing is an error, never a blank.

Usage: grade_cost.py --run LABEL=RUN_DIR=FINAL_DEF (twice, the reference first) --name BUILD --out FILE
"""

import argparse
import json
import re
import sys

VTS = (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"))
COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\S+)")


class Missing(Exception):
    pass


def cells_by_vt(def_path):
    counts = {vt: 0 for vt, _ in VTS}
    macros = 0
    inside = False
    try:
        with open(def_path) as handle:
            for line in handle:
                if line.startswith("COMPONENTS"):
                    inside = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                match = COMPONENT.match(line) if inside else None
                if not match:
                    continue
                master = match.group(1)
                if master.startswith(("FILLER", "TAPCELL")):
                    continue
                if master.startswith("fake"):
                    macros += 1
                    continue
                vt = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
                if vt:
                    counts[vt.group(1)] += 1
    except OSError as error:
        raise Missing(f"{def_path}: {error}")
    if not inside or sum(counts.values()) == 0:
        raise Missing(f"{def_path}: no standard cells in COMPONENTS")
    return counts, macros


class Run:
    def __init__(self, spec):
        try:
            self.label, self.run, self.def_path = spec.split("=", 2)
        except ValueError:
            raise Missing(f"--run {spec}: not LABEL=RUN_DIR=FINAL_DEF")
        try:
            with open(f"{self.run}/report.json") as handle:
                self.figures = json.load(handle)["figures"]
        except (OSError, ValueError, KeyError) as error:
            raise Missing(f"{self.run}/report.json: {error}")
        self.vts, self.macros = cells_by_vt(self.def_path)
        placed = self.figure("placed_cells")
        if sum(self.vts.values()) != placed:
            raise Missing(f"{self.def_path}: {sum(self.vts.values())} standard cells, sign-off placed {placed}")

    def figure(self, name):
        if name not in self.figures:
            raise Missing(f"{self.run}/report.json: no figure {name}")
        return self.figures[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True)
    parser.add_argument("--name", required=True, help="the build, as the table names it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if len(args.run) != 2:
            raise Missing("two --run arguments are needed, the reference first")
        reference, grade = (Run(spec) for spec in args.run)
        rows = []

        def row(name, value, digits, unit):
            a, b = value(reference), value(grade)
            change = f"{b - a:+,.{digits}f}" + (f" ({100.0 * (b - a) / a:+.1f}%)" if a else "")
            rows.append((name, f"{a:,.{digits}f} {unit}".strip(), f"{b:,.{digits}f} {unit}".strip(), change))

        row("core clock period", lambda r: r.figure("period_clk_ns"), 3, "ns")
        row("setup slack at SS, func", lambda r: 1000 * r.figure("setup_slack_func_SS_ns"), 1, "ps")
        row("hold slack at FF, func", lambda r: 1000 * r.figure("hold_slack_func_FF_ns"), 1, "ps")
        for vt, name in VTS:
            row(f"standard cells, {name}", lambda r, vt=vt: r.vts[vt], 0, "")
        row("standard cells, all", lambda r: sum(r.vts.values()), 0, "")
        row("SLVT share of cells", lambda r: 100.0 * r.vts["SL"] / sum(r.vts.values()), 2, "%")
        row("standard-cell area", lambda r: r.figure("cell_area_um2"), 1, "um2")
        row("SRAM macros", lambda r: r.macros, 0, "")
        row("SRAM macro area", lambda r: r.figure("macro_area_um2"), 1, "um2")
        row("power in the workload, TT", lambda r: r.figure("power_mw"), 3, "mW")
        row("of it, the SRAMs (placeholder figures)", lambda r: r.figure("macro_power_mw"), 3, "mW")
        row("of it, the rest", lambda r: r.figure("power_mw") - r.figure("macro_power_mw"), 3, "mW")
        row("of it, the clock network", lambda r: r.figure("clock_power_mw"), 3, "mW")
        row("of it, leakage", lambda r: r.figure("leakage_power_mw"), 3, "mW")
        row("workload energy", lambda r: r.figure("workload_energy_nj"), 1, "nJ")
        row("workload time", lambda r: r.figure("workload_ns"), 0, "ns")
        row("static IR drop", lambda r: r.figure("ir_drop_pct"), 2, "%")
    except Missing as error:
        print(f"FAIL {error}")
        return 1

    widths = [max(len(text) for text in column) for column in zip(("figure", reference.label, grade.label, "change"), *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. Generated by flow/grade_cost.py from {args.name}.", "", rule,
             "  ".join(text.ljust(width) for text, width in zip(("figure", reference.label, grade.label, "change"), widths)),
             rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(values, widths)).rstrip() for values in rows]
    lines.append(rule)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"grade_cost: {args.out}, {len(rows)} rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
