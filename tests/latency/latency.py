#!/usr/bin/env python3
# Fixed latencies on the RTL and the netlists
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
LIMITS = {"ls_read_cycles": 4, "intra_turnaround_cycles": 3}
MONITOR = ["recon_latency_pkg.sv", "recon_latency_probe.sv", "recon_latency_mon.sv"]
READS = re.compile(r"^latency monitor: (\d+) u_ls_yi and (\d+) u_ls_ci reads, longest (\d+) cycles; "
                   r"(\d+) MBs below the top row on the link$", re.M)
SPANS = re.compile(r"^latency monitor: (\d+) B_PRED MBs measured of (\d+) on the link, (\d+) row spans, "
                   r"longest (\d+) cycles, turnaround at most (\d+) cycles; (\d+) MBs not paired$", re.M)
TIMEOUT_S = 3600


def simulate(simulator, file_list, plusargs, log, period_ns="1"):
    """Run one bench run; None when it ran, else why it could not."""
    command = [*simulator, "-f", file_list, "--top", "latency_harness", *plusargs.split(), f"+period_ns={period_ns}"]
    try:
        with open(log, "w") as handle:
            subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT_S, cwd=ROOT)
    except subprocess.TimeoutExpired:
        return f"timed out after {TIMEOUT_S} s"
    except OSError as error:
        return str(error)
    return None


def judge(log):
    """(passed, reason, reads, spans, figures) of one run's log."""
    text = open(log, errors="replace").read()
    reads = READS.search(text)
    spans = SPANS.search(text)
    figures = {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (\d+)$", text, re.M) if name in LIMITS}
    failure = re.search(r"^BENCH FAIL.*$", text, re.M)
    error = re.search(r"^(?:ERROR|%Error|FATAL).*$", text, re.M)
    if failure or error:
        return False, (failure or error)[0], reads, spans, figures
    if "BENCH PASS" not in text:
        return False, "no BENCH PASS", reads, spans, figures
    if not reads or not spans:
        return False, "no latency monitor summary", reads, spans, figures
    return True, "BENCH PASS", reads, spans, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design-file", default="design.json", help="the design description: RTL, bench and runs")
    parser.add_argument("--period-ns", default="",
                        help="clk's period for every run; by default the design file's first clock")
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL of the design file")
    parser.add_argument("--synth", default="", help="the synthesized netlist")
    parser.add_argument("--final", default="", help="the final netlist")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="simulate a copy in place of one RTL file")
    parser.add_argument("--harness", default=os.path.join(HERE, "latency_harness.sv"), help="the top around the bench")
    parser.add_argument("--runs", action="append", default=[], help="plusargs of a run; default every run of the design file")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("CHECK_THREADS", "4")))
    parser.add_argument("--work", default="build/latency")
    parser.add_argument("--out", default="", help="the summary; default WORK/latency.txt")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    work = arguments.work
    out = arguments.out or os.path.join(work, "latency.txt")
    os.makedirs(work, exist_ok=True)
    simulator = os.environ.get("SIM4_RUN", "").split()
    if not simulator:
        print("FAIL cannot run: SIM4_RUN names no four-state simulator")
        return 2

    # Pick the designs
    design = json.load(open(arguments.design_file))
    replaced = dict(entry.split("=", 1) for entry in arguments.replace)
    for name, copy in replaced.items():
        if name not in design["files"] or not os.path.exists(copy):
            print(f"FAIL cannot run: {copy} cannot replace {name}")
            return 2
    designs = {}
    if arguments.rtl:
        designs["rtl"] = [replaced.get(name, name) for name in design["files"]]
    for name, netlist in (("synth", arguments.synth), ("final", arguments.final)):
        if netlist:
            if not os.path.exists(netlist):
                print(f"FAIL cannot run: no netlist {netlist}")
                return 2
            designs[name] = [netlist]
    if not designs:
        print("FAIL cannot run: no design to simulate")
        return 2
    runs = arguments.runs or design["bench"]["plusargs"]
    period_ns = arguments.period_ns or "%g" % design["clocks"][0]["period_ns"]

    # Write the kit cell models and one file list a design
    cells = os.path.join(work, "kit_cells.v")
    status = subprocess.run([sys.executable, os.path.join(ROOT, "checks", "cell_models.py"), cells]).returncode
    if status != 0:
        print("FAIL cannot run: no kit cell models")
        return 2
    models = [os.path.join("rtl/models", name) for name in sorted(os.listdir("rtl/models"))]
    bench = os.path.dirname(design["bench"]["files"][0])
    monitor = [os.path.join(bench, name) for name in MONITOR]
    jobs = []
    for name, sources in designs.items():
        os.makedirs(os.path.join(work, name), exist_ok=True)
        file_list = os.path.join(work, name, "files.f")
        with open(file_list, "w") as handle:
            handle.write("\n".join([cells, *models, *sources, *design["bench"]["files"], *monitor, arguments.harness]) + "\n")
        for plusargs in runs:
            label = plusargs.replace("+", "").replace(" ", ",").replace("/", "_")
            jobs.append((name, label, plusargs, file_list, os.path.join(work, name, f"run.{label}.log")))

    # Run the bench with the monitor, a few runs at a time
    print(f"latency: {len(jobs)} runs on {', '.join(designs)}, clk at {period_ns} ns, {arguments.jobs} at a time", flush=True)
    trouble = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        running = {pool.submit(simulate, simulator, job[3], job[2], job[4], period_ns): job for job in jobs}
        for done in concurrent.futures.as_completed(running):
            job = running[done]
            reason = done.result()
            print(f"latency: {job[0]} {job[1]} {'could not run: ' + reason if reason else 'ran'}, log {job[4]}", flush=True)
            if reason:
                trouble.append(f"{job[0]} {job[1]}: {reason}, log {job[4]}")
    for reason in trouble:
        print(f"FAIL cannot run: {reason}")
    if trouble:
        return 2

    # Judge every run and keep each design's worst figures
    lines = []
    worst = {name: {} for name in designs}
    failed = []
    for name, label, _, _, log in jobs:
        passed, reason, reads, spans, figures = judge(log)
        for figure, value in figures.items():
            worst[name][figure] = max(value, worst[name].get(figure, value))
        read_text = f"{int(reads[1]) + int(reads[2])} reads, longest {reads[3]}" if reads else "no read summary"
        span_text = f"{spans[1]} B_PRED MBs of {spans[2]}, longest span {spans[4]}, turnaround at most {spans[5]}" if spans else "no span summary"
        lines.append(f"{name} {label}: {'pass' if passed else 'FAIL'}; {read_text}; {span_text}")
        print(f"latency: {lines[-1]}", flush=True)
        if not passed:
            failed.append(f"{name} {label}: {reason}")
    for name in designs:
        for figure, limit in LIMITS.items():
            value = worst[name].get(figure)
            lines.append(f"{name} {figure} {value if value is not None else 'none'} limit {limit}")
            if value is None:
                failed.append(f"{name}: no run measured {figure}")
            elif value > limit:
                failed.append(f"{name}: {figure} {value} over {limit}")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for name in designs:
        print(f"latency: {name} " + ", ".join(f"{figure} {worst[name].get(figure, 'none')}" for figure in LIMITS))
    if failed:
        for reason in failed:
            print(f"FAIL latency: {reason}")
        return 1
    print(f"PASS latency: {', '.join(designs)} within {LIMITS['ls_read_cycles']} and {LIMITS['intra_turnaround_cycles']} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
