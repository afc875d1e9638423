#!/usr/bin/env python3
# Scan chain trace
import argparse
import fnmatch
import json
import os
import re

import def_file

CHAINS = 16
SPREAD_LIMIT_PCT = 5.0
# Synchroniser first stages: recon_sync's and the reset synchronisers'
FIRST_STAGES = ["*u_sync*stage1*", "*_rst_stage1"]
FLOP = re.compile(r"^(DFF|SDF)")
# Flops with an asynchronous reset have no scan twin in ASAP7: only the reset
# synchronisers use them, and they stay off the chains.
ASYNC_FLOP = re.compile(r"^DFFASR")
SCAN_FLOP = re.compile(r"^SDFH")
LATCH = re.compile(r"^DLL")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")


def is_first_stage(name):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in FIRST_STAGES)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--out", default="build/checks/scan_chains.txt")
    arguments = parser.parse_args()
    components, nets = def_file.read(arguments.def_path)

    # Index each net by its pins
    loads = {}
    net_of = {}
    for net, pairs in nets.items():
        for owner, pin in pairs:
            net_of[(owner, pin)] = net
        loads[net] = pairs

    # Follow a net through repeaters to the next chain element
    def next_element(net, visited):
        found = []
        pending = [(net, 0)]
        while pending:
            current, parity = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for owner, pin in loads.get(current, []):
                master = components.get(owner, "")
                if owner == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("PIN", pin, parity))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append((owner, pin, parity))
                elif LATCH.match(master) and pin == "D":
                    found.append((owner, pin, parity))
                elif REPEATER.match(master) and pin == "A":
                    output = net_of.get((owner, "Y"))
                    if output:
                        pending.append((output, parity ^ (1 if INVERTER.match(master) else 0)))
        return found

    # Trace each chain from scan_in to scan_out
    faults = []
    chains = []
    on_chain = set()
    for index in range(CHAINS):
        start = net_of.get(("PIN", f"scan_in[{index}]"))
        if start is None:
            faults.append(f"chain {index}: scan_in[{index}] drives no net")
            chains.append(None)
            continue
        members = []
        latches = 0
        inversions = 0
        net = start
        visited = set()
        ended = None
        while net is not None:
            found = next_element(net, visited)
            if len(found) != 1:
                what = ", ".join(f"{owner}/{pin}" for owner, pin, _ in found) or "nothing"
                faults.append(f"chain {index}: net {net} reaches {what}")
                break
            owner, pin, parity = found[0]
            inversions += parity
            if owner == "PIN":
                ended = pin
                break
            master = components[owner]
            if owner in on_chain:
                faults.append(f"chain {index}: {owner} is on two chains")
                break
            on_chain.add(owner)
            if LATCH.match(master):
                latches += 1
                net = net_of.get((owner, "Q"))
            else:
                members.append(owner)
                inversions += 1
                net = net_of.get((owner, "QN"))
        if ended != f"scan_out[{index}]":
            faults.append(f"chain {index}: ends at {ended}, not scan_out[{index}]")
        if members and is_first_stage(members[-1]):
            faults.append(f"chain {index}: ends on synchroniser first stage {members[-1]}")
        chains.append({"index": index, "length": len(members), "latches": latches,
                       "inverting": inversions % 2, "last": members[-1] if members else ""})
        print(f"scan_chains: chain {index} {len(members)} flops, {latches} lockup latches, "
              f"{'inverting' if inversions % 2 else 'non-inverting'}", flush=True)

    # Find flops outside every chain
    outside = [name for name, master in components.items()
               if FLOP.match(master) and name not in on_chain and not is_first_stage(name)
               and not ASYNC_FLOP.match(master) and not name.startswith("spare_")]
    exempt = sorted(name for name, master in components.items() if ASYNC_FLOP.match(master))
    print(f"scan_chains: {len(exempt)} asynchronous-reset flops off the chains: {' '.join(exempt)}", flush=True)
    # Spare flops (release 1.2) stand unconnected for metal-only changes, clock tied low
    spares = sum(1 for name, master in components.items() if FLOP.match(master) and name.startswith("spare_"))
    print(f"scan_chains: {spares} spare flops off the chains", flush=True)
    for name in sorted(outside)[:20]:
        faults.append(f"flop {name} ({components[name]}) is on no chain")
    if len(outside) > 20:
        faults.append(f"{len(outside) - 20} more flops on no chain")

    # Measure the spread of lengths
    lengths = [chain["length"] for chain in chains if chain]
    spread = 100.0
    if len(lengths) == CHAINS and max(lengths) > 0:
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
    if spread > SPREAD_LIMIT_PCT:
        faults.append(f"chain lengths {min(lengths, default=0)} to {max(lengths, default=0)}, "
                      f"{spread:.2f}% apart, limit {SPREAD_LIMIT_PCT:.0f}%")

    # Report
    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write(f"def {arguments.def_path}\n")
        for chain in chains:
            if chain:
                handle.write(f"chain {chain['index']} length {chain['length']} latches {chain['latches']} "
                             f"inverting {chain['inverting']} last {chain['last']}\n")
        handle.write(f"spread_pct {spread:.2f}\n")
        handle.write(f"flops_on_chains {sum(lengths)}\n")
        handle.write(f"flops_outside {len(outside)}\n")
        for fault in faults:
            handle.write(f"fault {fault}\n")
    with open(os.path.splitext(arguments.out)[0] + ".json", "w") as handle:
        json.dump({"def": arguments.def_path, "chains": chains}, handle, indent=1)
    print(f"FIGURE scan_chain_spread {spread:.2f}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print(f"PASS scan_chains: {CHAINS} chains, {min(lengths)} to {max(lengths)} flops, {spread:.2f}% apart")
    return 0


if __name__ == "__main__":
    def_file.main_guard(main)
