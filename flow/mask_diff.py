#!/usr/bin/env python3
# Masks that a metal-only ECO changes: two DEFs compared layer by layer
# For each routing and cut layer of the kit's technology LEF, the table gives
# the nets whose wires or vias on that layer differ between the DEFs, and the
# shapes (wire segments, via cuts, patches) added and removed. A metal-only
# ECO changes no cell: the last rows count the cells, fill included, whose
# master, place or orientation changed, and those added or removed. A cell
# renamed in place (a used spare) is matched by master and place.
# Exit 0 when no cell changed, 1 when one did, 2 when it cannot run.
import argparse
import os
import re
import sys
from collections import Counter

PLACEMENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SKIP_WITH_VALUE = {"SHAPE", "STYLE", "MASK", "TAPERRULE", "SHIELD", "USE", "WEIGHT", "SOURCE", "PATTERN", "NONDEFAULTRULE"}


def cannot_run(text):
    print(f"mask_diff: FAIL cannot run: {text}")
    sys.exit(2)


def tech_layers(path):
    """Routing and cut layers in the technology LEF's order, and each via's layers."""
    layers = []
    kinds = {}
    vias = {}
    with open(path) as handle:
        current = None
        via = None
        for line in handle:
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            if fields[0] == "LAYER" and via is None and len(fields) >= 2:
                current = fields[1]
            elif fields[0] == "TYPE" and current and len(fields) >= 2:
                if fields[1] in ("ROUTING", "CUT"):
                    layers.append(current)
                    kinds[current] = fields[1].lower()
                current = None
            elif fields[0] == "VIA" and len(fields) >= 2:
                via = fields[1]
                vias[via] = []
            elif via and fields[0] == "LAYER" and len(fields) >= 2:
                vias[via].append(fields[1])
            elif via and fields[0] == "END" and len(fields) >= 2 and fields[1] == via:
                via = None
    return layers, kinds, vias


def statements(path, section):
    """Yield each statement of one DEF section, joined to one line."""
    inside = False
    current = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                if text.split(" ", 1)[0] == section:
                    inside = True
                continue
            if text == f"END {section}":
                return
            current.append(text)
            if text.endswith(";"):
                yield " ".join(current)
                current = []


def def_vias(path, kinds):
    """The DEF's own vias (VIAS section) and their layers."""
    vias = {}
    for statement in statements(path, "VIAS"):
        fields = statement.split()
        vias[fields[1]] = [token for token in fields if token in kinds]
    return vias


def routing(path, section):
    """Net name to the text of its routing, the part after its first ROUTED-like keyword."""
    nets = {}
    for statement in statements(path, section):
        name = statement.split()[1]
        match = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\s", statement)
        nets[name] = statement[match.start():].rstrip(" ;") if match else ""
    return nets


def shapes(text, kinds, vias):
    """Shapes of one net's routing, as a Counter of (layer, shape) per layer."""
    found = Counter()
    if not text:
        return found
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    layer = None
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            # A new path: its first token is its layer; a special net's width follows
            layer = tokens[index + 1]
            last = None
            index += 2
            if index < len(tokens) and re.fullmatch(r"-?\d+", tokens[index]):
                index += 1
            continue
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = int(values[0]) if values[0] != "*" else last[0]
            y = int(values[1]) if values[1] != "*" else last[1]
            point = (x, y)
            if last is not None:
                segment = tuple(sorted((last, point)))
                found[(layer, ("wire",) + segment)] += 1
            last = point
            index = end + 1
            continue
        if token == "RECT":
            end = tokens.index(")", index)
            found[(layer, ("rect", last, tuple(tokens[index + 2:end])))] += 1
            index = end + 1
            continue
        if token == "VIRTUAL":
            end = tokens.index(")", index)
            values = tokens[index + 2:end]
            last = (int(values[0]) if values[0] != "*" else last[0], int(values[1]) if values[1] != "*" else last[1])
            index = end + 1
            continue
        if token in vias:
            cuts = [name for name in vias[token] if kinds.get(name) == "cut"]
            metals = [name for name in vias[token] if kinds.get(name) == "routing"]
            for cut in cuts:
                found[(cut, ("via", token, last))] += 1
            # The path goes on from the via's other metal
            others = [name for name in metals if name != layer]
            layer = others[0] if others else layer
            index += 1
            continue
        if token in SKIP_WITH_VALUE:
            index += 2
            continue
        index += 1
    by_layer = {}
    for (name, shape), count in found.items():
        by_layer.setdefault(name, Counter())[shape] += count
    return by_layer


