# ----------------------------------------------------------------------------
# stream_gds.py : final DEF and cell layouts merged into one GDS
# ----------------------------------------------------------------------------
# Usage: klayout -zz -r scripts/stream_gds.py -rd def=FILE -rd gds=FILE
#
# The DEF is read with the platform's layer map and every LEF named here by
# its full path, so vias and cells resolve wherever the DEF lies. Standard
# cells take their layout from the kit's GDS. The register files have no
# layout: they stay empty cells under their own names, as black boxes.
import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
empty_allowed = ("fakeregfile_128x64", "fakeregfile_64x64")

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
    "fakeregfile_64x64.lef")]

# Cells named FOREIGN in the LEFs come from these layouts
cell_layouts = []
for vt in ("R", "L", "SL"):
    cells = db.Layout()
    cells.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
    cell_layouts.append(cells)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file := globals()["def"], options)
top = layout.top_cell()

# Every instantiated cell must have a layout, the register files aside
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() and cell.child_cells() == 0:
        if cell.name.split("$")[0] in empty_allowed:
            continue
        missing.append(cell.name)
if missing:
    sys.stderr.write("stream_gds: no layout for " + ", ".join(sorted(missing)[:20]) + "\n")
    sys.exit(1)

layout.write(globals()["gds"])
print(f"stream_gds: {top.name} with {layout.cells()} cells written to {globals()['gds']}")
