# Routed picture from the DEF, without the supply straps and rails: the signal and clock wires of every routing
# layer and their vias, so that the design is not hidden by the grid. The DEF is read with the flow's KLayout
# technology (klayout.lyt beside it) with special routing left out, and drawn with the platform's layer colours replaced by strong ones.
#
#   klayout -zz -r flow/route_picture.py -rd def_file=DIR/6_final.def -rd png_file=PICTURE.png
import os
import tempfile

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
def_path = os.path.abspath(def_file)  # before the chdir below, so that a relative path works
folder = os.path.dirname(def_path)
technology = pya.Technology.create_technology("route_picture")
technology.load(os.path.join(folder, "klayout.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.produce_special_routing = False
config.produce_labels = False
config.produce_pins = False
config.paths_relative_to_cwd = False
layout = pya.Layout()
cwd = os.getcwd()
os.chdir(folder)
layout.read(def_path, options)
os.chdir(cwd)
scratch = os.path.join(tempfile.mkdtemp(), "routed.oas")
layout.write(scratch)

view = pya.LayoutView()
view.load_layout(scratch, True)
view.load_layer_props(platform + "/KLayout/asap7.lyp")
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# Routing layers in strong colours (M2 blue, M3 red, M4 green, M5 purple, M6 orange, M7 cyan), vias hidden
colours = {20: 0x1F77B4, 30: 0xD62728, 40: 0x2CA02C, 50: 0x9467BD, 60: 0xFF7F0E, 70: 0x17BECF, 80: 0x8C564B,
           90: 0xE377C2}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    key = (properties.source_layer, properties.source_datatype)
    properties.visible = key in {(layer, 0) for layer in colours}
    if key[1] == 0 and key[0] in colours:
        properties.fill_color = colours[key[0]]
        properties.frame_color = colours[key[0]]
        properties.dither_pattern = 0
        properties.transparent = False
    view.set_layer_properties(layers, properties)
    layers.next()

cell_box = view.active_cellview().cell.dbbox()
view.zoom_box(cell_box.enlarged(2.0))
width = int(globals().get("width", 1200))
view.save_image(png_file, width, int(width * cell_box.height() / cell_box.width()))
print(f"picture: supply routing left out, wrote {png_file}")