def cells(path):
    """Cell name to (master, x, y, orient), fill included."""
    placed = {}
    for statement in statements(path, "COMPONENTS"):
        match = PLACEMENT.match(statement)
        fields = statement.split()
        placed[fields[1]] = match.group(2, 4, 5, 6) if match else (fields[2], None, None, None)
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="DEF before the ECO")
    parser.add_argument("after", help="DEF after the ECO")
    parser.add_argument("--out", required=True)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--tech", default=f"{flow_home}/platforms/asap7/lef/asap7_tech_1x_201209.lef")
    arguments = parser.parse_args()
    for path in (arguments.before, arguments.after, arguments.tech):
        if not os.path.exists(path):
            cannot_run(f"no file {path}")

    layers, kinds, vias = tech_layers(arguments.tech)
    if not layers:
        cannot_run(f"{arguments.tech} has no routing or cut layer")
    changed_nets = {layer: 0 for layer in layers}
    added = Counter()
    removed = Counter()
    compared = 0
    for section in ("NETS", "SPECIALNETS"):
        print(f"mask_diff: reading {section} of both DEFs", flush=True)
        before = routing(arguments.before, section)
        after = routing(arguments.after, section)
        all_vias = {**vias, **def_vias(arguments.before, kinds), **def_vias(arguments.after, kinds)}
        # Only nets whose routing text differs are parsed
        for name in sorted(set(before) | set(after)):
            if before.get(name) == after.get(name):
                continue
            compared += 1
            old = shapes(before.get(name, ""), kinds, all_vias)
            new = shapes(after.get(name, ""), kinds, all_vias)
            for layer in set(old) | set(new):
                if layer not in changed_nets:
                    cannot_run(f"net {name} has shapes on {layer}, not a layer of {arguments.tech}")
                plus = new.get(layer, Counter()) - old.get(layer, Counter())
                minus = old.get(layer, Counter()) - new.get(layer, Counter())
                if plus or minus:
                    changed_nets[layer] += 1
                    added[layer] += sum(plus.values())
                    removed[layer] += sum(minus.values())

    # Cells: by name, then a name that is gone matched to a new name at its place
    print("mask_diff: reading COMPONENTS of both DEFs", flush=True)
    old_cells = cells(arguments.before)
    new_cells = cells(arguments.after)
    moved = [name for name in old_cells if name in new_cells and old_cells[name] != new_cells[name]]
    gone = Counter(old_cells[name] for name in old_cells if name not in new_cells)
    came = Counter(new_cells[name] for name in new_cells if name not in old_cells)
    renamed = sum((gone & came).values())
    cells_removed = sum((gone - came).values())
    cells_added = sum((came - gone).values())

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("item,type,changed,added,removed\n")
        for layer in layers:
            handle.write(f"{layer},{kinds[layer]},{changed_nets[layer]},{added[layer]},{removed[layer]}\n")
        handle.write(f"cells,master or place,{len(moved)},{cells_added},{cells_removed}\n")
        handle.write(f"cells,renamed in place,{renamed},0,0\n")
    masks = [layer for layer in layers if changed_nets[layer]]
    print(f"mask_diff: {compared} nets differ in text; layers changed: {', '.join(masks) if masks else 'none'} "
          f"({len(masks)} of {len(layers)}), written to {arguments.out}")
    print(f"FIGURE masks_changed {len(masks)}")
    print(f"FIGURE cells_changed {len(moved) + cells_added + cells_removed}")
    print(f"mask_diff: cells: {len(moved)} changed master or place, {cells_added} added, {cells_removed} removed, "
          f"{renamed} renamed in place, of {len(old_cells)} before and {len(new_cells)} after")
    for name in moved[:10]:
        print(f"mask_diff: FAIL cell {name}: {old_cells[name]} became {new_cells[name]}")
    if moved or cells_added or cells_removed:
        print("mask_diff: FAIL the change is not metal-only")
        return 1
    print("mask_diff: PASS no cell changed master or place")
    return 0


if __name__ == "__main__":
    sys.exit(main())
