#!/usr/bin/env python3
"""Writes the table of targets against the measured figures of revisions A, B and C, of the
1.25 GHz speed grade (level ermine_swc_1250), of the eight-lane derivative (level ermine_swc_l8), and
of revisions D (level ermine_swc_spare) and E (level ermine_swc_spare_eco2).

Every figure comes from one release build: the sign-off reports (build/signoff/LEVEL/report.json),
the project's own checks of each revision and of the grade, the layout reports of the flow and the ECO stages, the
worst-path reports and the list of release steps (build/signoff/steps.txt). A figure that is missing
from its report is an error, never a blank.
"""

import argparse
import json
import re
import sys

REVISIONS = [("A", "base"), ("B", "eco1"), ("C", "eco2"), ("1.25 GHz", "grade"), ("eight lanes", "l8"),
             ("D", "spare"), ("E", "metal_eco")]
LEVEL_SUFFIX = {"grade": "1250", "l8": "l8", "spare": "spare", "metal_eco": "spare_eco2"}


class Missing(Exception):
    pass


def text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Missing(f"{path}: {error}")


def find(pattern, path, group=1):
    match = re.search(pattern, text(path), re.M)
    if not match:
        raise Missing(f"{path}: no line matching {pattern!r}")
    return match.group(group) if isinstance(group, int) else match.groups()


