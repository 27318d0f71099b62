import glob
import os
import sys

import pya

platform = os.path.abspath(platform)
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options

# CELL VIEWS
# Every cell of the DEF starts as an empty cell named after its LEF macro, and the kit's GDS fills it.
lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "RM_IHPSG13_*.lef")))
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

wanted = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_")}
libraries = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
libraries += [path for path in sorted(glob.glob(os.path.join(platform, "gds", "RM_IHPSG13_*.gds")))
              if os.path.basename(path)[:-4] in wanted]
for path in libraries:
    layout.read(path)

# The libraries bring every cell of the kit. Those that the design does not place are dropped.
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# CHECKS
# A cell that is still empty has no layout in the kit. The SRAMs' bit-cell helpers are the only such cells that may stay.
allowed = ("RM_IHPSG13_1P_BITKIT_",)
empty = [cell.name for cell in layout.each_cell()
         if cell.name in wanted and cell.bbox().empty() and not cell.name.startswith(allowed)]
if empty:
    print("stream_gds: no layout for " + ", ".join(sorted(empty)[:10]))
    sys.exit(1)
if len(layout.top_cells()) != 1:
    print("stream_gds: top cells " + ", ".join(cell.name for cell in layout.top_cells()))
    sys.exit(1)

layout.write(gds_file)
print("stream_gds: %s, %d cells from %d libraries" % (gds_file, len(wanted), len(libraries)))
