# The descriptor's groups of two placements, one above the other, from the
# files of scripts/descriptor_groups.tcl (KDUMPS, the first drawn at the
# top, the next 420 um below it), over the strip from KX0 to KX1 um, to
# KPNG. Run with klayout -zz -r. It drew runs/ker_anchor.png.
# Colours: ker registers red, multipliers blue, the ker cone orange, the
# rest of the descriptor grey, u_ctrl and u_station green. The 32 registers
# are drawn 12 um square so that they show at this scale.
import os, pya
colours = {"desc": 0xbbbbbb, "ctrl": 0x33aa33, "cone": 0xff9900, "mul": 0x2255ff, "ker": 0xdd0000, "frame": 0x000000}
order = ["frame", "desc", "ctrl", "cone", "mul", "ker"]
layout = pya.Layout(); layout.dbu = 0.001
top = layout.create_cell("TOP")
layers = {g: layout.layer(i + 1, 0) for i, g in enumerate(order)}
x0, x1 = float(os.environ["KX0"]), float(os.environ["KX1"])
for k, dump in enumerate(os.environ["KDUMPS"].split()):
    dy = -420000 * k
    for line in open(dump):
        g, a, b, c, d = line.split()
        a, b, c, d = int(a), int(b) + dy, int(c), int(d) + dy
        if g == "ker":
            cx, cy = (a + c) // 2, (b + d) // 2
            a, b, c, d = cx - 6000, cy - 6000, cx + 6000, cy + 6000
        top.shapes(layers[g]).insert(pya.Box(a, b, c, d))
    X0, X1 = int(x0 * 1000), int(x1 * 1000)
    for box in (pya.Box(X0, dy - 1500, X1, dy), pya.Box(X0, dy + 363000, X1, dy + 364500),
                pya.Box(X0 - 1500, dy, X0, dy + 363000), pya.Box(X1, dy, X1 + 1500, dy + 363000)):
        top.shapes(layers["frame"]).insert(box)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
idx = view.show_layout(layout, False)
for g in order:
    p = pya.LayerPropertiesNode()
    p.source_layer = order.index(g) + 1; p.source_datatype = 0; p.source_cellview = idx
    p.fill_color = colours[g]; p.frame_color = colours[g]; p.dither_pattern = 0
    view.insert_layer(view.end_layers(), p)
view.max_hier()
view.zoom_box(pya.DBox(x0 - 5, -430, x1 + 5, 370))
view.save_image(os.environ["KPNG"], int(os.environ.get("KW", "1400")), int(os.environ.get("KH", "380")))
