# Routed layout picture from the GDS
import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(platform + "/KLayout/asap7.lyp")
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# Show the routing layers and vias only
shown = {(layer, 0) for layer in (19, 20, 30, 40, 50, 60, 70, 80, 90, 21, 25, 35, 45, 55, 65, 75, 85)}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    properties.dither_pattern = 0
    properties.transparent = False
    view.set_layer_properties(layers, properties)
    layers.next()

cell_box = view.active_cellview().cell.dbbox()
view.zoom_box(cell_box.enlarged(2.0))
width = 1200
view.save_image(png_file, width, int(width * cell_box.height() / cell_box.width()))
print(f"image: wrote {png_file}")
