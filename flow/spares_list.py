#!/usr/bin/env python3
# Spare cell list
import argparse
import os
import re
import sys

PLACEMENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    master = fields[1]
                elif master and len(fields) >= 4 and fields[0] == "SIZE":
                    sizes[master] = float(fields[1]) * float(fields[3])
                    master = None
    return sizes


def components(path):
    """Yield each COMPONENTS statement of a DEF, joined to one line."""
    inside = False
    current = []
    units = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                if text.startswith("COMPONENTS "):
                    inside = True
                continue
            if text.startswith("END COMPONENTS"):
                return
            current.append(text)
            if text.endswith(";"):
                yield units, " ".join(current)
                current = []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--out", required=True)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = f"{flow_home}/platforms/asap7/lef"
    parser.add_argument("--lef", nargs="+",
                        default=[f"{lef_dir}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")])
    arguments = parser.parse_args()

    # Read sizes and the spares' places
    sizes = macro_sizes(arguments.lef)
    rows = []
    unplaced = []
    print(f"spares_list: reading {arguments.def_path}", flush=True)
    for units, statement in components(arguments.def_path):
        fields = statement.split()
        if len(fields) < 3 or not SPARE.match(fields[1]):
            continue
        match = PLACEMENT.match(statement)
        if not match:
            unplaced.append(fields[1])
            continue
        name, master, x, y, orient = match.groups()
        cluster, kind = SPARE.match(name).groups()
        if master not in sizes:
            sys.exit(f"spares_list: no LEF size for {master}")
        rows.append((int(cluster), kind, name, master, int(x) / units, int(y) / units, orient, sizes[master]))

    # Write one line a cell, by cluster
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("name,master,cluster,kind,x_um,y_um,orient,area_um2\n")
        for cluster, kind, name, master, x, y, orient, area in sorted(rows):
            handle.write(f"{name},{master},{cluster},{kind},{x:.3f},{y:.3f},{orient},{area:.5f}\n")
    ties = [row for row in rows if row[1] == "tie"]
    spares = len(rows) - len(ties)
    area = sum(row[7] for row in rows if row[1] != "tie")
    print(f"spares_list: {spares} spare cells ({area:.1f} um2) and {len(ties)} tie cells "
          f"in {len({row[0] for row in rows})} clusters, written to {arguments.out}")
    for name in unplaced[:10]:
        print(f"spares_list: FAIL {name} is not placed")
    if unplaced or not rows:
        print("spares_list: FAIL " + ("unplaced spares" if unplaced else "no spare cells in the DEF"))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
