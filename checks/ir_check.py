#!/usr/bin/env python3
"""Static IR drop of each supply net from a sign-off report, against the specification's 3 %."""

import argparse
import json
import re
import sys
from pathlib import Path

DROP = re.compile(r"^\s*([0-9.eE+-]+)\s*%(?:.*?,\s*([0-9.eE+-]+)\s*mV\b)?")
SUPPLY_NETS = ("VDD", "VSS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of a sign-off run")
    parser.add_argument("--limit", type=float, default=3.0, help="largest drop in percent of the supply")
    args = parser.parse_args()

    passed = 0
    failed = 0

    def verdict(ok, name, text):
        nonlocal passed, failed
        passed += ok
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")

    # A report without a usable IR section fails, since then nothing was measured
    report = None
    path = Path(args.report)
    if not path.is_file():
        verdict(False, "report", f"{path} not found")
    else:
        try:
            report = json.loads(path.read_text())
        except json.JSONDecodeError as error:
            verdict(False, "report", f"{path} is not JSON ({error})")
    section = None
    if report is not None:
        section = report.get("checks", {}).get("ir")
        if section is None:
            not_run = "ir" in report.get("not_run", [])
            verdict(False, "ir", f"no IR section in {path}{' (the run left ir out)' if not_run else ''}")
        elif section.get("status") not in ("pass", "fail"):
            reasons = [item.get("text", "") for item in section.get("items", [])] + section.get("notes", [])
            verdict(False, "ir", f"not measured (status {section.get('status')}): {'; '.join(reasons) or 'no reason given'}")

    if section is not None and section.get("status") in ("pass", "fail"):
        print(f"report: {path} ({report.get('name')}, verdict {report.get('verdict')})")
        drops = {item["name"].split("/", 1)[1]: item for item in section.get("items", [])
                 if item.get("name", "").startswith("drop/")}
        for net in sorted(set(drops) | set(SUPPLY_NETS)):
            item = drops.get(net)
            if item is None:
                verdict(False, net, "no drop reported for this supply net")
                continue
            match = DROP.match(item.get("text", ""))
            if item.get("status") == "error" or not match:
                verdict(False, net, f"not measured: {item.get('text', '')}")
                continue
            share = float(match.group(1))
            millivolts = f", {float(match.group(2)):g} mV" if match.group(2) else ""
            verdict(share <= args.limit, net, f"{share:g} % of the supply{millivolts} (limit {args.limit:g} %)")

    print(f"ir_check: {passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
