# Pollux-THP layout picture

import os
import sys

import klayout.lay as lay

gds_file, png_file = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

view = lay.LayoutView()
view.load_layout(gds_file)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()

# Show the routing layers M3 to M7 and the outline
# The cells' own layers, the M1 and M2 rails and the M8 and M9 mesh cover
# the whole core at this scale.
shown = {30, 40, 50, 60, 70, 235}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    properties.visible = properties.source_layer in shown and properties.source_datatype == 0
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
bbox = view.active_cellview().cell.dbbox()
width = 800
height = round(width * bbox.height() / bbox.width())
view.save_image(png_file, width, height)
print(f"picture: wrote {png_file}, {width} x {height} px")