class Revision:
    def __init__(self, build, label, rev, design):
        self.label, self.rev = label, rev
        if rev in LEVEL_SUFFIX:
            self.layout = f"{build}/{design}_{LEVEL_SUFFIX[rev]}"
            self.run = f"{build}/signoff/{design}_{LEVEL_SUFFIX[rev]}"
        else:
            self.layout = f"{build}/{design}" if rev == "base" else f"{build}/{design}_{rev}"
            self.run = f"{build}/signoff/{design}-{rev}"
        self.checks = f"{build}/checks" if rev == "base" else f"{self.layout}/checks"
        # The ECO revisions keep their start's floorplan and macros: A's, and E D's
        self.floorplan = {"eco1": f"{build}/{design}/reports", "eco2": f"{build}/{design}/reports",
                          "metal_eco": f"{build}/{design}_spare/reports"}.get(rev, f"{self.layout}/reports")
        self.report = json.loads(text(f"{self.run}/report.json"))
        self.stage_report = {"eco1": f"{self.layout}/reports/eco.rpt", "eco2": f"{self.layout}/reports/eco.rpt",
                             "metal_eco": f"{self.layout}/reports/metal_eco.rpt"}.get(rev, f"{self.layout}/reports/final.rpt")

    def figure(self, name):
        if name not in self.report["figures"]:
            raise Missing(f"{self.run}/report.json: no figure {name}")
        return self.report["figures"][name]

    def ps(self, name):
        return f"{self.figure(name) * 1000:+.1f}"

    def verdict(self, log_file=None):
        log_file = log_file or f"{self.run}.log"
        log = text(log_file).strip().splitlines()
        if not log or not log[-1].startswith("SIGNOFF"):
            raise Missing(f"{log_file}: no verdict line")
        return log[-1].split(";")[0].split(":")[0]

    def stage_slack(self, group):
        return find(rf"^== {re.escape(group)}: slack (-?[0-9.]+) ps", f"{self.run}/worst_paths_SS_func.txt")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build", help="the build folder")
    parser.add_argument("--design", default="ermine_swc")
    parser.add_argument("--name", required=True, help="the build, as the table names it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        revisions = [Revision(args.build, label, rev, args.design) for label, rev in REVISIONS]
        steps = dict(reversed(line.split(None, 1)) for line in text(f"{args.build}/signoff/steps.txt").split("\n") if line)

        def step(name):
            if name not in steps:
                raise Missing(f"{args.build}/signoff/steps.txt: no step {name}")
            return steps[name]

        def each(function):
            return [function(revision) for revision in revisions]

        def skew(revision):
            low, high, spread = find(r"^clk at ss\n  registers\s+\d+ sinks, min\s+([0-9.]+), max\s+([0-9.]+), mean\s+[0-9.]+, skew\s+([0-9.]+) ps",
                                     f"{revision.checks}/clock_tree/clock_tree.log", group=None)
            return f"{spread} ps, insertion {low} to {high} ps (own); {revision.figure('clock_skew_ns') * 1000:.1f} ps (sign-off)"

        def eco_change(revision):
            if revision.rev == "base":
                return "n/a"
            if revision.rev in LEVEL_SUFFIX and revision.rev != "metal_eco":
                return "n/a (a new implementation)"
            start = int(find(r"^(?:cells|instances) in the start database[^:]*: (\d+)", revision.stage_report))
            added, moved, removed = (int(revision.figure(name)) for name in ("cells_added", "cells_moved", "cells_removed"))
            return f"{added} / {moved} / {removed} ({100.0 * (added + moved + removed) / start:.2f}% of {start:,})"

        def own(check, rev_step):
            pattern = "^" + check + r": (\d+ passed, \d+ failed)"
            return lambda revision: find(pattern, own_log(revision, check)) + ", " + step(rev_step(revision))

        def own_log(revision, check):
            return {"scan_shift": f"{revision.checks}/scan_shift/sim.log",
                    "reset_sim": f"{revision.checks}/reset_sim/layout/sim.log"}[check]

        def checks_step(revision):
            return "checks" if revision.rev == "base" else f"{revision.rev}_checks"

        def named_step(revision, base, suffix):
            return step(base if revision.rev == "base" else f"{revision.rev}_{suffix}")

        rows = [
            ("sign-off with the release bars (--release)", "SIGNOFF PASS",
             each(lambda r: f"`{r.verdict()}`, {step('release_' + r.rev)}")),
            ("edge lanes / macros", "10 / 20; 8 / 16 for the derivative",
             each(lambda r: "{} / {}".format(find(r"^fit: (\d+) lanes", f"{r.floorplan}/macros.rpt"),
                                             find(r"^macros\s+(\d+)$", f"{r.layout}/synth/summary.txt")))),
            ("core clock clk, func", "0.888 ns; 0.800 ns for the grade", each(lambda r: f"{r.figure('period_ns'):.3f} ns")),
            ("setup at SS, func (5% OCV)", ">= 0", each(lambda r: f"{r.ps('setup_slack_func_SS_ns')} ps")),
            ("setup at TT / FF, func", ">= 0", each(lambda r: f"{r.ps('setup_slack_func_TT_ns')} / {r.ps('setup_slack_func_FF_ns')} ps")),
            ("hold at SS / TT / FF, func", ">= 0",
             each(lambda r: f"{r.ps('hold_slack_func_SS_ns')} / {r.ps('hold_slack_func_TT_ns')} / {r.ps('hold_slack_func_FF_ns')} ps")),
            ("shift mode: setup at SS, hold at FF", ">= 0",
             each(lambda r: f"{r.ps('setup_slack_shift_SS_ns')} / {r.ps('hold_slack_shift_FF_ns')} ps")),
            ("gathered register to boxplus (setup, SS)", ">= 0", each(lambda r: f"{r.stage_slack('gathered register to boxplus')} ps")),
            ("quantizer (setup, SS)", ">= 0", each(lambda r: f"{r.stage_slack('quantizer')} ps")),
            ("ECO cells added / moved / removed", "at most 1% of the start; none for E", each(eco_change)),
            ("throughput", "a round every 256 cycles", each(lambda r: f"{r.figure('bench_round_cycles'):.0f} cycles")),
            ("round latency, uncontended", "at most 270 cycles", each(lambda r: f"{r.figure('bench_round_latency_cycles'):.0f} cycles")),
            ("cells: synthesis / placed", "about 50,000, at most 100,000; at most 82,000 for the derivative",
             each(lambda r: f"{r.figure('synth_cells'):,} / {r.figure('placed_cells'):,}")),
            ("die (bounding box of the L)", "at most 46,840 um2; 38,665 for the derivative",
             each(lambda r: f"{r.figure('die_area_um2'):,.1f} um2")),
            ("outline: bounding box, notch corner", "fixed before synthesis",
             each(lambda r: "{} x {} um, ({}, {})".format(*find(r"^die bounding box\s+([0-9.]+) x\s+([0-9.]+) um", f"{r.floorplan}/floorplan.rpt", None),
                                                         *find(r"^notch\s.*corner at \(([0-9.]+), ([0-9.]+)\)", f"{r.floorplan}/floorplan.rpt", None)))),
            ("utilization on the L at the start (synthesis and scan)", "45%",
             each(lambda r: find(r"^utilization on the L\s+([0-9.]+ %)", f"{r.floorplan}/floorplan.rpt"))),
            ("utilization on the L (flow, final)", "",
             each(lambda r: find(r"^utilization on the L\s+([0-9.]+ %)", r.stage_report))),
            ("SLVT share", "at most 28% of cells",
             each(lambda r: find(r"^PASS slvt_share: \d+ of \d+ cells are SLVT, ([0-9.]+ %)", r.checks + "/slvt_share/slvt_share.log"))),
            ("clock skew of clk at SS", "", each(skew)),
            ("static IR drop", "at most 3%", each(lambda r: f"{r.figure('ir_drop_pct'):.2f}% (estimate)")),
            ("power in the workload, TT", "", each(lambda r: f"{r.figure('power_mw'):.3f} mW (estimate)")),
            ("DRC violations / router violations", "0", each(lambda r: f"{r.figure('drc_violations')} / {r.figure('router_violations')}")),
            ("scan shift through every chain", "12 chains", each(own("scan_shift", checks_step))),
            ("no control output unknown after reset", "", each(own("reset_sim", checks_step))),
            ("final netlist equal to its RTL (own job)", "equivalent",
             each(lambda r: named_step(r, "final_equiv", "equiv"))),
            ("hand-off views and their checks", "built and checked",
             each(lambda r: named_step(r, "handoff", "handoff"))),
            ("notch pins reaching the edge of the L (abstract); trial wires on their metal", "every pin",
             each(lambda r: find(r"^PASS (\d+ of \d+) notch pins reach the edge", f"{r.layout}/handoff/work/check.rpt") + "; "
                  + find(r"^PASS (\d+ of \d+) wires land on the layout's own pin metal", f"{r.layout}/handoff/work/route.rpt"))),
            ("coverage: lines / branches", "90%",
             each(lambda r: f"{r.figure('lines_percent'):.1f}% / {r.figure('branches_percent'):.1f}%")),
            ("mutants: all / control", "85% / 70%",
             each(lambda r: f"{r.figure('mutants_percent'):.1f}% / {r.figure('control_mutants_percent'):.1f}%")),
        ]
    except Missing as error:
        print(f"FAIL {error}")
        return 1

    lines = [f"<!-- Generated by flow/release_table.py from {args.name}. -->",
             "| target | goal | A, base | B, ECO 1 | C, ECO 2 | 1.25 GHz grade (C's function) | eight-lane derivative (C's function) "
             "| D, spare base (B's function) | E, ECO 2 in metal on D (C's function) |",
             "|---|---|---|---|---|---|---|---|---|"]
    for name, goal, values in rows:
        lines.append(f"| {name} | {goal} | " + " | ".join(values) + " |")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"release_table: {args.out}, {len(rows)} rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
