import os

import pya

# The reader takes LEF paths from the DEF's folder, so they are made absolute
lef_files = [os.path.abspath(path) for path in os.environ["PICTURE_LEFS"].split()]
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.map_file = os.environ["PICTURE_MAP"]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.load_layer_props(os.environ["PICTURE_LYP"])
view.max_hier()

# Only the cells' Metal1 pins and the upper grid, so the floorplan reads at a glance
shown = os.environ.get("PICTURE_LAYERS", "Metal1.pin Metal5.drawing TopMetal1.drawing TopMetal1.pin").split()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.name in shown
    layer.next()
# PICTURE_BOX = "x1 y1 x2 y2" in um shows that window alone; by default the
# whole layout.
width = int(os.environ.get("PICTURE_WIDTH", "900"))
if os.environ.get("PICTURE_BOX"):
    x1, y1, x2, y2 = (float(v) for v in os.environ["PICTURE_BOX"].split())
    box = pya.DBox(x1, y1, x2, y2)
    view.zoom_box(box)
else:
    view.zoom_fit()
    box = view.cellview(index).cell.dbbox()
height = int(width * box.height() / box.width()) + 1
view.save_image(os.environ["PICTURE_PNG"], width, height)
