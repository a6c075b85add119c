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
# The kit's memories have a LEF and no layout. Their cells get the LEF's pin rectangles on the
# metal drawing layers, as sign-off takes a black box at the level that places it. Without them,
# a partition's GDS carries only the via landings on those pins, and at the top, where the
# partition is a layout of its own, each landing reads as an M4 shape of forbidden width.
def lef_pins(paths):
    pins = {}
    for path in paths:
        macro = layer = None
        in_pin = False
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = []
            elif words[0] == "PIN" and macro:
                in_pin = True
            elif words[0] == "OBS" or (words[0] == "END" and len(words) > 1 and words[1] == macro):
                in_pin = False
            elif words[0] == "END" and len(words) == 1:
                continue
            elif in_pin and words[0] == "LAYER":
                layer = words[1]
            elif in_pin and words[0] == "RECT":
                pins[macro].append((layer, [float(word) for word in words[1:5]]))
            elif in_pin and words[0] == "POLYGON":
                raise SystemExit(f"stream_gds: polygon pin in {macro} of {path} is not read")
    return pins


drawing = {f"M{n}": layout.layer(n * 10 if n > 2 else 18 + n, 0) for n in range(1, 10)}
allowed = re.compile(allow_empty)
pins = lef_pins(lefs.split())
filled = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and allowed.fullmatch(cell.name) and pins.get(cell.name):
        for layer, box in pins[cell.name]:
            cell.shapes(drawing[layer]).insert(pya.DBox(*box))
        filled.append(f"{cell.name} ({len(pins[cell.name])} rectangles)")
if filled:
    print(f"stream_gds: LEF pins drawn in {', '.join(sorted(filled))}")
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
