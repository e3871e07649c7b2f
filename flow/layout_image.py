# Layout picture from a placed DEF
import glob
import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"

# Read the DEF with the kit's LEFs and any block LEF beside it
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
lefs = [platform + "/lef/asap7_tech_1x_201209.lef"]
lefs += sorted(glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
lefs += [platform + f"/lef/{name}.lef" for name in ("fakeram_256x64", "fakeregfile_128x64", "fakeram_256x128")]
# LEF paths would otherwise count from the DEF's folder
lefs += [os.path.abspath(path) for path in extra_lefs.split(",") if path]
config.lef_files = lefs
config.produce_cell_outlines = True
config.produce_placement_blockages = True

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")

# Show cell outlines, blockages and pins, and hide the rails and straps that would cover them
shown = ("OUTLINE", "PLACEMENT_BLK", "M4", "M5.PIN")
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    properties.visible = properties.source_name in shown or properties.name in shown
    view.set_layer_properties(layers, properties)
    layers.next()

cell_box = view.active_cellview().cell.dbbox()
view.zoom_box(cell_box.enlarged(2.0))
width = 1000
view.save_image(png_file, width, int(width * cell_box.height() / cell_box.width()))
print(f"image: wrote {png_file}")
