# Pollux-THP GDS stream

import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design, def_file, gds_file = sys.argv[1:4]

# Read the DEF with the kit's layer map and absolute LEF paths
# The .lyt names its LEF relative to the DEF's folder, and a DEF read from
# elsewhere then loses its vias with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("L", "R", "SL")]
lefs += [os.path.join(platform, "lef", "fakeram_256x64.lef")]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Replace the LEF abstracts of the cells by the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for tag in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds"))

# Copy the design's tree alone into the output
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)
empty = sorted(cell.name for cell in output.each_cell() if cell.is_empty())
orphans = sorted(cell.name for cell in output.each_cell() if cell.name != design and cell.parent_cells() == 0)
print(f"stream: {output.cells()} cells, empty: {empty}")
if orphans or any(not name.startswith("fakeram_") for name in empty):
    sys.exit(f"stream: orphan cells {orphans}, cells without a layout {empty}")
output.write(gds_file)
print(f"stream: wrote {gds_file}")
