#!/usr/bin/env python3
"""Compare two block LEFs in outline and signal pins.

Usage: tools/lef_footprint.py REFERENCE.lef CANDIDATE.lef

Release 1.7 takes release 1.5's slot: its LEF must give release 1.5's SIZE and
every signal pin with the same name, direction, use, layer and rectangles
(the supply pins and obstructions follow each layout's grid and are not
compared). Prints one FAIL line for each difference and exits 1; exits 2 when
a file cannot be read or holds no macro.
"""
import re
import sys


def footprint(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"lef_footprint: FAIL cannot run: {error}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        print(f"lef_footprint: FAIL cannot run: no SIZE in {path}")
        sys.exit(2)
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(v), 4) for v in words[1:5])))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, tuple(sorted(shapes)))
    return (float(size.group(1)), float(size.group(2))), pins


reference, candidate = sys.argv[1], sys.argv[2]
ref_size, ref_pins = footprint(reference)
new_size, new_pins = footprint(candidate)
if not ref_pins:
    print(f"lef_footprint: FAIL cannot run: no signal pin in {reference}")
    sys.exit(2)
faults = 0
if ref_size != new_size:
    faults += 1
    print(f"lef_footprint: FAIL size {new_size[0]} x {new_size[1]} um, reference {ref_size[0]} x {ref_size[1]} um")
for name in sorted(set(ref_pins) | set(new_pins)):
    if name not in new_pins:
        faults += 1
        print(f"lef_footprint: FAIL pin {name} missing")
    elif name not in ref_pins:
        faults += 1
        print(f"lef_footprint: FAIL pin {name} not in the reference")
    elif ref_pins[name] != new_pins[name]:
        faults += 1
        print(f"lef_footprint: FAIL pin {name} differs: {new_pins[name]} against {ref_pins[name]}")
if faults:
    print(f"lef_footprint: FAIL {faults} differences between {candidate} and {reference}")
    sys.exit(1)
print(f"lef_footprint: {candidate} equals {reference} in outline ({new_size[0]} x {new_size[1]} um) and {len(new_pins)} signal pins")
