import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sram = "RM_IHPSG13_1P_256x32_c2_bm_bist"

lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", sram + ".lef"),
] + [os.path.abspath(path) for path in lefs.split()]
cell_layouts = [
    os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "sg13g2_sram", "gds", sram + ".gds"),
] + [os.path.abspath(path) for path in blocks.split()]

# DESIGN
# LEF paths are given whole: a technology file would look for them beside the DEF and lose the vias.
# Cells come as placeholders, filled from their GDS below; each level's vias get their own names, so
# that a block's vias never take the place of the top's.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.via_cellname_prefix = design + "_VIA_"
config.dbu = 0.001
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# CELL LAYOUTS
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in cell_layouts:
    layout.read(path, merge)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty():
        empty.append(cell.name)
if empty:
    print("FLOW gds: cells without a layout: " + " ".join(sorted(empty)))
    sys.exit(1)

layout.write(gds)
print("FLOW gds: %s, %d cells below the top, %d layers" % (top.name, len(top.called_cells()), layout.layers()))
