import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, image = sys.argv[1], sys.argv[2]
lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [lef_dir + "asap7_tech_1x_201209.lef"] + [
    lef_dir + f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")
]
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.cell_outline_layer = "OUTLINE"
placed = db.Layout()
placed.read(definition, options)
top = placed.top_cell()
cell_outline = placed.find_layer("OUTLINE")

groups = [
    ("scan flops", ("SDF",), 0x2b6cc4),
    ("clock gates", ("ICG",), 0xd62728),
    ("buffers and inverters", ("BUF", "INV", "HB"), 0xf0a030),
    ("taps and ties", ("TAP", "TIE"), 0x404040),
    ("logic", ("",), 0xc8c8c8),
]
picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("tile")
layers = [picture.layer(index, 0) for index in range(len(groups))]
for instance in top.each_inst():
    master = instance.cell.name
    box = instance.cell.bbox_per_layer(cell_outline).transformed(instance.trans)
    for layer, (_, prefixes, _) in zip(layers, groups):
        if master.startswith(prefixes):
            canvas.shapes(layer).insert(box)
            break

outline = picture.layer(20, 0)
canvas.shapes(outline).insert(top.bbox())
pins = picture.layer(21, 0)
straps = picture.layer(22, 0)
for index in placed.layer_indexes():
    name = placed.get_info(index).name
    if name.endswith(".PIN"):
        for shape in top.shapes(index).each():
            box = shape.bbox()
            if max(box.width(), box.height()) < 1 / placed.dbu:
                canvas.shapes(pins).insert(box.enlarged(150, 150))
    elif name in ("M5", "M6"):
        canvas.shapes(straps).insert(top.shapes(index))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
styles = [(layer, color, 0) for layer, (_, _, color) in zip(range(len(groups)), groups)]
styles = [(21, 0x009000, 0), (20, 0x000000, 1)] + styles + [(22, 0xb0b0e0, 1)]
for number, color, hollow in styles:
    node = lay.LayerPropertiesNode()
    node.source_layer = number
    node.source_datatype = 0
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
width, height = top.bbox().width(), top.bbox().height()
view.save_image(image, 400, int(400 * height / width))
