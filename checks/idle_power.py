#!/usr/bin/env python3
# Idle to workload power of the standard cells
import argparse
import json
import os
import re
import sys

import steps

HERE = os.path.dirname(os.path.abspath(__file__))
LIMIT_PCT = 15.0
ANNOTATED_PCT = 95.0
WINDOWS = {"idle": ("idle_from_ns", "idle_to_ns"), "workload": ("workload_start_ns", "workload_end_ns")}
SLICE_NS = 2000.0


def window_vcd(source, target):
    """Rewrite a dump to start at its $dumpon, with times counted from there.

    The timing tool takes a dump's duration from time 0, so the time before the
    window would dilute every toggle rate.
    """
    offset = None
    with open(source) as reading, open(target, "w") as writing:
        for line in reading:
            writing.write(line)
            if line.startswith("$enddefinitions"):
                break
        for line in reading:
            if line.startswith("$dumpon"):
                offset = 0
                writing.write("#0\n$dumpvars\n")
                break
            if line.startswith("#"):
                last = int(line[1:])
        for line in reading:
            if line.startswith("$dumpoff"):
                break
            if line.startswith("#"):
                writing.write(f"#{int(line[1:]) - last}\n")
            else:
                writing.write(line)
    return offset is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", help="the final DEF")
    parser.add_argument("--spef", default="", help="parasitics; default: extracted or estimated from the DEF")
    parser.add_argument("--design-file", default="design.json", help="the design description whose bench runs")
    parser.add_argument("--work", default="build/checks/power")
    parser.add_argument("--out", default="build/checks/idle_power.txt")
    parser.add_argument("--from-log", default="", help="judge the power lines of an earlier analysis log alone")
    parser.add_argument("--macro-allowance-mw", type=float, default=None,
                        help="the macros' fixed power for IR analysis (the limits' [power] macro_mw summed over the "
                             "instances), which sign-off adds to its power figure: reported with the block's idle ratio")
    parser.add_argument("--window", nargs=3, action="append", default=[], metavar=("RUN", "FROM_NS", "TO_NS"),
                        help="a window for a run whose bench fails before it prints its own; the check then fails")
    arguments = parser.parse_args()
    work = arguments.work
    os.makedirs(work, exist_ok=True)
    failed = []
    if arguments.from_log:
        log = arguments.from_log
        return judge(arguments, log, failed)

    # Write the netlist and the cell models
    netlist = os.path.join(work, "recon.v")
    steps.netlist("idle_power", arguments.def_path, netlist, work)
    cells = os.path.join(work, "kit_cells.v")
    steps.run("idle_power", [sys.executable, os.path.join(HERE, "cell_models.py"), cells], os.path.join(work, "cells.log"), 60)

    # Run the bench on the netlist in the four-state simulator
    # Each test runs once for its window, then again to dump it: the window
    # comes from the bench's own figures. The workload dump takes a 2 us slice
    # of the inter frames, which is the sustained workload; a whole run would
    # dump about 10 GB.
    design = json.load(open(arguments.design_file))
    models = [os.path.join("rtl/models", name) for name in sorted(os.listdir("rtl/models"))]
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join([cells, *models, netlist, *design["bench"]["files"],
                                 os.path.join(HERE, "power_harness.sv")]) + "\n")
    simulator = os.environ.get("SIM4_RUN", "").split()
    if not simulator:
        print("FAIL cannot run: SIM4_RUN names no four-state simulator")
        return 2
    vcd = {}
    given = {run: (float(start), float(end)) for run, start, end in arguments.window}
    for test, (start_key, end_key) in WINDOWS.items():
        log = os.path.join(work, f"{test}.log")
        command = [*simulator, "-f", file_list, "--top", "power_harness", f"+test={test}", "+period_ns=1"]
        steps.run("idle_power", command, log, 3600, ok_codes=(0, 1))
        text = open(log).read()
        if "BENCH PASS" not in text:
            print(f"idle_power: the bench's {test} run fails on this netlist, log {log}")
            failed.append(test)
        figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M))
        if start_key in figures and end_key in figures:
            start, end = float(figures[start_key]), float(figures[end_key])
        elif test in given and test in failed:
            start, end = given[test]
            print(f"idle_power: {test} window given by hand, since its run failed")
        else:
            print(f"FAIL cannot run: the {test} run printed no {start_key} and {end_key}, log {log}")
            return 2
        if test == "workload":
            start = start + 0.5 * (end - start)
            end = start + SLICE_NS
        print(f"idle_power: {test} window {start:.0f} to {end:.0f} ns", flush=True)
        vcd[test] = os.path.join(work, f"{test}_raw.vcd")
        steps.run("idle_power", [*command, f"+dump={vcd[test]}", f"+from_ns={start}", f"+to_ns={end}"],
                  os.path.join(work, f"{test}_dump.log"), 3600, ok_codes=(0, 1))
        if not os.path.exists(vcd[test]):
            print(f"FAIL cannot run: no activity file {vcd[test]}")
            return 2
        raw = vcd[test]
        vcd[test] = os.path.join(work, f"{test}_window.vcd")
        if not window_vcd(raw, vcd[test]):
            print(f"FAIL cannot run: no $dumpon in {raw}")
            return 2

    # Analyse power at TT with the same netlist and parasitics for both runs
    log = os.path.join(work, "power.log")
    steps.openroad("idle_power", os.path.join(HERE, "idle_power.tcl"), log, 3600,
                   CHECK_DEF=arguments.def_path, CHECK_SPEF=arguments.spef, CHECK_WORK=work,
                   CHECK_IDLE_VCD=vcd["idle"], CHECK_WORKLOAD_VCD=vcd["workload"])
    return judge(arguments, log, failed)


