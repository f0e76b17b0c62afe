import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# MASTER SIZES FROM THE LEF VIEWS
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
lefs = [os.path.join(platform, name) for name in ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
lefs += [os.path.join(sram, f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef") for size in ("1024x64", "1024x32", "256x32")]
sizes = {}
for path in lefs:
    master = None
    for line in open(path):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            master = found[1]
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and master:
            sizes[master] = (float(found[1]), float(found[2]))
            master = None

# PLACED INSTANCES FROM THE DEF
def_path, png_path = sys.argv[1], sys.argv[2]
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)[1]
placed = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components)

# LAYERS BY KIND
# Standard cells are coloured by the unit they belong to, so the picture shows
# where each unit landed against the floorplan's bands.
kinds = {
    "pad": "#9e9e9e", "macro": "#1f3a93", "u_fe": "#e67e22", "u_ti": "#27ae60", "u_fi": "#16a085",
    "u_eq": "#c0392b", "u_acc": "#8e44ad", "u_ring": "#f1c40f", "u_tap": "#2c3e50", "u_mbist": "#d35400",
    "other": "#bdc3c7", "spare": "#ff00cc",
}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("crake_mer")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(kinds)}

for name, master, x, y, orient in placed:
    if master not in sizes or master.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if master.startswith("RM_IHPSG13"):
        kind = "macro"
    elif master.startswith("sg13g2_IOPad") or master.startswith(("sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        kind = "pad"
    elif name.startswith("spare_"):
        kind = "spare"
    else:
        unit = name.lstrip("\\").split(".")[0]
        kind = unit if unit in kinds else "other"
    box = db.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)

    # A spare cell is a few pixels wide, so it is drawn as a 30 um square
    if kind == "spare":
        box = db.DBox(box.center().x - 15, box.center().y - 15, box.center().x + 15, box.center().y + 15)
    top.shapes(layers[kind]).insert(box)

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for kind, color in kinds.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(kinds).index(kind) + 1}/0@{index + 1}"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(*die))
view.save_image(png_path, 800, 800)
