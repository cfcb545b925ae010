# Congestion map: the placed design with the global router's overfull gcells
# drawn in red over it, as a PNG.
#   klayout -zz -r scripts/congestion_map.py -rd def=PLACED.def \
#       -rd report=CONGESTION.rpt -rd lefs="TECH.lef CELLS.lef ..." -rd out=MAP.png

import io
import os
import re

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

overflow = layout.layer(pya.LayerInfo(1000, 0, "OVERFLOW"))
bbox = re.compile(r"bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)")
count = 0
# The router writes no report when no gcell is overfull.
with open(report) if os.path.exists(report) else io.StringIO() as text:
    for line in text:
        found = bbox.search(line)
        if found:
            top.shapes(overflow).insert(pya.DBox(*(float(value) for value in found.groups())))
            count += 1

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()
for layer in view.each_layer():
    layer.visible = layer.source_layer == 1000 or "OUTLINE" in layer.source
    layer.dither_pattern = 1
    layer.frame_color = 0x808080
    if layer.source_layer == 1000:
        layer.fill_color = 0xff2020
        layer.frame_color = 0xff2020
        layer.dither_pattern = 0
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out, 1200, 800)
print("congestion map: %d overfull gcells in %s" % (count, out))
