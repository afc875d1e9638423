#!/usr/bin/env python3
# Scan flush simulation
import argparse
import glob
import json
import os
import sys

import steps

HERE = os.path.dirname(os.path.abspath(__file__))
CHAINS = 16


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", help="the final DEF, or a netlist ending in .v")
    parser.add_argument("--chains", default="build/checks/scan_chains.json")
    parser.add_argument("--work", default="build/checks/flush")
    parser.add_argument("--out", default="build/checks/scan_flush.txt")
    arguments = parser.parse_args()
    work = arguments.work
    os.makedirs(work, exist_ok=True)

    # Take lengths and polarity from the trace of the same DEF
    try:
        trace = json.load(open(arguments.chains))
    except (OSError, ValueError) as error:
        print(f"FAIL cannot run: no chain trace {arguments.chains}: {error}")
        return 2
    if os.path.abspath(trace["def"]) != os.path.abspath(arguments.def_path):
        print(f"FAIL cannot run: the chain trace is of {trace['def']}, not {arguments.def_path}")
        return 2
    if not arguments.def_path.endswith(".v") and os.path.getmtime(arguments.chains) < os.path.getmtime(arguments.def_path):
        print(f"FAIL cannot run: the chain trace {arguments.chains} is older than {arguments.def_path}")
        return 2
    chains = trace["chains"]
    if len(chains) != CHAINS or any(chain is None for chain in chains):
        print("FAIL cannot run: the chain trace lacks chains")
        return 2
    table = os.path.join(work, "chains.txt")
    with open(table, "w") as handle:
        for chain in chains:
            handle.write(f"{chain['length']} {chain['inverting']}\n")

    # Write the netlist and the cell models
    netlist = arguments.def_path
    if not netlist.endswith(".v"):
        netlist = os.path.join(work, "recon.v")
        steps.netlist("scan_flush", arguments.def_path, netlist, work)
    cells = os.path.join(work, "kit_cells.v")
    steps.run("scan_flush", [sys.executable, os.path.join(HERE, "cell_models.py"), cells], os.path.join(work, "cells.log"), 60)

    # Build the harness around the netlist
    # The four macro masters' models: release 1.0's three and release 1.7's
    # fakeram7_256x256; a design that uses fewer leaves the others unused
    models = sorted(glob.glob("rtl/models/*.sv"))
    if len(models) != 4:
        print("FAIL cannot run: expected four memory models in rtl/models")
        return 2
    binary = steps.verilator("scan_flush", "scan_flush_tb", [cells, *models, netlist, os.path.join(HERE, "scan_flush_tb.sv")],
                             work, os.path.join(work, "build.log"))

    # Shift every chain
    log = os.path.join(work, "run.log")
    steps.run("scan_flush", [binary, f"+chains={table}"], log, 1800)
    text = open(log).read()
    print("\n".join(line for line in text.splitlines() if line.startswith("scan_flush:"))[-2000:])
    if "scan_flush: PASS" not in text:
        print("FAIL scan_flush: shifted data did not reach scan_out")
        return 1

    # Report
    lengths = [chain["length"] for chain in chains]
    with open(arguments.out, "w") as handle:
        handle.write(f"def {arguments.def_path}\n")
        for chain in chains:
            handle.write(f"chain {chain['index']} length {chain['length']} inverting {chain['inverting']} flushed\n")
        handle.write([line for line in text.splitlines() if "bits compared" in line][0] + "\n")
    print(f"FIGURE scan_flush_chains {CHAINS}")
    print(f"PASS scan_flush: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops shift")
    return 0


if __name__ == "__main__":
    sys.exit(main())
