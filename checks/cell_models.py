#!/usr/bin/env python3
"""LVT and SLVT cell models for gate-level simulation, made from the kit's RVT models."""

import argparse
import re
from pathlib import Path

# The kit ships Verilog for RVT only. The three flavors share functions and pin names, so each
# LVT and SLVT model is the RVT one under the other suffix. The UDPs stay in the RVT files,
# which the simulation reads by path beside these.
MODEL_GLOBS = ["asap7sc7p5t_*_RVT_*.v", "empty.v"]
PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\b", re.S | re.M)
RVT_NAME = re.compile(r"\b(\w+)_ASAP7_75t_R\b")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", required=True, help="the kit's verilog/stdcell folder")
    parser.add_argument("--out", required=True, help="folder for the generated models")
    parser.add_argument("--list", required=True, help="file list to write, RVT files first")
    args = parser.parse_args()

    models = Path(args.models)
    sources = sorted(path for pattern in MODEL_GLOBS for path in models.glob(pattern))
    if not any(path.name.startswith("asap7sc7p5t_SEQ_") for path in sources):
        raise SystemExit(f"no sequential cell models in {models}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    listed = [str(path) for path in sources]
    for suffix in ("L", "SL"):
        text = []
        for path in sources:
            body = PRIMITIVE.sub("", path.read_text())
            text.append(RVT_NAME.sub(rf"\1_ASAP7_75t_{suffix}", body))
        target = out / f"asap7_cells_{suffix}.v"
        target.write_text("\n".join(text))
        listed.append(str(target))
    Path(args.list).write_text("\n".join(listed) + "\n")


if __name__ == "__main__":
    main()
