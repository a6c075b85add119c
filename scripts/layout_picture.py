import pya

# LAYERS AND COLOURS
# Layers come by name from the DEF and LEF reader, and by number from a GDS streamed with
# the platform's layer map. They are drawn in this order, cells first and upper metals last.
# M1 and M2 carry the rails over every row and would hide the cells, so they are left out.
STYLE = [
    ("OUTLINE", "100/0", 0xe0e0e0, 0xc8c8c8, 0),
    ("M4.OBS", "40/0", 0xf6b26b, 0xe69138, 0),
    ("M3", "30/0", 0x93c47d, 0x93c47d, 1),
    ("M4", "40/0", 0xf9cb9c, 0xf6b26b, 1),
    ("M5", "50/0", 0xe06666, 0xcc0000, 1),
    ("M6.BLK", "", 0xd5c8f0, 0xb4a7d6, 3),
    ("M6", "60/0", 0x8e7cc3, 0x674ea7, 0),
    ("M7", "70/0", 0xc27ba0, 0xa64d79, 0),
    ("M8", "80/0", 0x76a5af, 0x45818e, 0),
    ("M9", "90/0", 0xbf9000, 0x7f6000, 0),
]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.paths_relative_to_cwd = True
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.read_all_layers = True

layout_object = pya.Layout()
layout_object.read(layout, options)
is_gds = layout.endswith(".gds")

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout_object)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

numbers = {info.name: f"{info.layer}/{info.datatype}" for info in layout_object.layer_infos()}
for name, number, fill, frame, pattern in STYLE:
    if name in left_out.split():
        continue
    source = number if is_gds else numbers.get(name, "")
    if not source:
        continue
    node = pya.LayerPropertiesNode()
    node.source = source + "@1"
    node.name = name
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
box = view.cellview(index).layout().top_cell().dbbox()
width = int(width)
height = max(1, round(width * box.height() / box.width()))
view.save_image(picture, width, height)
print(f"layout_picture: {picture} {width} x {height} px")
