# Layout picture by unit: klayout -zz -r scripts/layout_picture.py -rd dump=FILE -rd out=PNG
import pya

colours = {
    "macro": 0x808080,
    "u_lane0": 0x2f6fd0,
    "u_lane1": 0x2fa0a0,
    "u_lane2": 0x40a040,
    "u_lane3": 0x90b020,
    "u_rls": 0xd05030,
    "u_regs": 0xa040c0,
    "u_slot_tracker": 0xe0a020,
    "other": 0x303030,
    "spare": 0xff00ff,
    "spare_used": 0xffff00,
    "clock": 0x000000,
}

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("placement")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(colours)}
outline = layout.layer(100, 0)

with open(dump) as lines:
    for line in lines:
        kind, *coords = line.split()
        box = pya.DBox(*(float(value) for value in coords))
        if kind == "die":
            top.shapes(outline).insert(pya.DPath([box.p1, pya.DPoint(box.left, box.top), box.p2, pya.DPoint(box.right, box.bottom), box.p1], 2.0))
        elif kind == "clock":
            # Clock tree buffers are a few microns wide, so they are drawn larger
            top.shapes(layers[kind]).insert(box.enlarged(3.0, 3.0))
        elif kind == "spare_used":
            # Spare cells in use are a few microns wide, so they are drawn larger
            top.shapes(layers[kind]).insert(box.enlarged(8.0, 8.0))
        else:
            top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for kind, colour in list(colours.items()) + [("outline", 0x000000)]:
    props = pya.LayerPropertiesNode()
    index = layers[kind] if kind in layers else outline
    info = layout.get_info(index)
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(out, 900, 620)
