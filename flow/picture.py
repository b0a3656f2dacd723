import glob
import os

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
build = os.environ["CHEST_BUILD"]
stage = os.environ.get("CHEST_DEF", "place")
srams = ("fakeram_256x128", "fakeram_256x64", "fakeram_32x46", "fakeram7_64x28", "fakeram7_256x32")

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = (
    [os.path.join(platform, "asap7_tech_1x_201209.lef")]
    + sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    + [os.path.join(platform, name + ".lef") for name in srams]
)

view = lay.LayoutView(True)
view.load_layout(os.path.join(build, stage + ".def"), options, True)
view.max_hier()

# fill and taps would hide the cells
layout = view.cellview(0).layout()
top = view.cellview(0).cell
physical = [inst for inst in top.each_inst() if inst.cell.name.startswith(("FILLER", "DECAP", "TAPCELL"))]
for inst in physical:
    inst.delete()

# the supply straps on M5 and above would hide the cells
hidden = ("M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8")
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    if properties.layer_index() >= 0 and layout.get_info(properties.layer_index()).name.startswith(hidden):
        properties.visible = False
    layers.next()

view.zoom_fit()
view.save_image(os.path.join(build, stage + ".png"), 1600, 1000)
