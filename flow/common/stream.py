import re
import sys

import pya

# Run by klayout -b -r with -rd for each of: top, def_file, tech_file, lefs,
# cell_gds, block_gds, allow_empty, out_file. Lists are separated by spaces.
lef_list = lefs.split()
cell_gds_list = cell_gds.split()
block_gds_list = block_gds.split()
empty_pattern = re.compile(allow_empty) if allow_empty else None

# DEF WITH THE PLATFORM'S LAYER MAP
# The LEF paths are given whole, so the streamed vias never depend on the
# folder that the DEF is read from.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_list
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"STREAM FAIL no cell {top} in {def_file}")

# CELL LAYOUTS
# Cells drawn from their LEF are emptied and take their layout from the
# GDS. Vias that the DEF defines keep their shapes, under a name of this
# design, so that they never meet a block's vias of the same name.
def_vias = []
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index():
        continue
    if cell.name.startswith("VIA_"):
        def_vias.append(cell)
    else:
        cell.clear()
for cell in def_vias:
    cell.name = f"{top}_{cell.name}"

for path in cell_gds_list:
    layout.read(path)

# A block's GDS replaces its abstract, and its own copies of the kit's cells
# replace the same cells from the kit.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in block_gds_list:
    layout.read(path, block_options)

# ONLY WHAT THE TOP USES
streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top).copy_tree(top_cell)

errors = 0
for cell in streamed.each_cell():
    if cell.is_empty():
        if empty_pattern is not None and empty_pattern.fullmatch(cell.name):
            print(f"STREAM {cell.name} has no layout and stays a black box")
        else:
            print(f"STREAM FAIL {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"STREAM FAIL {cell.name} is not placed in {top}")
        errors += 1
if errors:
    sys.exit(f"STREAM FAIL {errors} problems")

streamed.write(out_file)
print(f"STREAM {out_file}: {sum(1 for _ in streamed.each_cell())} cells")
