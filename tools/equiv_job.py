#!/usr/bin/env python3
"""Equivalence job for eqcheck: inputs one folder below the job, the netlist without scan outputs."""

import argparse
import re
import shutil
from pathlib import Path

X_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def without_outputs(text, top, ports):
    """The netlist with these outputs of the top turned into inner wires."""
    header = re.compile(r"(module\s+" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        raise SystemExit(f"no module {top} in the netlist")
    names = [name.strip() for name in match[2].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"the netlist has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:match.start(2)] + kept + text[match.end(2):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            raise SystemExit(f"no output declaration of {port}")
    return text


def renamed(text, table):
    """The netlist with each listed instance under the name that the table gives it. A spare flop
    that a metal-only change uses keeps its spare's name in the layout, and the search pairs
    registers faster by their RTL names; the logic is the same."""
    count = 0
    for line in table.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        instance, name = line.split()
        escaped = name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "
        text, found = re.subn(r"^(\s*\S+\s+)" + re.escape(instance) + r"(\s*\()", lambda m: m.group(1) + escaped + m.group(2),
                              text, count=1, flags=re.M)
        if found != 1:
            raise SystemExit(f"equiv_job: no instance {instance} in the netlist")
        count += 1
    if count == 0:
        raise SystemExit(f"equiv_job: {table} names no instance")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--reference", required=True, type=Path, help="from gatesyn ref, with its .boxes and .findings beside it")
    parser.add_argument("--stages", type=Path, help="the synthesis stages, used as hints")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[], help="PORT=VALUE")
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock seconds")
    parser.add_argument("--job", required=True, type=Path, help="job file; its inputs go into the folder in/ beside it")
    parser.add_argument("--rename", type=Path,
                        help="lines of INSTANCE NAME: instances of the netlist to take the RTL register's name in the copy")
    args = parser.parse_args()

    folder = args.job.resolve().parent
    inputs = folder / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)

    # Inputs
    shutil.copy(args.reference, inputs / "ref.v")
    shutil.copy(f"{args.reference}.boxes", inputs / "ref.v.boxes")
    netlist = without_outputs(args.netlist.read_text(), args.top, args.remove_port)
    if args.rename:
        netlist = renamed(netlist, args.rename)
    (inputs / "net.v").write_text(netlist)
    if args.stages:
        shutil.copytree(args.stages, inputs / "stages")

    # An x in the reference may take any value only where the RTL leaves one open
    findings = Path(f"{args.reference}.findings")
    kinds = {line.split()[0] for line in findings.read_text().splitlines() if line.strip()} if findings.exists() else set()
    golden_x = "dont_care" if kinds & X_FINDINGS else "free"

    constants = ", ".join(item.replace("=", ": ") for item in args.constant)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in args.liberty) + "]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in args.clock) + "]",
        "control_rule: off",
        f"constants: {{{constants}}}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if args.stages:
        lines.append("hints: ['in/stages']")
    args.job.write_text("\n".join(lines) + "\n")
    print(f"{args.job}: golden_x {golden_x}" + (f" (findings: {', '.join(sorted(kinds & X_FINDINGS))})" if golden_x == "dont_care" else ""))


if __name__ == "__main__":
    main()
