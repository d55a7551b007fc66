# ----------------------------------------------------------------------
# flow_image.py   Layout picture of a DEF, run by klayout -zz
# ----------------------------------------------------------------------

import os
import pathlib

import pya

platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
def_path = os.environ["IMAGE_DEF"]
png_path = os.environ["IMAGE_PNG"]
width = 2000

options = pya.LoadLayoutOptions()
lefs = [platform / "lef" / "asap7_tech_1x_201209.lef"]
lefs += [platform / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("L", "R", "SL")]
lefs += [platform / "lef" / f"{name}.lef" for name in ("fakeram_256x128", "fakeram7_64x256", "fakeram_256x64")]
options.lefdef_config.lef_files = [str(path) for path in lefs]
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_path, options, True)

# Cells, macros, pins and fences only, without rails, straps and vias
hidden = {"M2", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"}
layer = view.begin_layers()
while not layer.at_end():
    if layer.current().source_name in hidden:
        view.delete_layer(layer)
    else:
        layer.next()

view.max_hier()
view.zoom_fit()

box = view.cellview(0).layout().top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(png_path, width, height)

if not pathlib.Path(png_path).is_file():
    raise SystemExit(f"flow_image: no picture written to {png_path}")
