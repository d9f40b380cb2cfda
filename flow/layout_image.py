import os
import re

import pya

# INPUTS
lef_files = os.environ["LEF_FILES"].split()
def_file = os.environ["DEF_FILE"]
image_file = os.environ["IMAGE_FILE"]
used_spares = set()
if os.environ.get("USED_SPARES"):
    with open(os.environ["USED_SPARES"]) as stream:
        used_spares = set(stream.read().split())

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (235/0)"
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.instance_property_name = "name"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
layout = view.cellview(0).layout()
top = layout.top_cell()
outline = layout.find_layer(235, 0)

# OUTLINES BY UNIT
# Each instance is drawn as its outline on the layer of its top-level unit, so the floorplan's regions show.
palette = [
    "#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2",
    "#7f7f7f", "#bcbd22", "#17becf", "#aec7e8", "#ffbb78", "#98df8a", "#ff9896",
    "#c5b0d5", "#c49c94", "#f7b6d2", "#dbdb8d", "#9edae5", "#393b79",
]
units = {}
marked = []
# Used spares are a fraction of a micron wide, so each is marked by a square a hundredth of the die high.
marker = top.dbbox().height() / layout.dbu / 100
for instance in top.each_inst():
    if instance.cell.bbox_per_layer(outline).empty():
        continue
    name = instance.property("name") or ""
    if name in used_spares:
        marked.append(instance.bbox_per_layer(outline).enlarged(int(marker)))
        continue
    if instance.cell.name.startswith("fakeram"):
        unit = "sram"
    elif name.startswith("spare_"):
        unit = "spare"
    else:
        match = re.match(r"(g_lane\\?\[\d+\\?\]|u_[a-z_]+?)(\\?\[|/|\.|$)", name)
        unit = match.group(1).replace("\\", "") if match else "top"
        # Region gates and reset synchronizers are a few cells each, so they are drawn with the top level
        if re.match(r"u_\w+_(region|reset)$", unit):
            unit = "top"
    if unit not in units:
        units[unit] = layout.layer(1000 + len(units), 0)
    top.shapes(units[unit]).insert(instance.bbox_per_layer(outline))

# The last layer is drawn on top, so the used spares' marks come last.
if marked:
    units["spare_used"] = layout.layer(1000 + len(units), 0)
    for box in marked:
        top.shapes(units["spare_used"]).insert(box)

colors = {"sram": "#202020", "top": "#d0d0d0", "spare": "#ff0000", "spare_used": "#00b050"}
for index, unit in enumerate(sorted(name for name in units if name not in colors)):
    colors[unit] = palette[index % len(palette)]
shown = {layout.get_info(layer).layer: colors[unit] for unit, layer in units.items()}
shown[28] = "#e0b040"

# LEGEND
# One swatch and name for each unit, east of the die, so that the picture explains itself.
names = {"sram": "SRAM", "top": "top level, taps and fill", "spare": "spare cells", "spare_used": "spare cells used"}
label_layer = layout.layer(236, 0)
die = top.bbox()
step = die.height() // 16
left = die.right + step // 2
for index, unit in enumerate(sorted(units, key=lambda name: (name in names, name))):
    y = die.top - (index + 1) * step
    top.shapes(units[unit]).insert(pya.Box(left, y, left + step * 2 // 3, y + step * 2 // 3))
    label = pya.Text(names.get(unit, re.sub(r"^u_", "", unit)), pya.Trans(left + step, y + step // 6))
    label.size = step // 2
    top.shapes(label_layer).insert(label)
shown[236] = "#000000"

# DRAWING
view.add_missing_layers()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    info = layout.get_info(properties.layer_index())
    properties.visible = info.layer in shown and info.datatype == 0
    if properties.visible:
        properties.fill_color = int(shown[info.layer][1:], 16)
        properties.frame_color = int(shown[info.layer][1:], 16)
        properties.dither_pattern = 1 if info.layer == 28 else 0
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", "%g" % (step // 2 * layout.dbu))
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1400, 700)

for unit in sorted(units):
    print("%-16s %s" % (unit, colors[unit]))
