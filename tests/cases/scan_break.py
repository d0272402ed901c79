#!/usr/bin/env python3
"""Copies of a stitched netlist with a broken scan chain, which the shift simulation must reject."""

import argparse
import re
from pathlib import Path


def listed_flops(chain_file):
    flops = {}
    for line in Path(chain_file).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 5 and not fields[0].startswith("#") and fields[2] == "flop":
            flops.setdefault(int(fields[0]), []).append(fields[4].replace("\\", ""))
    return flops


def si_connection(text, instance):
    """Span of the net inside .SI( ) of one instance."""
    start = text.find(f"\\{instance} ")
    if start < 0:
        start = text.find(f" {instance} (")
    if start < 0:
        raise SystemExit(f"{instance} not found in the netlist")
    end = text.find(");", start)
    match = re.compile(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)").search(text, start, end)
    if not match:
        raise SystemExit(f"{instance} has no SI pin")
    return match.span(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--mode", choices=["swap", "cut"], required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    flops = listed_flops(args.chains)

    # swap: the SI nets of the 100th flops of chains 2 and 7 trade places, so both chains keep
    # their lengths and only their data crosses. cut: the SI of chain 4's 200th flop is tied low.
    if args.mode == "swap":
        first = si_connection(text, flops[2][100])
        second = si_connection(text, flops[7][100])
        (a_start, a_end), (b_start, b_end) = sorted([first, second])
        a_net, b_net = text[a_start:a_end], text[b_start:b_end]
        text = text[:a_start] + b_net + text[a_end:b_start] + a_net + text[b_end:]
        print(f"swapped the SI nets of {flops[2][100]} and {flops[7][100]}")
    else:
        start, end = si_connection(text, flops[4][200])
        text = text[:start] + "1'b0" + text[end:]
        print(f"tied the SI of {flops[4][200]} low")
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
