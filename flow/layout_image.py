import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, image = sys.argv[1], sys.argv[2]
macro_lefs = sys.argv[3:]
lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"

# the macros' LEFs are given, so none is read a second time from beside the DEF
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = (
    [lef_dir + "asap7_tech_1x_201209.lef"]
    + [lef_dir + f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    + macro_lefs
)
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.paths_relative_to_cwd = True
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_special_routing = False
options.lefdef_config.net_property_name = "net"
placed = db.Layout()
placed.read(definition, options)
top = placed.top_cell()
cell_outline = placed.find_layer("OUTLINE")

# clock nets, whose wires a placed design does not have yet
clock_nets = set()
with open(definition) as text:
    in_nets = False
    net = None
    for line in text:
        words = line.split()
        if not words:
            continue
        if words[0] == "NETS":
            in_nets = True
        elif words[:2] == ["END", "NETS"]:
            break
        elif in_nets:
            if words[0] == "-":
                net = words[1]
            if "USE" in words and words[words.index("USE") + 1] == "CLOCK":
                clock_nets.add(net)

# cell groups, first match wins; fill, decap and tap cells are left out
groups = [
    ("macros", lambda master: not master.endswith(tuple(f"_ASAP7_75t_{vt}" for vt in ("L", "R", "SL"))), None),
    ("physical", lambda master: master.startswith(("FILLER", "DECAP", "TAPCELL")), None),
    ("scan flops", lambda master: master.startswith("SDF"), 0x2b6cc4),
    ("clock gates", lambda master: master.startswith("ICG"), 0xd62728),
    ("buffers and inverters", lambda master: master.startswith(("BUF", "INV", "HB")), 0xf0a030),
    ("logic", lambda master: True, 0xa8a8a8),
]
macro_styles = {"fakeram": (0xc6e2c0, 0x2f6f2f), "": (0xdde2ec, 0x45577a)}

picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("picture")
layers = [picture.layer(index, 0) for index in range(len(groups))]
macro_layers = {prefix: picture.layer(10 + index, 0) for index, prefix in enumerate(macro_styles)}
for instance in top.each_inst():
    master = instance.cell.name
    box = instance.cell.bbox_per_layer(cell_outline).transformed(instance.trans)
    if box.empty():
        continue
    for layer, (name, matches, _) in zip(layers, groups):
        if matches(master):
            if name == "macros":
                prefix = next(prefix for prefix in macro_styles if master.startswith(prefix))
                canvas.shapes(macro_layers[prefix]).insert(box)
            elif name != "physical":
                canvas.shapes(layer).insert(box)
            break

outline = picture.layer(20, 0)
canvas.shapes(outline).insert(top.bbox())
pins = picture.layer(21, 0)
clock_wires = picture.layer(22, 0)
for index in placed.layer_indexes():
    name = placed.get_info(index).name
    if name.endswith(".PIN"):
        for shape in top.shapes(index).each():
            box = shape.bbox()
            if max(box.width(), box.height()) < 1 / placed.dbu:
                canvas.shapes(pins).insert(box.enlarged(150, 150))
    elif name.startswith("M") and name[1:].isdigit():
        for shape in top.shapes(index).each():
            if shape.property("net") in clock_nets and shape.polygon is not None:
                canvas.shapes(clock_wires).insert(shape.polygon)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
# later layers are drawn on top: macros, clock wires, cells, pins
styles = [(10 + index, fill, frame, 0) for index, (fill, frame) in enumerate(macro_styles.values())]
styles += [(22, 0xe060e0, 0xe060e0, 0)]
styles += [(index, color, color, 0) for index, (_, _, color) in enumerate(groups) if color is not None]
styles += [(21, 0x009000, 0x009000, 0), (20, 0x000000, 0x000000, 1)]
for number, fill, frame, hollow in styles:
    node = lay.LayerPropertiesNode()
    node.source_layer = number
    node.source_datatype = 0
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()

# the longer side is 1,600 pixels
width, height = top.bbox().width(), top.bbox().height()
scale = 1600 / max(width, height)
view.save_image(image, round(width * scale), round(height * scale))
