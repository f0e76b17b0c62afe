import re
import sys

import klayout.db as db
import klayout.lay as lay

# WINDOW FROM THE CONGESTION REPORT
# The first gcell that global routing reports over capacity, with a margin
gds_path, report_path, png_path = sys.argv[1:4]
margin = 120.0
text = open(report_path).read()
found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
if not found:
    sys.exit(f"channel picture: no congested gcell in {report_path}")
x0, y0, x1, y1 = (float(value) for value in found.groups())
window = db.DBox(x0 - margin, y0 - margin, x1 + margin, y1 + margin)

# DRAWN ROUTING LAYERS
# Metal2 to Metal5 only: the TopMetal1 and Metal1 supply straps would hide the channel.
layout = db.Layout()
layout.read(gds_path)
routing = {
    "Metal2": ((10, 0), "#1f77b4"),
    "Metal3": ((30, 0), "#2ca02c"),
    "Metal4": ((50, 0), "#d62728"),
    "Metal5": ((67, 0), "#9467bd"),
}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for name, ((layer, datatype), color) in routing.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@{index + 1}"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

# Hatched outline of the congested gcell
marker = lay.Marker(view)
marker.set(db.DBox(x0, y0, x1, y1))
marker.color = 0x000000
marker.line_width = 2
view.max_hier()
view.zoom_box(window)
view.save_image(png_path, 700, 700)
print(f"channel picture: gcell ({x0}, {y0}) - ({x1}, {y1}), window {margin} um around it")
