import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, cells_path, png_path = sys.argv[1:4]
lef_paths = sys.argv[4:]
new_cells = set(line.strip().replace("\\", "") for line in open(cells_path) if line.strip())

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

text = open(def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
scale = 1000.0 / units

# placed boxes
boxes = []
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
for name, master, x, y, orient in re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
    if master not in sizes or "__fill_" in master:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left = int(int(x) * scale)
    bottom = int(int(y) * scale)
    name = name.replace("\\", "")
    kind = "new" if name in new_cells else "macro" if "sram" in master else "tap" if "tapvpwrvgnd" in master else "cell"
    boxes.append((kind, db.Box(left, bottom, left + int(width * 1000), bottom + int(height * 1000))))
found = [box for kind, box in boxes if kind == "new"]
if len(found) != len(new_cells):
    sys.exit(f"picture: {len(found)} of the {len(new_cells)} new cells found in {def_path}")

# the region of the new cells, with a margin
region = found[0]
for box in found[1:]:
    region = region + box
region = region.enlarged(30000, 30000)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(["tap", "cell", "macro", "new"])}
for kind, box in boxes:
    if box.overlaps(region):
        top.shapes(layers[kind]).insert(box & region)
for box in found:
    top.shapes(layers["new"]).insert(box.enlarged(1500, 1500))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
styles = {"tap": "#d8d8d8", "cell": "#9fb4dc", "macro": "#c06040", "new": "#d01010"}
for kind in ["tap", "cell", "macro", "new"]:
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layers[kind]
    properties.source = f"{layers[kind]}/0@1"
    properties.fill_color = int(styles[kind][1:], 16)
    properties.frame_color = int(styles[kind][1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(region.left / 1000, region.bottom / 1000, region.right / 1000, region.top / 1000))
width = 1600
view.save_image(png_path, width, max(200, int(width * region.height() / region.width())))
print(f"picture: {len(found)} new cells in a region of {region.width() / 1000:.0f} x {region.height() / 1000:.0f} um")