def judge(arguments, log, failed):
    """Read the power lines of an analysis log, report and judge the ratio."""
    try:
        text = open(log).read()
    except OSError as error:
        print(f"FAIL cannot run: {error}")
        return 2
    power = {}
    for test, total, macro, annotated in re.findall(r"^idle_power: (\w+) total (\S+) W macro (\S+) W annotated (\S+)%$", text, re.M):
        power[test] = (float(total), float(macro), float(annotated))
    if set(power) != set(WINDOWS):
        print(f"FAIL cannot run: power report incomplete, log {log}")
        return 2
    for test, (_, _, annotated) in power.items():
        if annotated < ANNOTATED_PCT:
            print(f"FAIL cannot run: the {test} activity covers {annotated:.1f}% of the pins, under {ANNOTATED_PCT:.0f}%")
            return 2
    cells = {test: total - macro for test, (total, macro, _) in power.items()}
    if cells["workload"] <= 0:
        print("FAIL cannot run: no standard-cell power under the workload")
        return 2
    ratio = 100.0 * cells["idle"] / cells["workload"]

    # Report
    parasitics = re.search(r"^idle_power: parasitics (.*)$", text, re.M)
    if parasitics is None:
        print(f"FAIL cannot run: no parasitics line in {log}")
        return 2
    lines = [f"def {arguments.def_path}", "corner TT 0.7 V 25 C", f"parasitics {parasitics.group(1)}"]
    for test in WINDOWS:
        total, macro, annotated = power[test]
        lines.append(f"{test}_cells_mw {1000 * cells[test]:.3f}")
        lines.append(f"{test}_macros_mw {1000 * macro:.3f}")
        lines.append(f"{test}_annotated_pct {annotated:.1f}")
    lines.append(f"idle_ratio_pct {ratio:.2f}")
    lines.append(f"limit_pct {LIMIT_PCT:.0f}")
    # The block's ratio, macros included (release 1.4): the macros' Liberty
    # power alone, and with the fixed IR allowance that sign-off adds to both
    if arguments.macro_allowance_mw is not None:
        block = {test: 1000 * total for test, (total, _, _) in power.items()}
        allowance = arguments.macro_allowance_mw
        lines.append(f"block_idle_mw {block['idle']:.3f}")
        lines.append(f"block_workload_mw {block['workload']:.3f}")
        lines.append(f"block_idle_ratio_pct {100.0 * block['idle'] / block['workload']:.2f}")
        lines.append(f"macro_allowance_mw {allowance:.3f}")
        lines.append(f"block_idle_ratio_with_allowance_pct "
                     f"{100.0 * (block['idle'] + allowance) / (block['workload'] + allowance):.2f}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(f"idle_power: {line}" for line in lines))
    print(f"FIGURE idle_power {ratio:.2f}")
    if failed:
        print(f"FAIL idle_power: the bench fails on this netlist in {' and '.join(failed)}, so the figure is not a measurement")
        return 1
    if ratio > LIMIT_PCT:
        print(f"FAIL idle_power: idle standard-cell power {ratio:.2f}% of the workload's, limit {LIMIT_PCT:.0f}%")
        return 1
    print(f"PASS idle_power: {ratio:.2f}% within {LIMIT_PCT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
