import os
import re

import klayout.db as db

# VIEWS
# Every LEF path is given whole, since the reader would otherwise look for them beside the DEF and drop
# the vias without an error.
results = os.environ["RESULTS_DIR"]
lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split()
gds_files = os.environ["GDS_FILES"].split()

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.dbu = 0.001
lefdef.map_file = os.path.join(os.environ["PLATFORM_DIR"], "sg13g2.map")
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = gds_files
lefdef.macro_resolution_mode = 0

# LAYOUT
layout = db.Layout()
layout.read(os.path.join(results, "final.def"), options)
top = layout.top_cell()
if top.name != os.environ["DESIGN_NAME"]:
    raise RuntimeError(f"the DEF's top cell is {top.name}, not {os.environ['DESIGN_NAME']}")

# Each cell of the LEFs that the layout uses must come from a GDS file, not from its LEF abstract.
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
drawn = set()
for path in gds_files:
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
used = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted((used & macros) - drawn)
if missing:
    raise RuntimeError(f"no GDS has the cells {', '.join(missing)}")

layout.write(output)
print(f"Wrote {output}: {len(used & macros)} cells from {len(gds_files)} GDS files")
