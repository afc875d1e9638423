#!/usr/bin/env python3
# Spare list of a metal-only ECO: each spare of the earlier release, used or left
# A metal-only ECO may rename a spare and move its pins to other nets; it may
# not add, remove, move or resize a cell. This script reads the earlier
# release's spare list and the ECO's DEF, and writes one line a spare cell:
# 'left' (its spare name, every input on its cluster's tie net), 'used' (the
# name it now has, at its spare's place, every input driven, its output
# loaded) or 'tie' (the cluster's tie cell, unmoved, still driving the tie
# net). A used spare is found by its place, since the ECO renames it; the
# ECO's own record (--used), when given, must name the same cell.
# Exit 0 when every line holds, 1 when one does not, 2 when it cannot run.
import argparse
import csv
import os
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def cannot_run(text):
    print(f"spares_used: FAIL cannot run: {text}")
    sys.exit(2)


def pin_directions(paths):
    """Master to {pin: direction} from the kit's LEF."""
    directions = {}
    for path in paths:
        if not os.path.exists(path):
            cannot_run(f"no LEF {path}")
        master = pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    master = fields[1]
                    directions.setdefault(master, {})
                elif master and len(fields) >= 2 and fields[0] == "PIN":
                    pin = fields[1]
                elif master and pin and len(fields) >= 2 and fields[0] == "DIRECTION":
                    directions[master][pin] = fields[1].rstrip(";")
                elif len(fields) >= 2 and fields[0] == "END" and fields[1] == pin:
                    pin = None
    return directions


