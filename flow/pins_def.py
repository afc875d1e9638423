#!/usr/bin/env python3
"""Write the outline-and-pins view of a routed DEF.

Usage: flow/pins_def.py ROUTED.def OUT.def

The view keeps the header, the die area, the rows (the core), the tracks, the
18 SRAM macros and the PINS section, supply pins included, and drops the
standard cells, nets and wiring. Chip integration places the block and plans the top's pins from it;
a later release's sign-off takes it as the start of its [frozen] check on
ports, pins, pin order and outline.
"""
import sys

routed, out = sys.argv[1], sys.argv[2]
kept = []
macros = []
section = None
seen = set()
with open(routed) as handle:
    for line in handle:
        word = line.split(None, 1)[0] if line.strip() else ""
        if section == "COMPONENTS":
            if line.startswith("END COMPONENTS"):
                section = None
            elif " fakeram" in line:
                if not line.rstrip().endswith(";"):
                    sys.exit(f"pins_def: macro entry on more than one line: {line.strip()}")
                macros.append(line)
            continue
        if word == "COMPONENTS":
            section = "COMPONENTS"
            continue
        if section == "PINS":
            kept.append(line)
            if line.startswith("END PINS"):
                section = "done"
            continue
        if word in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS"):
            kept.append(line)
            seen.add(word)
        elif word == "PINS":
            kept.append(f"COMPONENTS {len(macros)} ;\n")
            kept.extend(macros)
            kept.append("END COMPONENTS\n")
            kept.append(line)
            section = "PINS"
            seen.add(word)
        elif word == "END" and line.split()[1:2] == ["DESIGN"]:
            break
for needed in ("DESIGN", "DIEAREA", "ROW", "PINS"):
    if needed not in seen:
        sys.exit(f"pins_def: {routed} has no {needed}")
if len(macros) != 18:
    sys.exit(f"pins_def: {routed} holds {len(macros)} of 18 macros")
if section != "done":
    sys.exit(f"pins_def: {routed} ends inside PINS")
with open(out, "w") as handle:
    handle.write("# Outline and pins of recon, written by flow/pins_def.py from the routed DEF\n")
    handle.writelines(kept)
    handle.write("END DESIGN\n")
print(f"pins_def: wrote {out}, {len(kept)} lines")
