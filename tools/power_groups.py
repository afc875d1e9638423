#!/usr/bin/env python3
"""Sum sign-off's per-instance power by group.

Usage: tools/power_groups.py SIGNOFF_OUT/power/instances.tsv

Sign-off's power check writes each instance's internal, switching, leakage and
total power in watts. The groups are the specification's (section Release 1.4
power and area): the macros by their Liberty view, clock buffers (``clkbuf_``
and ``clkload`` names), clock gates (ICG masters), registers and latches,
hold buffers (``hold<N>`` names), tie cells, taps and fill, and every other
cell as combinational. Sign-off's macro allowance for IR analysis is not in
the file; the specification adds it as a group of its own.
"""
import csv
import re
import sys


def group_of(instance, cell):
    if cell.startswith("fakeram"):
        return "macros (Liberty)"
    if instance.startswith("clkbuf_") or instance.startswith("clkload"):
        return "clock buffers"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"(DFF|SDF|DLL|DHL|ASYNC)", cell):
        return "registers and latches"
    if re.match(r"hold\d+$", instance):
        return "hold buffers"
    if cell.startswith(("TAP", "FILL", "DECAP")):
        return "taps and fill"
    if cell.startswith("TIE"):
        return "tie cells"
    return "combinational"


def main():
    rows = list(csv.reader(open(sys.argv[1]), delimiter="\t"))
    if not rows or rows[0][:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        print(f"FAIL power_groups: {sys.argv[1]} has no instance table header")
        return 2
    groups = {}
    for instance, cell, internal, switching, leakage, total in rows[1:]:
        entry = groups.setdefault(group_of(instance, cell), [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for index, value in enumerate((total, internal, switching, leakage), start=1):
            entry[index] += 1000.0 * float(value)
    print("group,instances,total_mw,internal_mw,switching_mw,leakage_mw")
    for name, (count, total, internal, switching, leakage) in sorted(groups.items(), key=lambda item: -item[1][1]):
        print(f"{name},{count},{total:.2f},{internal:.2f},{switching:.2f},{leakage:.3f}")
    print(f"total,{sum(entry[0] for entry in groups.values())},{sum(entry[1] for entry in groups.values()):.2f},,,")
    return 0


if __name__ == "__main__":
    sys.exit(main())
