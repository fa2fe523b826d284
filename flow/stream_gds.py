import os
import re
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
srams = os.path.join(kit, "libs.ref", "sg13g2_sram")
sram_masters = ["RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]

# READ DEF
# The LEF files are named in full, since the technology file would look for them beside the DEF.
technology = pya.Technology()
technology.load(os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    os.path.join(cells, "lef", "sg13g2_tech.lef"),
    os.path.join(cells, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(srams, "lef", master + ".lef") for master in sram_masters]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# The abstracts from LEF are emptied and filled from the kit's GDS; via cells stay as the DEF made them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(os.path.join(cells, "gds", "sg13g2_stdcell.gds"))
for master in sram_masters:
    layout.read(os.path.join(srams, "gds", master + ".gds"))

# WRITE
# Only the design's own tree is written, so cells of the libraries that it does not use are left out.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)

# Some bit-cell kit cells of the SRAMs are empty by design.
empty_allowed = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_")
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not empty_allowed.match(cell.name):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
if errors:
    sys.exit(1)

result.write(gds_file)
print(f"GDS {gds_file}: top cell {top.name}, {result.cells()} cells")
