"""Bad copies of a bus plan, one fault a row."""
import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("plan")
parser.add_argument("--out", required=True)
parser.add_argument("--expect", required=True)
parser.add_argument("--table", help="measured table: the dropped row must be a held bus")
args = parser.parse_args()

# Read the good plan
with open(args.plan, newline="") as handle:
    lines = [line for line in handle if line.strip() and not line.startswith("#")]
rows = list(csv.DictReader(lines))
header = list(rows[0].keys()) if rows else []
if len(rows) < 5:
    sys.exit(f"bus_plan_margin_bad: {args.plan} has {len(rows)} rows, the faults need 5")

# Give each fault its own row
# The repeater fault needs a row that plans at least one repeater.
free = list(range(len(rows)))
repeated = max(free, key=lambda index: int(rows[index]["repeaters"]))
if int(rows[repeated]["repeaters"]) < 1:
    sys.exit("bus_plan_margin_bad: no row plans a repeater")
free.remove(repeated)
# Drop a bus that the layout holds; a row for a short bus only gives a note
if args.table:
    with open(args.table, newline="") as handle:
        held = {row["bus"] for row in csv.DictReader(handle) if row["held"] == "yes"}
    choices = [index for index in free if rows[index]["bus"] in held]
    if not choices:
        sys.exit(f"bus_plan_margin_bad: no row of {args.plan} is a held bus of {args.table}")
    free.remove(choices[0])
    free.insert(0, choices[0])
missing, layered, stationed, budgeted = free[:4]
expect = []

# Drop a held bus
bus = re.escape(rows[missing]["bus"])
expect.append(f"FAIL bus_plan: {bus} .* is not in the plan")

# Give a bus one layer only
bus = re.escape(rows[layered]["bus"])
rows[layered]["layers"] = "M2"
expect.append(f"FAIL bus_plan: {bus}: bit .* routes on .*, which the plan does not give \\(M2\\)")

# Plan no repeaters on a bus that holds some
bus = re.escape(rows[repeated]["bus"])
rows[repeated]["repeaters"] = "0"
expect.append(f"FAIL bus_plan: {bus}: bit .* holds [0-9]+ repeaters, the plan 0")

# Name a station that the layout lacks
bus = re.escape(rows[stationed]["bus"])
rows[stationed]["stations"] = (rows[stationed]["stations"] + " u_lf.station_q").strip()
expect.append(f"FAIL bus_plan: {bus}: station u_lf.station_q has no registers at the end of the bus")

# Cut a budget to 1 ps
bus = re.escape(rows[budgeted]["bus"])
rows[budgeted]["budget_ps"] = "1"
expect.append(f"FAIL bus_plan: {bus}: bit .* ps in wire and repeaters, over its budget of 1 ps")

# Write the bad plan and the lines that the check must print
del rows[missing]
with open(args.out, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=header, lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
with open(args.expect, "w") as handle:
    handle.write("\n".join(expect) + "\n")
for pattern in expect:
    print(f"bus_plan_margin_bad: expect {pattern}")
