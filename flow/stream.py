# GDS stream of the finished layout
# Usage: python3 flow/stream.py DEF GDS; FLOW_HOME names the platforms.
import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Load the platform's layer map
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options

# Name every LEF by its full path
# The technology file's LEF paths count from the DEF's folder, and vias are
# lost with only a warning when they miss.
lef = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [
    os.path.join(lef, "asap7_tech_1x_201209.lef"),
    os.path.join(lef, "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(lef, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(lef, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(lef, "fakeram_256x128.lef"),
    os.path.join(lef, "fakeram7_64x256.lef"),
    os.path.join(lef, "fakeram7_128x64.lef"),
]
# Release 1.7 (plans wide_trial and wide, as flow/setup.tcl) puts the line
# stores on fakeram7_256x256
if os.environ.get("FLOORPLAN_PLAN", "") in ("wide_trial", "wide"):
    options.lefdef_config.lef_files += [os.path.join(lef, "fakeram7_256x256.lef")]
# Take every cell's layout from GDS, never from LEF. The SRAMs have no GDS and
# stay empty, as in the kit's own flow; drawn from their LEF, each power
# stripe ends 24 nm from a pin and breaks M4.S.2.
options.lefdef_config.macro_resolution_mode = 2

# Read the DEF
print(f"stream: reading {def_file}")
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Merge the cells' own layouts by name
for name in ("asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    print(f"stream: merging {name}")
    layout.read(os.path.join(platform, "gds", name))

# Check that every cell but the SRAM abstracts has shapes
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not cell.name.startswith("fakeram") and cell.cell_index() != top.cell_index()]
if empty:
    print(f"stream: cells without layout: {' '.join(sorted(empty)[:20])}")
    sys.exit(1)

# Drop cells that the top does not use, and write
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())
layout.write(gds_file)
print(f"stream: wrote {gds_file}, top cell {top.name}")
