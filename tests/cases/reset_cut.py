#!/usr/bin/env python3
"""Copy of a netlist in which the register behind one output has lost its reset."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "checks"))
from gate_netlist import CellModels, Netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True, help="file list of the cell models")
    parser.add_argument("--port", default="dec_round_slot[0]")
    parser.add_argument("--d-net", help="cut the register whose D is this net, in place of the one behind --port")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    models = CellModels(args.models)
    drivers = netlist.drivers(models.outputs_of)

    # Register behind the port, through the port buffer and any inverter, or the one on the named D net
    net = args.port
    register = None
    if args.d_net:
        for instance, (master, pins) in netlist.instances.items():
            if "CLK" in pins and "QN" in pins and pins.get("D") == args.d_net:
                register = instance
        net = None
    for _ in range(8 if net else 0):
        instance, _ = drivers.get(net, (None, None))
        if not instance:
            break
        master, pins = netlist.instances[instance]
        if "CLK" in pins and "QN" in pins:
            register = instance
            break
        net = pins.get("A")
    if register is None:
        raise SystemExit(f"no register found {'on ' + args.d_net if args.d_net else 'behind ' + args.port}")
    master, pins = netlist.instances[register]

    # dec_round_slot holds unless a round ends, and a saturation flag until a saturation, so
    # without its reset the register keeps whatever it powered up with: D takes the register's
    # own value through an inverter.
    text = Path(args.netlist).read_text()
    escaped = register if re.fullmatch(r"[A-Za-z_]\w*", register) else "\\" + register
    header = re.compile(re.escape(master) + r"\s+" + re.escape(escaped) + r"\s*\(").search(text)
    start = header.start() if header else -1
    end = text.find(");", start)
    connection = re.compile(r"\.(D|QN)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    found = {match.group(1): match for match in connection.finditer(text, start, end)} if start >= 0 else {}
    if set(found) != {"D", "QN"}:
        raise SystemExit(f"no D or QN connection of {register} in the netlist")
    d_pin = found["D"]
    hold = f" INVx1_ASAP7_75t_R reset_cut_hold (.A({found['QN'].group(2)}), .Y(reset_cut_hold_d));\n"
    text = text[:d_pin.start(2)] + "reset_cut_hold_d" + text[d_pin.end(2):]
    text = text.replace("\nendmodule", "\n" + hold + "endmodule", 1)
    first_wire = re.compile(r"^\s*wire\b", re.M).search(text).start()
    text = text[:first_wire] + " wire reset_cut_hold_d;\n" + text[first_wire:]
    Path(args.out).write_text(text)
    print(f"{register} ({master}) {'on ' + args.d_net if args.d_net else 'behind ' + args.port} now holds its own value and has no reset")


if __name__ == "__main__":
    main()
