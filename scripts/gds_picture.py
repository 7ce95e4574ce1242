# ============================================================================
# gds_picture.py  Floorplan picture of the routed block from its GDS
# ============================================================================
# klayout -zz -r scripts/gds_picture.py -rd gds=X.gds -rd labels=Y.txt -rd png=Z.png

import os
import re
import sys

import pya


# KLayout ends with status 0 and no message on SystemExit, so a failure
# prints its reason and leaves with status 1
def fail(message):
    print(f"gds_picture: FAIL {message}", file=sys.stderr)
    sys.exit(1)


# Macro names as the chip team knows them, by instance name
macro_titles = [
    (r"u_lane\.", "lane retry buffer"),
    (r"u_lane_txq\.", "lane-bound buffer"),
    (r"u_egress_a\..*(store|frame)", "frame buffer A"),
    (r"u_egress_b\..*(store|frame)", "frame buffer B"),
    (r"u_egress_a\..*gate", "gate list A"),
    (r"u_egress_b\..*gate", "gate list B"),
    (r"u_frer\..*stream", "stream table"),
    (r"u_frer\..*hist", "recovery history"),
]

# Port groups by name, drawn in one colour a side
port_groups = [
    (r"^(core_clk|core_rst_n)$", "clock", "core_clk"),
    (r"^lane_", "lane", "lane"),
    (r"^rmii_", "rmii", "RMII A, B"),
    (r"^(s_axi_|ctrl_|irq)", "axi", "AXI4-Lite"),
    (r"^(scan_|test_mode)", "test", "scan"),
]

source = pya.Layout()
source.read(gds)
top = source.top_cell()
scale = source.dbu

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("spey_gw")
layers = {name: picture.layer(index, 0) for index, name in enumerate(
    ["die", "cell", "macro", "clock", "lane", "rmii", "axi", "test", "text", "pintext"], start=1)}


def micron_box(x0, y0, x1, y1):
    return pya.Box(int(round(x0 * 1000)), int(round(y0 * 1000)), int(round(x1 * 1000)), int(round(y1 * 1000)))


# Die and placed logic cells from the GDS, fill and decap left out
die = top.bbox()
die_um = [die.left * scale, die.bottom * scale, die.right * scale, die.top * scale]
canvas.shapes(layers["die"]).insert(micron_box(*die_um))
cell_count = 0
macro_boxes = []
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    edges = [box.left * scale, box.bottom * scale, box.right * scale, box.top * scale]
    if name.startswith("RM_IHPSG13"):
        macro_boxes.append(edges)
    elif name.startswith("sg13g2_") and not re.match(r"sg13g2_(fill|decap)", name):
        canvas.shapes(layers["cell"]).insert(micron_box(*edges))
        cell_count += 1

# Macro outlines with their names, matched to the GDS boxes by place
width_um = die_um[2] - die_um[0]
text_size = width_um / 70.0
named = 0
ports = []
with open(labels) as listing:
    for line in listing:
        words = line.split()
        if words[0] == "macro":
            edges = [float(value) for value in words[3:7]]
            if not any(all(abs(a - b) < 1.0 for a, b in zip(edges, other)) for other in macro_boxes):
                fail(f"macro {words[1]} has no box in the GDS")
            title = next((text for pattern, text in macro_titles if re.search(pattern, words[1])), words[1])
            canvas.shapes(layers["macro"]).insert(micron_box(*edges))
            text = pya.Text(title, pya.Trans(int((edges[0] + edges[2]) * 500), int((edges[1] + edges[3]) * 500)))
            text.size = int(text_size * 1000)
            text.halign = pya.HAlign.HAlignCenter
            text.valign = pya.VAlign.VAlignCenter
            canvas.shapes(layers["text"]).insert(text)
            named += 1
        elif words[0] == "port":
            ports.append((words[1], float(words[2]), float(words[3])))
if named != len(macro_boxes) or named != 8:
    fail(f"{named} macros named, {len(macro_boxes)} in the GDS")

# Port marks on the die edge, one colour a group, with the group's name
mark = width_um / 160.0
groups = {}
for name, x, y in ports:
    group = next(((kind, title) for pattern, kind, title in port_groups if re.search(pattern, name)), None)
    if group is None:
        fail(f"port {name} belongs to no group")
    canvas.shapes(layers[group[0]]).insert(micron_box(x - mark, y - mark, x + mark, y + mark))
    groups.setdefault(group, []).append((x, y))
for (kind, title), places in groups.items():
    x = sum(place[0] for place in places) / len(places)
    y = sum(place[1] for place in places) / len(places)
    inward = 4 * text_size
    if x < die_um[0] + 1:
        x += inward * 1.6
        halign = pya.HAlign.HAlignLeft
    elif x > die_um[2] - 1:
        x -= inward * 1.6
        halign = pya.HAlign.HAlignRight
    else:
        halign = pya.HAlign.HAlignCenter
    if y > die_um[3] - 1:
        y -= inward
    elif y < die_um[1] + 1:
        y += inward
    if kind == "clock":
        x += inward * 1.2
        halign = pya.HAlign.HAlignLeft
    text = pya.Text(title, pya.Trans(int(x * 1000), int(y * 1000)))
    text.size = int(text_size * 1000)
    text.halign = halign
    text.valign = pya.VAlign.VAlignCenter
    canvas.shapes(layers["pintext"]).insert(text)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", str(text_size))
view.set_config("text-font", "0")
index = view.create_layout(False)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().cell("spey_gw").cell_index(), index)
view.max_hier()

# Colours: cells light blue, macros dark blue outlines, ports by side
styles = {
    "die": ("#404040", 1, 2),
    "cell": ("#a9c8e8", 0, 0),
    "macro": ("#1f3f7f", 1, 3),
    "clock": ("#d62728", 0, 1),
    "lane": ("#2ca02c", 0, 1),
    "rmii": ("#9467bd", 0, 1),
    "axi": ("#ff7f0e", 0, 1),
    "test": ("#7f7f7f", 0, 1),
    "text": ("#000000", 0, 1),
    "pintext": ("#000000", 0, 1),
}
for name, layer in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source_layer = picture.get_info(layer).layer
    properties.source_datatype = 0
    properties.source_cellview = index
    colour, outline_only, width = styles[name]
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 1 if outline_only else 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

view.zoom_box(pya.DBox(die_um[0] - 20, die_um[1] - 20, die_um[2] + 20, die_um[3] + 20))
height_pixels = int(round(800 * (die_um[3] - die_um[1] + 40) / (die_um[2] - die_um[0] + 40)))
view.save_image(png, 800, height_pixels)
if not os.path.isfile(png) or os.path.getsize(png) == 0:
    fail(f"{png} was not written")
print(f"gds_picture: {png}, {cell_count} logic cells, {named} macros, {len(ports)} ports")
