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
# PICTURE_MARKERS names a KLayout report database (.lyrdb) whose markers are
# drawn as red squares of PICTURE_MARKER_SIZE um, so that small ones show.
if os.environ.get("PICTURE_MARKERS"):
    rdb = pya.ReportDatabase("markers")
    rdb.load(os.environ["PICTURE_MARKERS"])
    layout = view.cellview(index).layout()
    marks = layout.layer(pya.LayerInfo(1000, 0, "markers"))
    half = float(os.environ.get("PICTURE_MARKER_SIZE", "4")) / 2
    top = view.cellview(index).cell
    for item in rdb.each_item():
        for value in item.each_value():
            if value.is_polygon():
                center = value.polygon().bbox().center()
            elif value.is_box():
                center = value.box().center()
            else:
                continue
            top.shapes(marks).insert(pya.DBox(center.x - half, center.y - half, center.x + half, center.y + half))
    node = pya.LayerPropertiesNode()
    node.source = "1000/0@1"
    node.name = "markers"
    node.fill_color = 0x000000
    node.frame_color = 0x000000
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
    shown.append("markers")
    layer = view.begin_layers()
    while not layer.at_end():
        if layer.current().name == "markers":
            properties = layer.current()
            properties.visible = True
            view.set_layer_properties(layer, properties)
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
