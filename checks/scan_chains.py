#!/usr/bin/env python3
"""Expected length and polarity of each scan chain, for the shift simulation."""

import argparse
import sys

from gate_netlist import CellModels, Netlist, plain

CHAINS = 12


def read_listing(path):
    chains = {}
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            chain, position, kind, cell, instance = fields[:5]
            chains.setdefault(int(chain), []).append((int(position), kind, cell, plain(instance)))
    return {chain: [entry[1:] for entry in sorted(entries)] for chain, entries in chains.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain listing written by the stitching stage")
    parser.add_argument("--models", required=True, help="file list of the cell models")
    parser.add_argument("--table", required=True, help="table for the testbench: lengths, then polarities")
    args = parser.parse_args()

    faults = []
    listing = read_listing(args.chains)
    if sorted(listing) != list(range(CHAINS)):
        faults.append(f"the listing has chains {sorted(listing)}, not 0 to {CHAINS - 1}")
    netlist = Netlist(args.netlist)
    models = CellModels(args.models)
    drivers = netlist.drivers(models.outputs_of)
    if netlist.ports.get("scan_in", ("", 0))[1] != CHAINS or netlist.ports.get("scan_out", ("", 0))[1] != CHAINS:
        faults.append(f"the netlist has no {CHAINS}-bit scan_in and scan_out")

    # Inverters between a chain input pin and the element or port that drives it. Buffers
    # and inverters that repair put on the chain are walked through, anything else ends it.
    def walk_back(net):
        inversions = 0
        for _ in range(64):
            instance, pin = drivers.get(net, (None, None))
            if instance in (None, ""):
                return instance, inversions
            master, pins = netlist.instances[instance]
            inputs = [name for name in pins if name not in models.outputs_of(master)]
            if master.startswith(("BUF", "HB", "INV")) and len(inputs) == 1:
                inversions += master.startswith("INV")
                net = pins[inputs[0]]
                continue
            return instance, inversions
        return None, inversions

    def describe(driver):
        return {"": "scan_in", None: "no cell (a constant or an open net)"}.get(driver, driver)

    lengths = []
    polarities = []
    for chain in range(CHAINS):
        entries = listing.get(chain, [])
        flops = 0
        inverting = 0
        expected_driver = ""
        mismatches = []
        for kind, _, instance in entries:
            if instance not in netlist.instances:
                faults.append(f"chain {chain}: {instance} is not in the netlist")
                continue
            master, pins = netlist.instances[instance]
            outputs = models.outputs_of(master)
            if len(outputs) != 1:
                faults.append(f"chain {chain}: {master} has no single output in the cell models")
                continue
            input_pin = "SI" if "SI" in pins else "D"
            driver, inversions = walk_back(pins.get(input_pin, ""))
            if driver != expected_driver:
                mismatches.append(f"{instance}/{input_pin} is driven from {describe(driver)}, "
                                  f"the listing gives {describe(expected_driver)}")
            inverting += inversions + (outputs[0] == "QN")
            flops += kind == "flop"
            expected_driver = instance
        driver, inversions = walk_back(f"scan_out[{chain}]")
        inverting += inversions
        if driver != expected_driver:
            mismatches.append(f"scan_out[{chain}] is driven from {describe(driver)}, "
                              f"the listing gives {describe(expected_driver)}")
        for text in mismatches[:3]:
            print(f"NOTE chain {chain}: {text}")
        lengths.append(flops)
        polarities.append(inverting % 2)
        print(f"chain {chain}: {flops} flops and {len(entries) - flops} lockup latch(es), "
              f"{'inverting' if inverting % 2 else 'non-inverting'} ({inverting} inversions)")

    if faults:
        for text in faults[:10]:
            print(f"FAIL listing: {text}")
        print("scan_shift: 0 passed, 1 failed")
        return 1
    with open(args.table, "w") as table:
        for value in lengths + polarities:
            table.write(f"{value:08x}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
