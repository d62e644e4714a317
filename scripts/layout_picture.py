# ----------------------------------------------------------------------
# layout_picture.py  PNG of a layout from its DEF
# ----------------------------------------------------------------------

import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [platform + "/lef/asap7_tech_1x_201209.lef"]
config.lef_files += [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")]
config.lef_files += [platform + "/lef/fakeram7_256x32.lef", platform + "/lef/fakeram_256x64.lef"]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Cell outlines, M3 and M4 wires, the M9 straps and the notch blockage
colours = {
    "OUTLINE": 0x9fb4c8,
    "M3": 0x2e9e5b,
    "M4": 0xd98c1e,
    "M9": 0x7f8c8d,
    "PLACEMENT_BLK": 0x555555,
}

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split()[0]
    properties.visible = name in colours
    if name in colours:
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 1 if name in ("M9", "PLACEMENT_BLK") else 0
        if name == "OUTLINE":
            properties.dither_pattern = 5
    view.set_layer_properties(layer, properties)
    layer.next()

# Optional marks on the cells whose names match a pattern, and a zoom
if "highlight" in globals() and highlight:
    import re
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    mark = layout.layer(pya.LayerInfo(1000, 0, "MARK"))
    units = None
    pattern = re.compile(highlight)
    placed = re.compile(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    with open(def_file) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = placed.match(line)
            if match and pattern.search(match.group(1).replace("\\", "")):
                x = int(match.group(2)) / units
                y = int(match.group(3)) / units
                top.shapes(mark).insert(pya.DBox(x - 0.6, y - 0.4, x + 1.2, y + 0.7))
    view.add_missing_layers()
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        if properties.source.startswith("MARK"):
            properties.visible = True
            properties.fill_color = 0xd62728
            properties.frame_color = 0xd62728
            properties.dither_pattern = 0
            view.set_layer_properties(layer, properties)
        layer.next()

if "box" in globals() and box:
    left, bottom, right, top_edge = (float(value) for value in box.split(","))
    view.zoom_box(pya.DBox(left, bottom, right, top_edge))
else:
    view.zoom_fit()
view.save_image(out, int(width), int(width) // 2)