def read_def(path):
    """Units, components {name: (master, x, y, orient)} and the pins of every net."""
    if not os.path.exists(path):
        cannot_run(f"no DEF {path}")
    units = None
    cells = {}
    nets = {}
    section = None
    statement = []
    net = None
    routing = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("NETS "):
                    section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                statement.append(text)
                if text.endswith(";"):
                    joined = " ".join(statement)
                    statement = []
                    match = PLACEMENT.match(joined)
                    if match:
                        name, master, x, y, orient = match.groups()
                        cells[name] = (master, int(x), int(y), orient)
                    else:
                        fields = joined.split()
                        cells[fields[1]] = (fields[2], None, None, None)
                continue
            # NETS: the pins come before the first '+'; the routing after it
            if text.startswith("- "):
                net = text.split()[1]
                nets[net] = []
                routing = False
                text = text[2 + len(net) + 1:]
            if net is None:
                continue
            if not routing:
                head = text.split("+", 1)
                nets[net].extend(CONNECTION.findall(head[0]))
                routing = len(head) > 1
            if text.endswith(";"):
                net = None
    if units is None:
        cannot_run(f"{path} has no UNITS")
    return units, cells, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spares", help="the earlier release's spare list (flow/spares_list.py)")
    parser.add_argument("def_path", help="the ECO's DEF")
    parser.add_argument("--used", help="the ECO's record of spares used: spare,cluster,kind,function,...")
    parser.add_argument("--out", required=True)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = f"{flow_home}/platforms/asap7/lef"
    parser.add_argument("--lef", nargs="+",
                        default=[f"{lef_dir}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")])
    arguments = parser.parse_args()

    directions = pin_directions(arguments.lef)
    if not os.path.exists(arguments.spares):
        cannot_run(f"no spare list {arguments.spares}")
    with open(arguments.spares) as handle:
        spares = list(csv.DictReader(handle))
    if not spares:
        cannot_run(f"{arguments.spares} lists no spare")
    record = {}
    if arguments.used:
        if not os.path.exists(arguments.used):
            cannot_run(f"no record {arguments.used}")
        with open(arguments.used) as handle:
            record = {row["spare"]: row["function"] for row in csv.DictReader(handle)}
    print(f"spares_used: reading {arguments.def_path}", flush=True)
    units, cells, nets = read_def(arguments.def_path)

    # Each pin's net, and each net's drivers: an output pin or a port
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def driven(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                return True
            master = cells.get(inst, (None,))[0]
            if directions.get(master, {}).get(pin) == "OUTPUT":
                return True
        return False

    # Cells by place, to find a renamed spare
    at_place = {}
    for name, (master, x, y, orient) in cells.items():
        at_place.setdefault((x, y), []).append(name)
    listed = {row["name"] for row in spares}

    faults = []
    rows = []
    for row in spares:
        name, master, cluster, kind = row["name"], row["master"], row["cluster"], row["kind"]
        x = round(float(row["x_um"]) * units)
        y = round(float(row["y_um"]) * units)
        place = (master, x, y, row["orient"])
        tie = f"spare_{cluster}_tie_lo"
        inputs = [pin for pin, way in directions.get(master, {}).items() if way == "INPUT"]
        outputs = [pin for pin, way in directions.get(master, {}).items() if way == "OUTPUT"]
        if not outputs:
            cannot_run(f"no LEF pins for {master}")
        now = name if name in cells else None
        if now is None:
            # Renamed: the cell at the spare's place, not itself a listed name
            found = [other for other in at_place.get((x, y), []) if other not in listed]
            now = found[0] if len(found) == 1 else None
        if name in record and record[name] != now:
            where = cells.get(record[name])
            if where is None:
                faults.append(f"{name}: the ECO's record names {record[name]}, which is not in the DEF")
            elif now is None or where[1:3] != (x, y):
                faults.append(f"{name}: used as {record[name]} at ({where[1] / units:.3f}, {where[2] / units:.3f}), "
                              f"not at its place ({x / units:.3f}, {y / units:.3f})")
            else:
                faults.append(f"{name}: the ECO's record names {record[name]}, the DEF has {now} at its place")
            now = None
        if now is None:
            if name not in record:
                faults.append(f"{name}: missing (no cell of its name, none renamed at its place)")
            rows.append([name, master, cluster, kind, row["x_um"], row["y_um"], row["orient"], "missing", ""])
            continue
        if cells[now] != place:
            got = cells[now]
            if got[0] != master:
                faults.append(f"{name}: resized, {got[0]} where {master} was")
            if got[1:] != place[1:]:
                faults.append(f"{name}: moved to ({got[1] / units:.3f}, {got[2] / units:.3f}) {got[3]}")
        if kind == "tie":
            status = "tie"
            if now != name:
                faults.append(f"{name}: the tie cell is renamed {now}")
            if net_of.get((now, outputs[0])) != tie:
                faults.append(f"{name}: the tie cell does not drive {tie}")
        elif now == name:
            status = "left"
            for pin in inputs:
                if net_of.get((now, pin)) != tie:
                    faults.append(f"{name}: left with input {pin} on {net_of.get((now, pin), 'no net')}, not on {tie}")
        else:
            status = "used"
            # The utilisation check's judgement, for a spare it no longer finds by name
            for pin in inputs:
                if not driven(net_of.get((now, pin))):
                    faults.append(f"{name}: used as {now}, input {pin} is floating")
            for pin in outputs:
                net = net_of.get((now, pin))
                if net is None or len(nets.get(net, [])) < 2:
                    faults.append(f"{name}: used as {now}, output {pin} drives nothing")
        rows.append([name, master, cluster, kind, row["x_um"], row["y_um"], row["orient"], status, now])
    for name in record:
        if name not in listed:
            faults.append(f"{name}: in the ECO's record, not in {arguments.spares}")
    for name in cells:
        if name.startswith("spare_") and name not in listed:
            faults.append(f"{name}: a spare name not in {arguments.spares}")

    # One line a cell, in the order of the earlier list
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("name,master,cluster,kind,x_um,y_um,orient,status,instance\n")
        for line in rows:
            handle.write(",".join(line) + "\n")
    count = {status: sum(1 for line in rows if line[7] == status) for status in ("left", "used", "tie", "missing")}
    print(f"spares_used: {count['used']} spares used, {count['left']} left, {count['tie']} tie cells, "
          f"{count['missing']} missing, written to {arguments.out}")
    print(f"FIGURE spares_used {count['used']}")
    print(f"FIGURE spares_left {count['left']}")
    for fault in faults:
        print(f"spares_used: FAIL {fault}")
    if faults:
        print(f"spares_used: FAIL {len(faults)} faults")
        return 1
    print(f"spares_used: PASS every spare of {arguments.spares} is left on its tie net or used at its place")
    return 0


if __name__ == "__main__":
    sys.exit(main())
