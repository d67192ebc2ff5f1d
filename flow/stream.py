import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
macros = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
lefs = [os.path.join(platform, "lef", name + ".lef") for name in ["sg13g2_tech", "sg13g2_stdcell"] + macros]
cell_gds = [os.path.join(platform, "gds", name + ".gds") for name in ["sg13g2_stdcell"] + macros]
# The SRAM views hold bit-cell placeholders without shapes.
empty_allowed = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_")

# The LEF paths are given whole, because the platform's .lyt would look for them beside the DEF.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False

# DEF AND CELLS
layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(design_name)
if top is None:
    sys.exit(f"stream: {in_def} has no cell {design_name}")
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

# TOP CELL ONLY
final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design_name)
final_top.copy_tree(top)
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not empty_allowed.match(cell.name):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != final_top.cell_index() and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(f"stream: {errors} errors, no GDS written")
final.write(out_file)
print(f"stream: wrote {out_file}")
