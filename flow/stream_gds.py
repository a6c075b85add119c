import re
import sys

import pya

# DEF WITH THE PLATFORM'S LAYER MAP
# The LEF paths are given whole, so the vias of the technology LEF are found wherever the DEF lies.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.paths_relative_to_cwd = True
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design_def, options)
top = layout.cell(top_name)

# CELLS FROM THEIR GDS
# The DEF reader leaves a placeholder for every master. Placeholders are emptied and filled
# from the kit's GDS, then from each hardened block's own GDS, whose copies of the kit's
# cells are the same shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in kit_gds.split():
    layout.read(path)
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in block_gds.split():
    layout.read(path, block_options)

# EMPTY CELLS
allowed = re.compile(allow_empty)
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not allowed.fullmatch(cell.name):
        missing.append(cell.name)
if missing:
    print(f"stream_gds: no layout for {', '.join(sorted(missing))}")
    sys.exit(1)

# TOP CELL AND ITS TREE ONLY
keep = set(top.called_cells()) | {top.cell_index()}
for cell in list(layout.each_cell()):
    if cell.cell_index() not in keep:
        layout.delete_cell(cell.cell_index())
layout.write(gds)
print(f"stream_gds: {gds}, {len(keep)} cells")
