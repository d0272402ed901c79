#!/usr/bin/env python3
"""Writes a revision's design.json, with RTL, bench and model read from its patched copy."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as source:
        design = json.load(source)

    def moved(path):
        return f"{args.prefix}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])

    with open(args.out, "w") as target:
        json.dump(design, target, indent=2)
        target.write("\n")


if __name__ == "__main__":
    main()
