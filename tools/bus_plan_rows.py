#!/usr/bin/env python3
"""Write release 1.2's bus plan rows from a measured bus table.

Usage: tools/bus_plan_rows.py [--provisional] [--release R] TABLE.csv RUN [BUS ...] > checks/bus_plan_margin.csv

--release names the release in the plan's comment line (default 1.2; release
1.4 writes checks/bus_plan_lowpower.csv and release 1.5 checks/bus_plan_fast.csv
by the same rules).

The check measures a bus's wire delay only when the plan has a row for it. With
--provisional, a bus without that figure gets a budget of the whole cycle, so
that a first check run measures it; the plan is then written again from the
second run's table. A plan written from a table that lacks a figure fails.

The table is what checks/bus_plan_bits.tcl writes (runs/bus_plan_margin.csv).
Every held bus gets a row, and so does each BUS named after RUN that the
floorplan has made short, so that the check goes on holding it to its budget
(the coefficient buffers' read data). The plan's rules ("Eidsvoll-RECON bus plan",
section Release 1.2: the plan by every bit) are:

1. Route: its source unit to its end units, inside the box of its measured
   sources and ends, widened to whole micrometres.
2. Layers: M1 to M7, the signal layers. No bus is held to fewer: the layout
   routed with no overflow after detailed routing, and every held bus keeps
   more than 50 ps of slack at SS with the 45% SRAM derate.
3. Repeaters: the most on one bit as routed, plus a quarter, rounded up to 5,
   so that a rebuild or a small change may add a few.
4. Stations: none; the budget shows that every held bus meets its cycle.
5. Budget: the share of the cycle (1,000 ps; 900 ps in release 1.5) that the launch, logic, setup and
   uncertainty leave to the longest bit's wire and repeaters at SS: its wire
   delay plus its stage slack, rounded down to 10 ps.
"""
import csv
import math
import sys

args = sys.argv[1:]
provisional = args[:1] == ["--provisional"]
if provisional:
    args = args[1:]
release = "1.2"
if args[:1] == ["--release"]:
    release, args = args[1], args[2:]
table, run, kept = args[0], args[1], set(args[2:])
rows = [row for row in csv.DictReader(open(table)) if row["held"] == "yes" or row["bus"] in kept]
missing = kept - {row["bus"] for row in rows}
if missing:
    sys.exit(f"bus_plan_rows: {table} has no bus {sorted(missing)}")
if not rows:
    sys.exit(f"bus_plan_rows: {table} holds no held bus")
out = csv.writer(sys.stdout, lineterminator="\n")
print("bus,bits,from,to,route,layers,repeaters,stations,budget_ps")
print(f"# Release {release} bus plan, written by tools/bus_plan_rows.py from {run}'s measured table")
for row in sorted(rows, key=lambda row: row["bus"]):
    x0, x1 = math.floor(float(row["x_from_um"])), math.ceil(float(row["x_to_um"]))
    y0, y1 = math.floor(float(row["y_from_um"])), math.ceil(float(row["y_to_um"]))
    ends = row["to"].split()
    route = f"from {row['from']} to {' '.join(ends)}, x {x0} to {x1} um, y {y0} to {y1} um"
    repeaters = 5 * math.ceil(int(row["repeaters"]) * 1.25 / 5)
    if row["wire_ps"] == "":
        if not provisional:
            sys.exit(f"bus_plan_rows: {table} has no wire delay for {row['bus']}; write a provisional plan and run the check first")
        out.writerow([row["bus"], row["bits"], row["from"], row["to"], f"from {row['from']}, provisional", "M1-M7", 10000, "", 1000])
        continue
    wire, slack = float(row["wire_ps"]), float(row["worst_slack_ps"])
    if slack < 0:
        sys.exit(f"bus_plan_rows: {row['bus']} misses its cycle by {-slack} ps; it needs a station, not a row")
    budget = 10 * math.floor((wire + slack) / 10)
    out.writerow([row["bus"], row["bits"], row["from"], row["to"], route, "M1-M7", repeaters, "", budget])
