import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
lef_paths = sys.argv[3:]

# master sizes
sizes = {}
for path in lef_paths:
    name = None
    for line in open(path):
        match = re.match(r"\s*MACRO\s+(\S+)", line)
        if match:
            name = match.group(1)
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if match and name:
            sizes[name] = (float(match.group(1)), float(match.group(2)))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("pfs")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(["die", "cell", "tap", "macro", "band", "clock", "spare"])}

text = open(def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

# outline
points = [db.Point(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", re.search(r"DIEAREA (.*?);", text).group(1))]
scale = 1000.0 / units
top.shapes(layers["die"]).insert(db.Polygon([db.Point(int(p.x * scale), int(p.y * scale)) for p in points]))

# cells and macros
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
for name, master, x, y, orient in re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
    if master not in sizes or "__fill_" in master:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left = int(int(x) * scale)
    bottom = int(int(y) * scale)
    box = db.Box(left, bottom, left + int(width * 1000), bottom + int(height * 1000))
    # spare cells are drawn 2 um larger on each side, so that a group shows at the picture's scale
    if name.startswith("spare_"):
        top.shapes(layers["spare"]).insert(box.enlarged(2000, 2000))
        continue
    if "sram" in master:
        kind = "macro"
    elif "tapvpwrvgnd" in master:
        kind = "tap"
    else:
        kind = "cell"
    top.shapes(layers[kind]).insert(box)

# met4 bands
blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
if blockages:
    for x0, y0, x1, y1 in re.findall(r"LAYER met4 RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", blockages.group(1)):
        if int(x0) > 0:
            top.shapes(layers["band"]).insert(db.Box(*(int(int(value) * scale) for value in (x0, y0, x1, y1))))

# clock trunks of a routed layout
# each wire of a clock net above the leaf buffers, which carries the trunk rule, is drawn as a
# thin box along its route, and vias are left out
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
if nets:
    for net in re.findall(r"^\s*- \S+ .*?;\s*$", nets.group(1), re.S | re.M):
        if "+ USE CLOCK" not in net or "+ NONDEFAULTRULE" not in net:
            continue
        for points in re.findall(r"(?:ROUTED|NEW) met\d (?:TAPER )?((?:\( [-\d*]+ [-\d*]+(?: \d+)? \) ?)+)", net):
            corners = re.findall(r"\( ([-\d*]+) ([-\d*]+)", points)
            x, y = corners[0]
            for next_x, next_y in corners[1:]:
                next_x = x if next_x == "*" else next_x
                next_y = y if next_y == "*" else next_y
                box = db.Box(int(int(x) * scale), int(int(y) * scale), int(int(next_x) * scale), int(int(next_y) * scale))
                top.shapes(layers["clock"]).insert(box.enlarged(500, 500))
                x, y = next_x, next_y

# drawing
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
styles = {"die": ("#000000", 1), "tap": ("#d8d8d8", 0), "cell": ("#3060c0", 0), "macro": ("#c06040", 0), "band": ("#30a030", 1),
          "clock": ("#e0a000", 0), "spare": ("#d020d0", 0)}
for kind in ["die", "tap", "cell", "macro", "band", "clock", "spare"]:
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layers[kind]
    properties.source = f"{layers[kind]}/0@1"
    color, pattern = styles[kind]
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 900, 570)
